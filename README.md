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

The picture is the routed design of run E5: the ways and tables at the west
end of the two macro bands, the 16 range slots along them, and the central
channel between the bands. E5 is run R2 (RTL of commit d128f02, placement P8
with the slot stacks 0.48 um apart) repaired by the four rounds of the
post-route ECO stage of commit 63dcab1. Its rounds 1 to 3 ran with the stage
of commit 3c1c9b2, which 63dcab1 leaves unchanged in effect for those rounds,
and round 4 with 63dcab1's; a clean `make` of 63dcab1 has not been run.
The runs are listed in the runs table (runs/).

## Targets and results

The block is **not signed off**. The whole `signoff run` on E5 gave FAIL with
27 groups passed and one item failed: port registers more than 50 ps from the
clock mean at SS (11 of 1,427, worst 63.6 ps). It is listed in
signoff/pending with the misses of the own checks. Figures are from that run
unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | signoff goals, E5 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL; 9 on the final netlist | signoff goals and own netlist check, E5 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | signoff coverage, E5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, E5 |
| Setup at SS, extracted | met | +8.7 ps (func) | signoff slack, E5 |
| Hold at SS, TT and FF, extracted | met | +4.5 ps at FF | signoff slack, E5 |
| Port registers (sign-off) | within 50 ps of the clock mean | 63.6 ps at SS (11 registers over), 46.9 ps at TT, 38.6 ps at FF | signoff clocks, E5 |
| Clock pin slew (sign-off) | at most 60 ps at TT | 45.9 ps | signoff clocks, E5 |
| Clock tree (own targets) | SRAM advance 45 to 90 ps at FF, port registers within 30 ps | 62.8 to 104.3 ps; 11 port registers outside at SS, 7 at FF | own clock report, E5 (estimate) |
| Slew and capacitance | Liberty and SDC limits | met at SS, TT and FF (worst slew 318.7 ps at SS) | signoff electrical, E5 |
| Cells | 92,000 ceiling, about 46,000 planned | 67,839 synthesized, 82,688 placed | signoff size, own cell mix, E5 |
| SLVT share | at most 35% | 0.39% of cells | own cell mix, E5 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 62.02% routed | S4, E5 |
| Global route overflow | none | 0 | G5 (R2's placement) |
| Routing check | no marker | pass, 0 markers | signoff routing, E5 |
| Antennas | none | kit has no rules (N/A) | signoff antenna, E5 |
| LVS | ASAP7: no error beyond a stock block's | pass | signoff lvs, E5 |
| DRC deck | ASAP7: no class of error beyond a stock block's | pass on 72 of 360 windows of the stream with the router's patches | signoff drc, E5 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff logic group, E5 |
| Placement, macros, grid | pass | pass | signoff layout group, E5 |
| Power | from the workload | 123.9 mW at TT (estimate, SRAMs at the limits' read powers) | signoff power, E5 |
| Static IR drop | at most 3% per rail | 1.60% VDD, 1.35% VSS, fed from the M9 pins (estimate) | signoff ir, E5 |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 | signoff gatesim, E5 |
| SDC, constrained, exceptions | pass | pass | signoff, E5 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | own scan shift simulation, E5 |
| Four-state reset | no control output unknown | none unknown, on the RTL and the final netlist | own checks, E5 |
| Bus plan | placed design follows it | 30 of 46 rules on P8 (E5's placement); 46 of 46 on P7, which did not finish global routing | own check |

Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner. runs/signoff.csv holds the
main figures of E5's `--record` run, which later runs are held to.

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
- the flow from synthesis to GDS, rebuilt by `make` from a clean folder: scan
  swap and stitch, clock tree with the SRAM taps and the port-register
  branches, global route with repair and a full reroute, detailed route,
  fill, a post-route ECO in four rounds on extracted parasitics, extraction
  and a GDS stream that keeps every routed shape;
- on E5, every sign-off group but the port skew item: timing in both modes,
  slew and capacitance, routing check, DRC deck, LVS, IR drop, power, bench
  on the netlists, equivalence (run record "Post-route ECO of R2");
- runs/signoff.csv from a `--record` run of E5;
- the hand-off views (`make views`): GDS, LEF abstract, one Liberty model per
  corner, netlist, SPEF and the two SDCs;
- the own checks, each seen to fail on a bad input: clock report, scan shift
  simulation, latency and four-state check on a netlist, cell mix and
  outline, bus plan and floorplan checks.

Open:
- port registers over the 50 ps window at SS: 11 registers under leaf
  buffers of the tree itself, worst `status_valid` at 63.6 ps (E5); the
  trial E6 moved their clock pins to leaves that reach the mean but took
  leaves behind other clock gates, which broke the function, so it is not
  kept, and a move within the same gate's branch has not run;
- the own clock targets: port registers within 30 ps (11 outside at SS, 7 at
  FF) and the SRAM advance at FF (up to 104.3 ps against 90);
- the bus plan in the placement: the station regions of commit 444defe (P7)
  follow it, but no placement with them finished global routing on the
  current floorplan, so the stage places without them and breaks 16 rules;
- the cell count, about 1.5 times the plan's estimate, with `RANGE_SLOTS`
  kept at 16.

Known weaknesses:
- the ECO stage's repair sees no wire on the nets it creates, which is why
  it runs in rounds; in E4 the second round's delay cell on the
  `status_ready` input lost 123 ps after routing and a third round was needed;
- the ECO stage's "after" slack keeps the clock mean from before its repair,
  so it can differ from a fresh reading (E4 round 2: -82.2 against -106.2 ps);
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
- CI takes about 27 minutes, over the 20 that it aims at;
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
| `make signoff` | the whole flow to GDS and the views, then the own checks and the full `signoff run` (about 3 hours from a clean folder) |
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
