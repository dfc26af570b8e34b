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

The picture is the routed design of run E24: the ways and tables at the west
end of the two macro bands, the 16 range slots along them, and the central
channel between the bands. E24 is one `make signoff` of the flow of commit
cb4ea4a (RTL of commit d128f02), whose placement stage fixes the bus plan
stations for a second global placement: the flow to GDS with the five rounds
of the post-route ECO stage and the slew step, the views, the own checks and
the whole sign-off run, without a stop or a hand edit. Its clone took the
synthesis, floorplan, grid and scan databases of an earlier build of the same
inputs. The runs are listed in the runs table (runs/).

## Targets and results

The block is **not signed off**. On run E24 the sign-off command gives
**SIGNOFF FAIL** with 25 groups passed and three failed: slew (25 pins over
0.32 ns at SS), port skew (5 of 1,427 port registers) and the record (wire
length 8% over E13's). Every own check passes but the clock report. The
misses stand in signoff/pending with their figures. The run before the
placement change, E23 (commit 9fbcf7c), gave SIGNOFF PASS but broke 16 of
the 46 bus plan rules. Figures are from E24 unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | signoff goals, E24 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL; 9 on the final netlist | signoff goals and own netlist check, E24 |
| Bench coverage | 90% lines and branches | pass; 100% lines, 98.6% branches on E23 (same RTL and bench) | signoff coverage, E24 and E23 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass; 30 of 30, 20 of 20 on E23 (same RTL and bench) | signoff mutants, E24 and E23 |
| Setup at SS, extracted | met | +9.3 ps (func) | signoff slack, E24 |
| Hold at SS, TT and FF, extracted | met | +1.4 ps | signoff slack, E24 |
| Port registers (sign-off) | within 50 ps of the clock mean | **missed**: 5 of 1,427 over, 182 ps before the mean at SS (`status_queue.next_pointer`); 23.7 ps on E23 | signoff clocks, E24 |
| Clock pin slew (sign-off) | at most 60 ps at TT | pass; 45.3 ps on E23 | signoff clocks, E24 and E23 |
| Clock tree (own targets) | SRAM advance 45 to 90 ps at FF, port registers within 30 ps | **missed**: SRAM advance 37.9 to 115.4 ps, the same five registers 131.9 ps from the mean at FF | own clock report, E24 (estimate) |
| Slew and capacitance | Liberty and SDC limits | **missed**: 25 pins over 0.32 ns at SS (worst 0.333 ns), 21 at FF (0.340 ns); capacitance met | signoff electrical, E24 |
| Cells | 92,000 ceiling, about 46,000 planned | 67,839 synthesized, 81,836 placed | signoff size and own cell mix, E24 |
| SLVT share | at most 35% | 0.39% of cells (320 of 81,836) | own cell mix, E24 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 61.75% routed | S4, E24 |
| Global route overflow | none | 0 | P12b |
| Routing check | no marker | pass | signoff routing, E24 |
| Antennas | none | kit has no rules (N/A) | signoff antenna, E24 |
| LVS | ASAP7: no error beyond a stock block's | pass | signoff lvs, E24 |
| DRC deck | ASAP7: no class of error beyond a stock block's | pass | signoff drc, E24 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff logic group, E24 |
| Placement, macros, grid | pass | pass | signoff layout group, E24 |
| Power | from the workload | 123.7 mW at TT (estimate, SRAMs at the limits' read powers) | signoff power, E24 |
| Static IR drop | at most 3% per rail | pass (estimate); 1.60% VDD and 1.35% VSS on E23 | signoff ir, E24 and E23 |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 | signoff gatesim, E24 |
| SDC, constrained, exceptions | pass | pass | signoff, E24 |
| Record of E13's figures | within the recorded margins | **missed**: wire length 790,470 um against 730,060 +- 14,600 | signoff record, E24 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | own scan shift simulation, E24 |
| Four-state reset | no control output unknown | none unknown, on the RTL and the final netlist | own checks, E24 |
| Bus plan | placed design follows it | 46 of 46 rules (placement P12b); 30 of 46 on E23's placement | own check, E24 |

Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner. runs/signoff.csv holds the
main figures of E13's `--record` run, which later runs are held to; E23
passed against it and E24 misses its wire length.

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
- the specification, interface note, design review (four tables), Python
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
- SIGNOFF PASS on E23, as on E13, E17 and E18 before it, with the placement
  stage before the bus plan stations (run record "Slew after the last
  routing"); on E24, with the stations, timing in both modes, routing check,
  DRC deck, LVS, IR drop, power, bench on the netlists, equivalence,
  coverage and mutants pass;
- one uninterrupted `make signoff` of a single commit from an empty folder
  (E23, commit 9fbcf7c, 228 minutes); E18 (commit bb8aff3) did the same
  before the SRAM tap and slew steps;
- the slew left by the last ECO routing: a step after it gives the drivers of
  loads over 304 ps their SLVT twin on the routed wires (commit a0e0b90);
- runs/signoff.csv from E13's `--record` run;
- the hand-off views (`make views`): GDS, LEF abstract, one Liberty model per
  corner, each written in a run of its own, netlist, SPEF and the two SDCs;
- the own checks, each seen to fail on a bad input: clock report, scan shift
  simulation, latency and four-state check on a netlist, cell mix and
  outline, bus plan and floorplan checks;
- CI: `.ci/run` with an empty HOME passed in 1,121 s on a clone of commit
  aec11eb, within the 20-minute aim, with a short sign-off run beside it for
  its first 12 minutes;
- the bus plan in the placement stage (commit cb4ea4a, record "Status queue
  west of the slot gap"): the plan now gives the status queue the core west
  of the slot gap, reviewed as the fourth table of the design review, and the
  stage fixes every station register in its region for a second global
  placement; P12b meets all 46 rules, its global route has no overflow, and
  E24 routes it to GDS with setup and hold met. The three attempts before it
  (P5a to P5c, P6 to P7b, P9a to P9d) are in their records.

Open:
- sign-off of the current flow (E24, record "Status queue west of the slot
  gap"): 25 slew pins over 0.32 ns that the slew step's Vt swap did not
  mend; five read-pointer registers of the status queue on one clock leaf,
  182 ps before the port-register mean at SS; the wire length over E13's
  record; and the own clock report (those registers, and the SRAM advance of
  37.9 to 115.4 ps at FF). Each stands in signoff/pending. Hand-off views
  come from the current flow, so they are E24's;
- a `make signoff` of the current flow from an empty folder;
- the cell count, about 1.5 times the plan's estimate, with `RANGE_SLOTS`
  kept at 16.

Known weaknesses:
- with the bus plan stations, the ECO starts from worse timing than before
  (R6: -98.8 ps before round 1, against -21.8 ps for R5), and the transition
  judge (`cmd_interface` to `control_3[13]`, with rank 3 west of the table pin
  channel and the drain tracker in the east zone) stayed the worst path up to
  round 3 of E24 (-7.5 ps); E24 closed setup in round 4, with 7.4 ps left
  after round 5 by the stage's extraction;
- the placement stage holds the status queue west of the slot pairs (to
  115.34 um), a part of its bus plan region, because P12a's global route did
  not finish with the queue reaching the west slot pair; the check holds the
  queue only to its region;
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
