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

The picture is the routed design of run E13: the ways and tables at the west
end of the two macro bands, the 16 range slots along them, and the central
channel between the bands. E13 is run R2 (RTL of commit d128f02, placement P8
with the slot stacks 0.48 um apart) repaired by the five rounds of the
post-route ECO stage. Its rounds 1 to 3 are E5's, run with the stage of
commit 3c1c9b2, round 4 ran with commit 7645180 and round 5 with commit
7166faa, each by hand on the previous round's database; the scripts of those
rounds are unchanged in effect at commit 7166faa. The runs are listed in the
runs table (runs/).

## Targets and results

The sign-off command gives **SIGNOFF PASS** on run E13 (a whole `signoff run
--record`, 8 jobs, at commit 2bdb82d): 28 groups passed, none failed. The
block is still **not signed off** by the project's own rule, for two reasons.
Two own checks fail: the clock report at FF (SRAM advance up to 103.7 ps
against 90) and the bus plan (16 of 46 rules). And E13 was built by the
committed scripts round by round, not by one clean `make signoff`, with the
clock tree stage from before commit 5fad721: the clean rebuild E14 did not
repeat it (its routed database read differently from
R2's before the ECO, and its ECO ended with setup at -18.5 ps in the stage's
own extraction), and no sign-off run was made on E14. Figures are from E13's
sign-off runs unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | signoff goals, E13 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL; 9 on the final netlist | signoff goals and own netlist check, E13 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | signoff coverage, E13 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, E13 |
| Setup at SS, extracted | met | +2.0 ps (func) | signoff slack, E13 |
| Hold at SS, TT and FF, extracted | met | +4.3 ps at FF | signoff slack, E13 |
| Port registers (sign-off) | within 50 ps of the clock mean | 27.9 ps at SS, 24.5 ps at TT, 22.1 ps at FF | signoff clocks, E13 |
| Clock pin slew (sign-off) | at most 60 ps at TT | 45.2 ps | signoff clocks, E13 |
| Clock tree (own targets) | SRAM advance 45 to 90 ps at FF, port registers within 30 ps | 63.7 to 103.7 ps; port registers within 27.9 ps at SS and 22.1 ps at FF | own clock report, E13 (estimate) |
| Slew and capacitance | Liberty and SDC limits | met at SS, TT and FF (worst slew 316.1 ps at SS) | signoff electrical, E13 |
| Cells | 92,000 ceiling, about 46,000 planned | 67,839 synthesized, 82,724 placed | signoff size, E13 |
| SLVT share | at most 35% | 0.42% of cells (346 of 82,724) | own cell mix, E13 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 62.03% routed | S4, E13 |
| Global route overflow | none | 0 | G5 (R2's placement) |
| Routing check | no marker | pass, 0 markers | signoff routing, E13 |
| Antennas | none | kit has no rules (N/A) | signoff antenna, E13 |
| LVS | ASAP7: no error beyond a stock block's | pass | signoff lvs, E13 |
| DRC deck | ASAP7: no class of error beyond a stock block's | pass, 0 violations (31,810 markers in the rules that stock blocks also break) | signoff drc, E13 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff logic group, E13 |
| Placement, macros, grid | pass | pass | signoff layout group, E13 |
| Power | from the workload | 123.9 mW at TT (estimate, SRAMs at the limits' read powers) | signoff power, E13 |
| Static IR drop | at most 3% per rail | 1.60% VDD, 1.35% VSS, fed from the M9 pins (estimate) | signoff ir, E13 |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 | signoff gatesim, E13 |
| SDC, constrained, exceptions | pass | pass | signoff, E13 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | own scan shift simulation, E13 |
| Four-state reset | no control output unknown | none unknown, on the RTL and the final netlist | own checks, E13 |
| Bus plan | placed design follows it | 30 of 46 rules on P8 (E13's placement); 46 of 46 on P7, which did not finish global routing | own check |

Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner. runs/signoff.csv holds the
main figures of E13's `--record` run, which later runs are held to.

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
  post-route ECO in five rounds on extracted parasitics, extraction and a GDS
  stream that keeps every routed shape;
- SIGNOFF PASS on E13: timing in both modes, port skew, slew and
  capacitance, routing check, DRC deck, LVS, IR drop, power, bench on the
  netlists, equivalence, coverage, mutants and the record (run record
  "Post-route ECO of R2");
- runs/signoff.csv from E13's `--record` run;
- the hand-off views (`make views`): GDS, LEF abstract, one Liberty model per
  corner, netlist, SPEF and the two SDCs;
- the own checks, each seen to fail on a bad input: clock report, scan shift
  simulation, latency and four-state check on a netlist, cell mix and
  outline, bus plan and floorplan checks;
- CI: the last landing's CI run passed in 846 s, within the 20-minute aim.

Open:
- a clean `make signoff` that passes: every stage report of E14 through
  detailed routing matched R2's but for run times, yet its routed database
  read differently before the ECO (setup -19.4 against -21.9 ps, 53 slew
  pins against 45), and its ECO then ended at -18.5 ps on the `status_ready` path into
  `status_queue.used[5]`, with one slew pin over the limit (no sign-off run
  was made on it). The cause was the clock tree stage, which ordered the
  port registers by database address, so the pin order on one tree net
  differed; commit 5fad721 orders them by name, and two runs of the stage
  and of global routing then gave identical databases with G5's figures. The flow of that commit has not been run
  past global routing, so `make` now builds another layout than E13's;
- the ECO stage's hold repair on the `status_ready` input: its delay cells
  cost the input's setup paths up to 186 ps in E14's second round, and the
  rounds that follow recover it only in part;
- the own clock target for the SRAM advance at FF (up to 103.7 ps against
  90);
- the bus plan in the placement: the station regions of commit 444defe (P7)
  follow it, but no placement with them finished global routing on the
  current floorplan, so the stage places without them and breaks 16 rules;
- the cell count, about 1.5 times the plan's estimate, with `RANGE_SLOTS`
  kept at 16.

Known weaknesses:
- the ECO stage's repair sees no wire on the nets it creates or rewires, which
  is why it runs in rounds and why the final round repairs setup by Vt and
  size alone; its slack after routing has differed from the repair's estimate
  by up to 13 ps in the final round (E10);
- the ECO stage's "after" slack keeps the clock mean from before its repair,
  so it can differ from a fresh reading (E4 round 2: -82.2 against -106.2 ps);
- the ECO rounds magnify small differences in the routed database (E14
  against R2), so the stage's result depends on details that no report
  before it shows;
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
