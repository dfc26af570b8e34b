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

The picture is the routed design of run R9/E27: the ways and tables at the
west end of the two macro bands, the 16 range slots along them, and the
central channel between the bands. R9 is one uninterrupted `make signoff`
of commit 075d533 (RTL of commit d128f02) from an empty build folder. The
runs are listed in the runs table (runs/).

## Targets and results

The block is **signed off** at commit 075d533: run R9, one `make signoff`
from an empty build folder, gives **SIGNOFF PASS** from the sign-off command
(E27, 28 groups passed, none failed) and every own check passes, so make
exits with 0 (record "Clock windows in the Vt step"). signoff/pending is
empty. Figures are from E27 unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | signoff goals, E27 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL; 9 on the final netlist | signoff goals and own netlist check, E27 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | signoff coverage, E27 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | signoff mutants, E27 |
| Setup at SS, extracted | met | +7.7 ps | signoff slack, E27 |
| Hold at SS, TT and FF, extracted | met | +4.7 ps | signoff slack, E27 |
| Port registers (sign-off) | within 50 ps of the clock mean | 14.3 ps at worst over the corners (`drain.retire[6]` at SS), 0 of 1,427 over | signoff clocks, E27 |
| Clock pin slew (sign-off) | at most 60 ps at TT | 50.6 ps | signoff clocks, E27 |
| Clock tree (own targets) | SRAM advance 45 to 90 ps at FF, port registers within 30 ps | SRAM advance 55.4 to 87.4 ps at FF; port registers -14.3 ps at SS, -14.2 ps at FF | own clock report, R9 (estimate) |
| Slew and capacitance | Liberty and SDC limits | pass | signoff electrical, E27 |
| Cells | 92,000 ceiling, about 46,000 planned | 67,839 synthesized, 82,611 placed | signoff size and own cell mix, R9 |
| SLVT share | at most 35% | 0.32% of cells (266 of 82,611; 2 RVT clock buffers) | own cell mix, R9 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 61.99% routed | S4, R9 |
| Global route overflow | none | 0 | P12b |
| Routing check | no marker | pass | signoff routing, E27 |
| Antennas | none | kit has no rules (N/A) | signoff antenna, E27 |
| LVS | ASAP7: no error beyond a stock block's | pass | signoff lvs, E27 |
| DRC deck | ASAP7: no class of error beyond a stock block's | pass on 72 of 360 windows drawn by the command | signoff drc, E27 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff logic group, E27 |
| Placement, macros, grid | pass | pass | signoff layout group, E27 |
| Power | from the workload | 123.9 mW at TT (estimate, SRAMs at the limits' read powers) | signoff power, E27 |
| Static IR drop | at most 3% per rail | 1.60% and 1.35% (estimate) | signoff ir, E27 |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 | signoff gatesim, E27 |
| SDC, constrained, exceptions | pass | pass | signoff, E27 |
| Record (E13's figures, E24's wire length) | within the recorded margins | pass; wire length 792,970 um against 790,475 | signoff record, E27 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | own scan shift simulation, R9 |
| Four-state reset | no control output unknown | none unknown on the final netlist; the RTL check runs in CI | own checks, R9 |
| Bus plan | placed design follows it | 46 of 46 rules | own check, R9 |

Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner. runs/signoff.csv holds the
main figures of E13's `--record` run, which later runs are held to, with
the wire length renewed from E24's routing check (790,475 um), since the bus
plan stations moved it.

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
  post-route ECO in five rounds on extracted parasitics with a Vt step
  after the last routing, extraction and a GDS
  stream that keeps every routed shape;
- a clock tree and global route that repeated exactly in runs G5 and R3
  (commit 5fad721); across fresh clones they do not (see Open);
- the ECO stage's wires on the nets it changes, which it now estimates from
  their Steiner trees (commits 7a21669 and ec14599); the hold repair on the
  `status_ready` input no longer costs its setup paths (E15: -186.4 ps in
  E14's second round, +5.4 ps with the estimate);
- signed off at commit 075d533: R9, one uninterrupted `make signoff` from an
  empty build folder (293 minutes), gives SIGNOFF PASS (E27) in both modes
  and at every corner, and every own check passes;
- the own clock report (commit 075d533, record "Clock windows in the Vt
  step"): after the last routing the Vt step gives an SRAM tap outside its
  aim its SLVT or RVT twin, and a port register's leaf and parent likewise;
  trial T10 on E26's databases and R9 pass at SS and FF (R9: SRAM advance
  55.4 to 87.4 ps, port registers within 14.3 ps);
- SIGNOFF PASS from the command on E26 (flow of commit 10800d2), the first
  with the bus plan stations placed;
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
- the last picoseconds of setup and hold after the last ECO routing (commits
  df46a24 and 10800d2, record "Vt step after the last routing"): the Vt step
  swaps the slowest LVT cell of each short setup path, and the clock leaf or
  its parent of each short hold register, for its SLVT twin on the routed
  wires; with the final round's hold margin at 10 ps, E26 passes the
  command's slack group (+5.0 and +5.1 ps);
- the stream table's SRAM tap and `drain.retire[1]` in the own clock report
  (same record): the taps farthest off their aim choose first, and the final
  round gives a port register more than 25 ps early at FF a further clock
  buffer (E26: 47.8 to 91.3 ps of advance, -24.8 ps at FF);
- runs/signoff.csv from E13's `--record` run, with the wire length renewed
  from E24's routing check;
- slew and port skew at sign-off (commits b177a1a and 98e5d34, record
  "Bounded clock moves in the ECO"): the ECO moves a clock leaf or an SRAM
  tap only to a source near its aim, aims the taps again in the final round,
  and buffers nets with several slow loads at their centre; trial T6 and
  run E25 pass both groups;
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
- repeatability across clones: the placement databases of R7, R8 and R9
  differ only in the orientation of one to three status queue flops
  (`status_queue.entry[374]`, `[1627]`, `[1757]`), which the placement
  stage's `optimize_mirroring` flips differently from run to run; the tree
  databases then differ, and the global route stage reads -182.0, -161.0
  and -117.2 ps of setup before its repair, while every stage report up to
  the tree is the same, and the ECO rounds then take paths of their own
  (R9 needed the Vt step for 5.5 ps of setup and 0.3 ps of hold). Why the
  mirroring differs was not traced;
- the cell count, about 1.5 times the plan's estimate, with `RANGE_SLOTS`
  kept at 16.

Known weaknesses:
- with the bus plan stations, the ECO starts from worse timing than before
  (R6: -98.8 ps before round 1, against -21.8 ps for R5), and the transition
  judge (`cmd_interface` to `control_3[13]`, with rank 3 west of the table pin
  channel and the drain tracker in the east zone) stayed the worst path up to
  round 3 of E24 (-7.5 ps); E24 closed setup in round 4, with 7.4 ps left
  after round 5 by the stage's extraction; in E25 it is the worst path after
  round 5 (-12.1 ps), and round 3 lost 8.7 ps on a reset replica path whose
  cause was not traced;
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
  stopped repair with EST-0104 (E20) and is not in the flow; a source takes
  one moved tap a round, so a tap handled late can find none (E25: the
  stream table at 153.1 ps, before the taps farthest off their aim chose
  first); moved taps still drift by up to 28 ps once routed (T8: range slot
  0), and the tap's own delay is still taken as measured;
- the Vt step swaps logic cells only for their SLVT twin, and clock buffers
  for their SLVT or RVT twin: a slow load whose driver is already SLVT or a
  port, a setup path with no LVT cell left, a hold path into a register
  whose leaf and parent are already SLVT, and a clock sink whose buffers
  have no twin left in the needed direction are reported as left and not
  repaired; the step times the functional mode only;
- in one OpenROAD session with several corners, only the first corner
  defined gets the delays of a session of its own: with SS first, the FF
  clock arrivals come about 3% early (record "Clock windows in the Vt
  step"). The ECO rounds and the Vt step define SS first, so their hold
  figures at FF are slightly off, and the Vt step's advance aim (45 to 80 ps)
  is set on its own figures, about 50 to 85 ps in the clock report, which
  loads one corner at a time;
- hold on the input paths into the registers that the port budgets count
  from cannot be repaired by their clock, since the budget moves with it; it
  rests on the final round's 10 ps margin (T7b: +0.8 ps without it);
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
| `make signoff` | the whole flow to GDS and the views, then the own checks beside the full `signoff run` (about 5 hours from a clean folder) |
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
