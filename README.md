# tdi_lock

tdi_lock is the trusted device-interface lock and drain unit of one host port.
It sits between the link's transaction layer (west) and the accelerator fabric
(east), checks every request against a hashed lookup of 1,024
requester/stream pairs, 128 interface contexts, a stream table and 16 locked
MMIO range slots per interface, and forwards each passing request exactly 9
cycles after it arrived, tagged with its 7-bit context. Failing requests are
dropped with a rejection record and a credit returned to the link. It is one
flat ASAP7 block at 1.0 GHz with 22 SRAM macros.

![Placed tdi_lock](runs/place.png)

The picture is the placed design of run P3: the ways and tables at the west
end of the two macro bands, the 16 range slots along them, and the central
channel between the bands. Run P3 placed the RTL of commit 80d4052 with the
flow of commit 4d2f9c7. The runs are listed in the runs table (runs/).

## Targets and results

The block is **not signed off**. The design has been taken through placement
only. No clock tree, routing, GDS or full `signoff run` exists yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | bench workload, commit 5177fbd |
| Latency, request in to request out | exactly 9 cycles | 9 cycles in every forwarded request | bench workload, commit 5177fbd |
| Bench coverage | 90% lines and branches | 100% lines, 98.5% branches | signoff coverage, commit 5177fbd |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, commit 5177fbd |
| Clock | 1.0 GHz at SS, hold at FF | placed WNS +21.9 ps, TNS 0 at SS; -70.7 ps with global-route wires; hold not repaired (-2.3 ps at FF) | P3 placement, G2 global route (estimates) |
| Cells | 92,000 ceiling, about 46,000 planned | 68,333 synthesized, 71,194 placed standard cells | P3 |
| SLVT share | at most 35% | 0.67% of cells | P3 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 2.5:1, 56.0% with scan flops, 57.5% placed | P3 |
| Free M6 over the macro bands | at least 65% | 85.8% | P3 power grid report |
| Global route overflow | none | 0 | G2, on the P2 placement |
| Static IR drop | at most 3% per rail | 1.58% VDD, 1.33% VSS (estimate, default activity, fed from every M9 strap) | P3 |
| Setup at SS and hold at FF after the tree, extracted | met | not run | |
| DRC, LVS, antennas, routing | clean | not run | |

Figures that rest on the SRAM views are estimates, because the SRAM Liberty is
typical-only and is derated by 10% at every corner.

## What is closed and open

Closed:
- the tdi_lock specification, the tdi_lock interface note and the design
  review table (doc/);
- the cycle-level Python reference model and the lookup stash sizing;
- the Murphi models of the lock and drain protocol (`make model`);
- the full-size RTL, and its testbench with 12 runs that pass in sign-off's
  bench, coverage and mutants checks;
- constraints for both modes, and the flow through placement with scan flops
  swapped and stitched into 8 chains;
- a four-state Icarus check on the RTL in which no control output is unknown
  after reset (`make xcheck`), which also runs once without reset and must
  fail there.

Open:
- the cell count is about 1.5 times the plan's estimate (run record "First
  synthesis and the range slot count"), with `RANGE_SLOTS` kept at 16;
- with global-route wires the status record path from the drain tracker to
  the status queue misses setup by 70.7 ps (run record "Global route check
  of the first placement");
- clock tree, hold repair, routing, GDS, the hand-off views and a full
  `signoff run`, and the own checks that go with them (scan shift
  simulation, the four-state reset check on the final netlist, port-register
  skew, latency on the final netlist);
- RTL freeze, the frozen outline and the bus plan.

Known weaknesses:
- the assertions in the drain tracker fire when an RTL simulation starts
  from random register contents, before the reset has acted; sign-off's RTL
  runs start from zeros and pass, and netlists carry no assertions;
- no netlist has been simulated yet (sign-off's gatesim check has not run);
- CI takes about 40 minutes, over the 20 that it aims at, mostly global
  placement and the mutation check;
- the bench drives its inputs a tenth of a period after the falling edge,
  because with inputs on the falling edge itself the simulator's view of the
  clock gate latch dropped packets; sign-off's own simulations use the kit
  cell's model;
- the Python reference model does not model the late reset release (cycle
  5); the testbench does;
- the bench drops directed expectations that are still waiting when a reset
  of the unit begins, and does not check for leftover ones at the end of a
  run, so a directed expectation can be lost without a message (the
  cycle-by-cycle comparison of every output is not affected).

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
| `make synth floorplan pdn scan place` | flow stages, each saving a checkpoint in build/flow |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the reference model's tests and the floorplan check's bad input |
| `make xcheck` | the four-state reset check on the RTL |

Each stage is redone when the content of its inputs changes, whatever their
dates. `NUM_THREADS` (default 4) is pinned so that runs repeat.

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
