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

The picture is the routed design of run E2: the ways and tables at the west
end of the two macro bands, the 16 range slots along them, and the central
channel between the bands. E2 is run R1 (RTL of commit d128f02, placement P4,
routed with the flow of commit 774e455) repaired by the two rounds of the
post-route ECO stage of commit 32bf353. The runs are listed in the runs table
(runs/).

## Targets and results

The block is **not signed off**. The first whole `signoff run` ran on E2 and
gave FAIL, with 21 groups passed, timing among them. What failed is listed
in signoff/pending. E2 is of R1's floorplan, before the slot stacks stood
apart. `make` from commit 1f61db0 on builds another layout, run R2 (placement
P8, stacks 0.48 um apart), which routes with no router marker but whose ECO
stage stops in detailed routing (DRT-1231), so `make` does not reach the GDS
at this commit and R2 has no figures from the sign-off command.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | signoff goals, E2 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL; 9 on the final netlist | signoff goals and own netlist check, E2 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | signoff coverage, E2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, E2 |
| Setup at SS, extracted | met | +5.3 ps (func), +5,416.6 ps (shift) | signoff slack, E2 |
| Hold at SS, TT and FF, extracted | met | +0.4 ps at FF, +9.3 ps at SS, both modes | signoff slack, E2 |
| Clocks (sign-off) | port registers within 50 ps of the mean, clock pin slew at most 60 ps at TT | 32.7 ps at SS; 42.2 ps | signoff clocks, E2 |
| Clock tree (own targets) | SRAM advance 45 to 90 ps at FF, port registers within 30 ps | 55.5 to 93.7 ps; 2 port registers at up to 32.7 ps at SS, none at FF | own clock report, E2 (estimate) |
| Slew and capacitance | Liberty and SDC limits | 3 pins over 320 ps at SS, none at TT and FF; capacitance met | signoff electrical, E2 |
| Cells | 92,000 ceiling, about 46,000 planned | 67,839 synthesized, 82,466 placed | signoff size and placement, E2 |
| SLVT share | at most 35% | 0.32% of cells | own cell mix, E2 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 61.98% routed | S4, E2 |
| Global route overflow | none | 0; 0 | G4; G5 (R2's placement) |
| Routing check | no marker | 8 (M4 spacing at the stacked macro seams of R1's floorplan); the router's own count on R2 is 0 | signoff routing, E2; route stage report, R2 |
| Antennas | none | kit has no rules (N/A) | signoff antenna, E2 |
| LVS | ASAP7: no error beyond a stock block's | pass with the stream of commit 3edf732 | signoff lvs, E2 |
| DRC deck | ASAP7: no class of error beyond a stock block's | open, see below | signoff drc, E2 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff logic group, E2 |
| Placement, macros, grid | pass | pass | signoff layout group, E2 |
| Power | from the workload | 124 mW at TT (estimate, SRAMs at the limits' read powers) | signoff power, E2 |
| Static IR drop | at most 3% per rail | 1.61% VDD, 1.36% VSS, fed from the M9 pins (estimate) | signoff ir, E2 |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 | signoff gatesim, E2 |
| SDC, constrained, exceptions | pass | pass | signoff, E2 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | own scan shift simulation, E2 |
| Four-state reset | no control output unknown | none unknown, on the RTL and the final netlist | own checks, E2 |
| Bus plan | placed design follows it | 30 of 46 rules on P8 and on P4 (E2); 46 of 46 on P7, which did not finish global routing | own check |

Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner. The DRC deck of E2 ran on
a GDS that had lost the router's patches, and its rerun on the fixed stream is
in signoff/pending until it completes.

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
- the flow from synthesis to GDS: scan swap and stitch, clock tree with the
  SRAM taps and the port-register branches, global route with repair and a
  full reroute, detailed route, fill, a post-route ECO in two rounds on
  extracted parasitics, extraction and a GDS stream that keeps every routed
  shape;
- timing on a routed database: setup, hold, slew of clock pins and port
  register skew pass the sign-off command on E2 (run record "Post-route ECO");
- the hand-off views (`make views`): GDS, LEF abstract, one Liberty model per
  corner, netlist, SPEF and the two SDCs;
- the own checks: clock report, scan shift simulation, latency and
  four-state check on a netlist, cell mix and outline, bus plan and
  floorplan checks, each seen to fail on a bad input;
- the bus plan and its check in CI (the placed design misses it, below).

Open:
- the ECO stage on R2: its first round stops in detailed routing with no
  access point for the scan enable pin of one status queue flop (DRT-1231),
  so the final stage, the GDS, the views and a whole `signoff run` of the
  committed layout have not run;
- the bus plan in the placement: the station regions of commit 444defe (P7)
  follow it, but no placement with them finished global routing on the
  current floorplan, so the stage places without them and breaks 16 rules;
- the DRC deck on a GDS stream with the router's patches;
- 3 slew pins at SS on E2;
- the SRAM advance above 90 ps at FF on one macro, and 2 port registers just
  outside the own 30 ps window at SS;
- runs/signoff.csv for the record check, from a `--record` run of R2;
- the cell count, about 1.5 times the plan's estimate, with `RANGE_SLOTS`
  kept at 16.

Known weaknesses:
- the sign-off figures above are of E2, on R1's floorplan; a rebuild from
  this commit gives run R2's layout;
- the ECO stage's repair sees no wire on the nets it creates, which is why
  it runs twice; the second round can still leave such a net unseen;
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
- CI takes about 30 minutes, over the 20 that it aims at;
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
| `make signoff` | the whole flow to GDS and the views, then the own checks and the full `signoff run` (hours; at this commit it stops in the ECO stage) |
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
