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

The picture is the routed design of run R1: the ways and tables at the west
end of the two macro bands, the 16 range slots along them, and the central
channel between the bands. Run R1 took the RTL of commit d128f02 from
synthesis to GDS with the flow of commit 774e455 and the GDS stream fix of commit ca35e19. The runs are listed in
the runs table (runs/).

## Targets and results

The block is **not signed off**. Run R1 reached a routed GDS. The sign-off
command ran on it group by group (`signoff run --only`); the timing, layout,
logic and deck groups that finished are in the table, and the rest did not
finish in the session that made R1. Every miss and every unfinished check is
listed in signoff/pending. The post-route ECO that the misses call for is not
written yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | bench workload, commit e8712b6 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL; 9 on the final netlist | bench; own netlist check on R1 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | signoff coverage, commit e8712b6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, commit e8712b6 |
| Setup at SS, extracted | met | -145.9 ps on 2 of 27,709 endpoints (func) | signoff slack, R1 |
| Hold at SS, TT and FF, extracted | met | -31.4 ps at FF on 80 endpoints, -8.6 ps at SS, in both modes | signoff slack, R1 |
| Slew | Liberty and SDC limits | 84 pins over 320 ps at SS | signoff electrical, R1 |
| Clock tree (own targets) | FF insertion at most 300 ps, SRAM advance 45 to 90 ps at FF, port registers within 30 ps | 269.8 ps; 55.2 to 93.4 ps; 1 port register outside at FF, 49 at SS | own clock report, R1 (estimate) |
| Cells | 92,000 ceiling, about 46,000 planned | 67,839 synthesized, 82,022 routed standard cells | S4, R1 |
| SLVT share | at most 35% | 0.26% of cells | own cell mix, R1 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 61.85% routed | S4, R1 |
| Global route overflow | none | 0 | G4 |
| Router markers | none | 8 (M4 spacing at stacked macro seams) | R1 |
| Antennas | none | kit has no rules (N/A) | signoff antenna, R1 |
| LVS | ASAP7: no error beyond a stock block's | 11 M2 shapes of the database missing from the GDS | signoff lvs, R1 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff logic group, R1 |
| Placement, macros, grid, power | pass | pass | signoff layout group, R1 |
| Static IR drop | at most 3% per rail | 1.61% VDD, 1.35% VSS at 124 mW, fed from the M9 pins (estimate, SRAMs at the limits' read powers) | signoff ir, R1 |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 | signoff gatesim, R1 |
| Routing check, DRC deck, clocks, SDC, constrained, exceptions, goals | pass | not finished | |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | own scan shift simulation, R1 |
| Four-state reset | no control output unknown | none unknown, on the RTL and the final netlist | own checks, R1 |
| Bus plan | placed design follows it | committed placement P5b: 46 of 46 rules; R1's placement P4: 30 of 46 | own check |


Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner.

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
  full reroute, detailed route, fill, extraction and GDS stream;
- the own checks: clock report, scan shift simulation, latency and
  four-state check on a netlist, cell mix and outline, bus plan and
  floorplan checks, each seen to fail on a bad input;
- the bus plan, placement regions that follow it (run P5b), and its check in
  CI.

Open:
- the post-route ECO for the setup, hold and slew misses above;
- a gap between the stacked range slot macros, for the 8 router markers;
- the 11 M2 shapes that the GDS stream drops;
- port registers outside 30 ps at SS after routing (49) and the SRAM
  advance above 90 ps at FF on some macros;
- the sign-off checks that did not finish (routing, DRC deck, clocks, SDC,
  constrained, exceptions, goals) and a whole `signoff run`;
- routing of the placement with regions (P5b), whose global route before
  repair reads -137.0 ps against P4's -31.9 ps;
- the hand-off views (LEF abstract, Liberty timing model);
- the cell count, about 1.5 times the plan's estimate, with `RANGE_SLOTS`
  kept at 16.

Known weaknesses:
- the routed run R1 is of the P4 placement; the committed placement stage
  now sets regions, so a rebuild from this commit gives another layout;
- the clock tree stage still frees `scan_en` for its own hold repair, which
  stalls on the scan enables (the global route stage does not);
- the assertions in the drain tracker fire when an RTL simulation starts
  from random register contents; sign-off's RTL runs start from zeros;
- the netlist latency check copies the bench's inputs to the netlist every
  50 ps, because Verilator 5.046 did not always re-evaluate logic behind an
  input written through the bench's interface;
- CI takes about 40 minutes, over the 20 that it aims at;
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
| `make synth floorplan pdn scan place cts groute route final gds` | flow stages, each saving a checkpoint in build/flow |
| `make signoff` | the whole flow to GDS, then the own checks and the full `signoff run` (hours) |
| `make own-checks` | clock report, scan shift simulation, latency and four-state check on the final netlist, cell mix and outline, bus plan |
| `make picture` | the layout picture in runs/ from the routed database |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python tests: reference model, floorplan and bus plan checks' bad inputs |
| `make xcheck` | the four-state reset check on the RTL |

Each stage is redone when the content of its inputs changes, whatever their
dates. `NUM_THREADS` (default 4) and `ROUTE_THREADS` (default 12, detailed
routing only) are pinned so that runs repeat.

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
