# tdi_lock

tdi_lock is the trusted device-interface lock and drain unit of one host port.
It sits between the link's transaction layer (west) and the accelerator fabric
(east), checks every request against a hashed lookup of 1,024
requester/stream pairs, 128 interface contexts, a stream table and 16 locked
MMIO range slots per interface, and forwards each passing request exactly 9
cycles after it arrived, tagged with its 7-bit context. Failing requests are
dropped with a rejection record and a credit returned to the link. It is one
flat ASAP7 block at 1.0 GHz with 22 SRAM macros.

![Routed tdi_lock](runs/layout.png)

The picture is the routed design of run E23: the ways and tables at the west
end of the two macro bands, the 16 range slots along them, and the central
channel between the bands. E23 is one `make signoff` of commit 9fbcf7c in a
fresh clone from an empty build folder (RTL of commit d128f02): synthesis,
the flow to GDS with the five rounds of the post-route ECO stage and the slew
step after them, the views, the own checks and the whole sign-off run,
without a stop or a hand edit, in 228 minutes. The runs are listed in the
runs table (runs/).

## Targets and results

The sign-off command gives **SIGNOFF PASS** on run E23 (`signoff run`, 4
jobs, from `make signoff`): 28 groups passed, none failed. Every own check
passed on E23 but one, the bus plan (16 of 46 rules), so the block is still
**not signed off** by the project's own rule. Since commit cb4ea4a the
placement stage fixes the bus plan stations for a second global placement,
with the status queue west of the slot gap, and that placement (P12b) meets
all 46 rules and routes globally without overflow. No run of that flow has
reached GDS and sign-off yet. Figures are from E23's run at commit 9fbcf7c,
whose placement stage is the earlier one, unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | signoff goals, E23 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL; 9 on the final netlist | signoff goals and own netlist check, E23 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | signoff coverage, E23 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, E23 |
| Setup at SS, extracted | met | +10.2 ps (func) | signoff slack, E23 |
| Hold at SS, TT and FF, extracted | met | +4.3 ps at FF | signoff slack, E23 |
| Port registers (sign-off) | within 50 ps of the clock mean | 23.7 ps at SS, 20.3 ps at TT, 20.1 ps at FF | signoff clocks, E23 |
| Clock pin slew (sign-off) | at most 60 ps at TT | 45.3 ps | signoff clocks, E23 |
| Clock tree (own targets) | SRAM advance 45 to 90 ps at FF, port registers within 30 ps | 49.8 to 84.5 ps; port registers within 23.7 ps at SS and 20.1 ps at FF | own clock report, E23 (estimate) |
| Slew and capacitance | Liberty and SDC limits | met at SS, TT and FF (worst slew 300.8 ps at FF, 292.7 ps at SS) | signoff electrical, E23 |
| Cells | 92,000 ceiling, about 46,000 planned | 67,839 synthesized, 82,788 placed | signoff size and own cell mix, E23 |
| SLVT share | at most 35% | 0.30% of cells (248 of 82,788) | own cell mix, E23 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 62.07% routed | S4, E23 |
| Global route overflow | none | 0 | R5 (repeats G5) |
| Routing check | no marker | pass, 0 markers | signoff routing, E23 |
| Antennas | none | kit has no rules (N/A) | signoff antenna, E23 |
| LVS | ASAP7: no error beyond a stock block's | pass | signoff lvs, E23 |
| DRC deck | ASAP7: no class of error beyond a stock block's | pass | signoff drc, E23 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff logic group, E23 |
| Placement, macros, grid | pass | pass | signoff layout group, E23 |
| Power | from the workload | 124.0 mW at TT (estimate, SRAMs at the limits' read powers) | signoff power, E23 |
| Static IR drop | at most 3% per rail | 1.60% VDD, 1.35% VSS, fed from the M9 pins (estimate) | signoff ir, E23 |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 | signoff gatesim, E23 |
| SDC, constrained, exceptions | pass | pass | signoff, E23 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | own scan shift simulation, E23 |
| Four-state reset | no control output unknown | none unknown, on the RTL and the final netlist | own checks, E23 |
| Bus plan | placed design follows it | 46 of 46 rules on P12b (commit cb4ea4a, global route without overflow); 30 of 46 on P8 (the placement of E23) | own check, P12b and E23 |

Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner. runs/signoff.csv holds the
main figures of E13's `--record` run, which later runs are held to; E23's
record check passed against it.

## RTL freeze

The RTL is frozen at commit d128f02. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from that netlist's
cell area with scan flops (9,657.0 um2) plus the 22 macros (9,299.7 um2) at
56% and 2.5:1:

| Outline | Value |
|---|---|
| Die width | 298.35 um |
| Die height | 119.34 um |
| die_area_um2 | 35,605.1 |
| Core | 294.03 x 115.02 um at (2.16, 2.16) |

The sign-off configuration holds the die to this width and height. The bus
plan is the tdi_lock bus plan (doc/), and `make bus-plan` holds the placed
design to it.

## What is closed and open

Closed:
- the specification, interface note, design review (three tables), Python
  reference model, Murphi models, full-size RTL and its testbench;
- the status record registers (RTL freeze commit), which took the worst
  global-route slack from -70.7 to -31.9 ps (run record "Status record
  registers");
- the flow from synthesis to GDS, run by `make` stage by stage: scan swap
  and stitch, clock tree with the SRAM taps and the port-register branches,
  global route with repair and a full reroute, detailed route, fill, a
  post-route ECO in five rounds on extracted parasitics with a slew step
  after the last routing, extraction and a GDS
  stream that keeps every routed shape;
- a clock tree and global route that repeat exactly (commit 5fad721, runs G5
  and R3);
- the ECO stage's wires on the nets it changes, which it now estimates from
  their Steiner trees (commits 7a21669 and ec14599); the hold repair on the
  `status_ready` input no longer costs its setup paths (E15: -186.4 ps in
  E14's second round, +5.4 ps with the estimate);
- SIGNOFF PASS on E23, as on E13, E17 and E18 before it: timing in both
  modes, port skew, slew and capacitance, routing check, DRC deck, LVS, IR
  drop, power, bench on the netlists, equivalence, coverage, mutants and the
  record (run record "Slew after the last routing");
- one uninterrupted `make signoff` of a single commit from an empty folder
  (E23, commit 9fbcf7c, 228 minutes); E18 (commit bb8aff3) did the same
  before the SRAM tap and slew steps;
- the own clock targets: the ECO's closing round drives off-target SRAM taps
  from other tree buffers (commit 63adfd8, record "SRAM taps in the closing
  round"), and E23 meets the SRAM advance at FF (49.8 to 84.5 ps against 45
  to 90) with the port registers within 23.7 ps;
- the slew left by the last ECO routing: a step after it gives the drivers of
  loads over 304 ps their SLVT twin on the routed wires (commit a0e0b90);
- runs/signoff.csv from E13's `--record` run;
- the hand-off views (`make views`): GDS, LEF abstract, one Liberty model per
  corner, each written in a run of its own, netlist, SPEF and the two SDCs;
- the own checks, each seen to fail on a bad input: clock report, scan shift
  simulation, latency and four-state check on a netlist, cell mix and
  outline, bus plan and floorplan checks;
- CI: `.ci/run` with an empty HOME passed, in 1,283 s on a clone of commit
  01ea688 with two flow runs beside it (923 s alone on commit c1d17fd).

- the bus plan in the placement stage (commit cb4ea4a, record "Status queue
  west of the slot gap"): the plan now gives the status queue the core west
  of the slot gap, reviewed as the fourth table of the design review, and the
  stage fixes every station register in its region for a second global
  placement; P12b meets all 46 rules and its global route has no overflow.
  The three attempts before it (P5a to P5c, P6 to P7b, P9a to P9d) are in
  their records.

Open:
- a run of the current flow to GDS and sign-off. The placement of commit
  cb4ea4a starts the post-route ECO from worse timing than E23's did (P12b's
  global route: -67.3 ps of setup and -40.0 ps of hold at FF, against -6.7 and
  -11.0 ps for G5), and no routed figure of it is in this README;
- CI time: the flow through placement now runs global placement twice, and
  `.ci/run` took 1,283 s on a clone of commit 01ea688 with two flow runs
  beside it on the machine, over the 20-minute aim (design review R4.3). It
  has not been timed alone since;
- the cell count, about 1.5 times the plan's estimate, with `RANGE_SLOTS`
  kept at 16.

Known weaknesses:
- the ECO stage's repair estimates the nets it changes from their Steiner
  trees, not their routes, which is why it still runs in rounds and why the
  final round repairs setup by Vt and size alone; its slack after routing has
  differed from the repair's estimate by up to 13 ps in the final round (E10);
- the ECO stage's "after" slack keeps the clock mean from before its repair,
  so it can differ from a fresh reading (E4 round 2: -82.2 against -106.2 ps);
- the ECO rounds magnify small differences in the routed database (E14
  against R2), so the stage's result depends on details that no report
  before it shows; in E17's first round one placement buffer's net reached
  a 456 ps ramp after routing, and which change of the round lengthened it
  was not traced;
- the SRAM tap step aims each moved tap on the arrivals read before any move,
  so a tap left on a buffer that another tap leaves comes earlier than
  measured (E19: range slot 3 at 85.8 ps); a second pass on estimated wires
  stopped repair with EST-0104 (E20) and is not in the flow;
- the slew step only swaps a driver for its SLVT twin; a slow load whose
  driver is already SLVT or a port is reported as left and is not repaired,
  and the step's own timing summary covers the functional mode only;
- `repair_timing` switches the parasitics source to detailed routing once
  the design is routed, so a round in which design repair changes nothing
  can still stop on a net without parasitics (EST-0104); it has not happened
  in a run;
- the cause of E3's stop in the incremental route (DRT-1231) is not shown:
  it did not recur once the ECO stage set the routing layers before the
  incremental global route and ran pin access itself, and the access point
  comparison that the stage keeps as a guard has found no moved pin;
- the hand-off SDCs source the sign-off command's clock arrival helper by
  its installed path, so they cannot be read where it is absent;
- the Liberty models have one clock-to-output value per corner, from the late
  path, so hold at the top is optimistic by an estimated 30 ps at FF;
- the clock tree stage still frees `scan_en` for its own hold repair, which
  stalls on the scan enables (the global route stage does not);
- the assertions in the drain tracker fire when an RTL simulation starts
  from random register contents; sign-off's RTL runs start from zeros;
- the netlist latency check copies the bench's inputs to the netlist every
  50 ps, because Verilator 5.046 did not always re-evaluate logic behind an
  input written through the bench's interface;
- the bench drives its inputs a tenth of a period after the falling edge;
  the Python reference model does not model the late reset release; the
  bench can drop a waiting directed expectation at a reset without a
  message.

## Building

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3 with pytest and networkx, and rumur for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, the four-state reset check, sign-off function checks, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | `signoff run` of lock, design, bench, coverage and mutants |
| `make synth floorplan pdn scan place cts groute route eco final gds` | flow stages, each saving a checkpoint in build/flow |
| `make views` | the hand-off views in build/flow/views |
| `make signoff` | the whole flow to GDS and the views, then the own checks and the full `signoff run` (about 4 hours from a clean folder) |
| `make own-checks` | clock report, scan shift simulation, latency and four-state check on the final netlist, cell mix and outline, bus plan |
| `make picture` | the layout picture in runs/ from the routed database |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python tests: reference model, floorplan and bus plan checks' bad inputs |
| `make xcheck` | the four-state reset check on the RTL |

`signoff run signoff/tdi_lock.toml -D flow=FOLDER` judges the final database,
netlist and GDS of another flow folder. Each stage is redone when the content
of its inputs changes, whatever their dates. `NUM_THREADS` (default 4) and `ROUTE_THREADS` (default 14, detailed
routing and the ECO) are pinned so that runs repeat.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | plain-overwrite simulation models of the three SRAM macros |
| tb/ | the self-checking testbench and its reference model |
| model/ | Python reference model, stash sizing, Murphi models |
| tests/ | model tests, test inputs (tests/cases) |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface note, review table, protocol models |
| runs/ | table of runs and the records of runs that decided something |
