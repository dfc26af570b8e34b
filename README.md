# tdi_lock

tdi_lock is the trusted device-interface lock and drain unit of one host port.
It sits between the link's transaction layer (west) and the accelerator fabric
(east), checks every request against a hashed lookup of 1,024
requester/stream pairs, 128 interface contexts, a stream table and 16 locked
MMIO range slots per interface, and forwards each passing request exactly 9
cycles after it arrived, tagged with its 7-bit context. Failing requests are
dropped with a rejection record and a credit returned to the link. It is one
flat ASAP7 block at 1.0 GHz with 22 SRAM macros, and the die carries four
instances of it.

![Routed tdi_lock, run R21](runs/layout.png)

The picture is the final database of run R21 (commit 8de5b2e's RTL and
flow), drawn by flow/picture.tcl as `make picture` runs it. The SRAMs are outlined and named by role: the four lookup
ways and the context and stream tables at the west end of the two macro
bands, and the 16 range slots along them. The central channel runs between
the bands, and the bus plan sections are ruled above the die with their
widths in um. The registers of the nine payload
ranks are coloured, with each rank's number below its median position, and
only M6, the one east-west layer over the bands, is drawn.

## Targets and results

The table gives the last signed-off build: commit 075d533, run R9, one
`make signoff` from an empty build folder, with **SIGNOFF PASS** from the
sign-off command (E27, 28 groups passed, none failed) and every own check
passing. The current commit is **not signed off**. Its RTL differs from
075d533 in the status queue's loss rule, the lookup hashes (two product terms
per index bit) and the place of the transition verdict, its shift mode times
`scan_en`, and most flow stages have changed. Its layout is run R21 (see
Closed and open).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | E27 | 075d533 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL and on the final netlist | E27, R9 | 075d533 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | E27 | 075d533 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | E27 | 075d533 |
| Setup at SS, extracted | met | +7.7 ps | E27 | 075d533 |
| Hold at SS, TT and FF, extracted | met | +4.7 ps | E27 | 075d533 |
| Port registers (sign-off) | within 50 ps of the clock mean | 14.3 ps at worst over the corners (`drain.retire[6]` at SS), 0 of 1,427 over | E27 | 075d533 |
| Clock pin slew (sign-off) | at most 60 ps at TT | 50.6 ps | E27 | 075d533 |
| Clock tree (own targets) | SRAM advance 45 to 90 ps at FF, port registers within 30 ps | SRAM advance 55.4 to 87.4 ps at FF (estimate), port registers -14.3 ps at SS and -14.2 ps at FF | R9 | 075d533 |
| Slew and capacitance | Liberty and SDC limits | pass | E27 | 075d533 |
| Cells | 92,000 ceiling, about 68,000 planned (specification, size by unit) | 67,839 synthesized, 82,611 placed | E27 | 075d533 |
| SLVT share | at most 35% | 0.32% of cells (266 of 82,611), 2 RVT clock buffers | R9 | 075d533 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 56.05% with scan flops, 61.99% routed | R9, E27 | 075d533 |
| Global route overflow | none | 0 | R9 | 075d533 |
| Routing check | no marker | pass | E27 | 075d533 |
| Antennas | none | kit has no rules (N/A) | E27 | 075d533 |
| LVS | no error beyond a stock block's | pass | E27 | 075d533 |
| DRC deck | no class of error beyond a stock block's | pass on 72 of 360 windows drawn by the command | E27 | 075d533 |
| Equivalence, RTL match, structure, crossings | pass | pass | E27 | 075d533 |
| Placement, macros, grid | pass | pass | E27 | 075d533 |
| Power | from the workload | 123.9 mW at TT (estimate) | E27 | 075d533 |
| Static IR drop | at most 3% per rail | 1.60% on VDD, 1.35% on VSS (estimate) | E27 | 075d533 |
| Bench on the synthesized and final netlists | pass | 24 of 24 | E27 | 075d533 |
| SDC, constrained, exceptions | pass | pass | E27 | 075d533 |
| Record (E13's figures, E24's wire length) | within the recorded margins | pass, wire length 792,970 um against 790,475 | E27 | 075d533 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | R9 | 075d533 |
| Four-state reset | no control output unknown | none unknown on the final netlist | R9 | 075d533 |
| Bus plan | placed design follows it | 46 of 46 rules | R9 | 075d533 |

E27 is the sign-off command's run on R9's databases, and R9 rows come from
the own checks and stage reports of the same run. Figures that rest on the
SRAM views are estimates, because the SRAM Liberty is typical-only and is
derated by 10% at every corner. Power and IR drop take the SRAMs at the
specification's read powers. The four-state check also runs on the RTL in
CI.

## Closed and open

Closed:
- the specification, interface note, design review, reference model, Murphi
  models, RTL and testbench, and the size by unit in the specification (runs
  U1 and U2, about 68,000 synthesized cells at 16 range slots)
- the RTL after freeze, each change with a bench test that fails on the RTL
  before it: rejection-class records are lost from 10 shared status entries
  on, so a completion record always finds its grant (`steady_rejections`,
  `stale_retires`); each lookup index bit is a linear term and two products
  of parities, so ranges of consecutive requester IDs on consecutive stream
  IDs are placed like random sets (`consecutive_pairs`, `range_pairs`; the
  stash sizing run of 8de5b2e needs at most 36 of 48 stash entries for
  2,000 random sets and 38 for 2,000 ranges of each of the 11 splits); the
  transition verdict stays in the drain tracker until the response
- bench, coverage and mutants on the current RTL: 12 of 12 bench runs pass,
  100% of lines and 98.6% of branches are covered, and 30 of 30 mutants and
  20 of 20 in control are caught (the local CI run of commit 52f98df)
- the shift mode times `scan_en` at its 40% port budget, and the first ECO
  round puts two delay cells behind its pin for the hold that this shows
- the flow from synthesis to GDS with its post-route ECO and Vt step; the
  flow of commit 075d533 gave one uninterrupted `make signoff` with SIGNOFF
  PASS (R9)
- repeatability: two fresh clones of one commit gave byte-identical
  databases from synthesis to the third ECO round (R18 and R19), and the
  local CI run of 52f98df placed the same database as R21
- hand-off views: an abstract written from the database, early and late
  Liberty models per corner with an own model check (every port arc within
  5 ps of the netlist at SS and FF), hand-off SDCs with plain budgets, and
  the integration notes (doc/views.rst, doc/integration.rst)

Open:
- The current commit is not signed off. Its layout is run R21, `make
  signoff` from an empty build folder of commit 8de5b2e, whose RTL and flow
  scripts the current commit keeps (later commits change the testbench,
  tests and documents). R21 routed without a marker and ended its four ECO
  rounds and Vt step at +6.6 ps of setup at SS and +4.7 ps of hold at FF.
  The sign-off command on it (E30, `--record`, with R21's views handed off)
  gave SIGNOFF FAIL with 26 groups passed and two failed:
  - slack: hold in the shift mode, -32.1 ps at FF and -9.1 ps at TT from
    `scan_en` to the stash's scan enables (19 and 7 endpoints), which the
    ECO's two delay cells behind the pin do not cover on R21;
  - clocks: port skew, `stash.entry_stream[161]` 81.8 ps after the mean of
    the port registers at SS (at most 50; the closing round found 15 late
    port registers and moved none), and clock pin slew 69.9 ps at TT on 16
    pins (at most 60).
  Every own check passed on R21 except the clock report (scan shift
  simulation, netlist latency of 9 cycles, four-state check, cell mix with
  0.65% SLVT, bus plan, abstract check, and the model check with 0 of 5,709
  arcs off). These misses stand in signoff/pending and are ECO work on R21's
  routed database.
- The committed views are R21's, handed off for E30, which did not sign
  off; release 1.0 waits for a run that does.
- The own clock report misses its targets on routed databases. On R21's
  final database the register mean is 326.1 ps at FF and 481.9 ps at SS
  (at most 300 and 480), the SRAM advance 64.1 to 141.2 ps at FF (45 to
  90) and `status_queue.next_pointer[4]` 58.8 ps late at FF (within 30).
  The tree is balanced on the placement estimate, which reads the bare wire
  from the clock port buffer to the tree's root at the die centre about
  60 ps fast at FF, and only part of the tree hangs below that wire. Trial
  T21 split it with repeaters and met the FF insertion on a global-route
  estimate, but not the SS insertion or the SRAM advance. On R20 the
  global-route estimate gave every SRAM's routed clock arrival within 24 ps,
  but trial T22, which aimed the taps and port branches on a global route
  and repaired on the placement estimate as before, came out worse; a tree
  stage that works on one estimate throughout is the next step, and it needs
  a new layout from the tree stage (record "Record loss, lookup hashes and
  scan enable", section Layout of the current flow).
- The flow is long: R21 took 5 hours 20 minutes from an empty folder to
  the views, beside other runs, and the sign-off command 26 minutes more.
- Repeated code: flow/size_by_unit.tcl repeats the synthesis steps of
  flow/synth.tcl, and flow/picture.tcl the floorplan queries of
  flow/stations.tcl.
- The final ECO round of flow/eco.tcl, which moves SRAM clock taps, is not
  run by the flow; it ran last at commit 4dfb289 (runs R18 and R19).

## Tools

The project needs these tools, as installed on the build machine:

- the `signoff` command, the project's sign-off, whose verdict SIGNOFF PASS
  alone means signed off
- Yosys with read_slang, OpenROAD (its GUI, run without a display, draws the
  picture), Verilator and Icarus Verilog
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and KLayout
  with its Python module in `$PYTHON_EXE` for the GDS
- Python 3 with pytest and networkx, and rumur for `make model`

## Building

Everything is built in `build/`: the stage checkpoints, logs and reports in
`build/flow`, the views in `build/flow/views` and each sign-off run in its
own folder under `build/`. Each stage is redone when the content of its
inputs changes, whatever their dates. `NUM_THREADS` (default 4) and
`ROUTE_THREADS` (default 14, detailed routing and the ECO) are pinned so
that runs repeat.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command that CI runs: installs make, pytest and networkx, checks the tools and runs `make -j 2 ci NUM_THREADS=4` |
| `make ci` | model tests, the four-state reset check, the sign-off function checks, the flow through placement, the floorplan and bus plan checks and `signoff run --early` |
| `make bench` | `signoff run` of lock, design, bench, coverage and mutants |
| `make synth floorplan pdn scan place cts groute route eco final gds` | flow stages, each saving a checkpoint in `build/flow` |
| `make views` | the hand-off views in `build/flow/views` |
| `make signoff` | the whole flow to GDS and the views, then the own checks beside the full `signoff run` (R21: 5 hours 20 minutes from an empty folder to the views beside other runs, then 26 minutes for the sign-off command at 8 jobs); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in the same run, and `SIGNOFF_JOBS` sets the command's jobs |
| `make own-checks` | clock report, scan shift simulation, latency and four-state check on the final netlist, cell mix and outline, bus plan |
| `make picture` | the layout picture in runs/ from the routed database |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python tests: reference model, the committed lookup cases against their generator, floorplan and bus plan checks' bad inputs |
| `python3 model/stash_sizing.py --sets 2000 --jobs 8` | the stash sizing run of the lookup hashes (outside CI, about 4 minutes on 8 jobs) |
| `make xcheck` | the four-state reset check on the RTL |

`signoff run signoff/tdi_lock.toml -D flow=FOLDER` judges the final database,
netlist and GDS of another flow folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | plain-overwrite simulation models of the three SRAM macros |
| tb/ | the self-checking testbench and its reference model |
| model/ | Python reference model, stash sizing, Murphi models |
| tests/ | model tests, test inputs (tests/cases) |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan and bus plan checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface note, integration notes, bus plan, review table, protocol models |
| runs/ | table of runs, the records of runs that decided something, the closure history and the layout picture |
