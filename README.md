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

![Routed tdi_lock, run R23](runs/layout.png)

The picture is the final database of run R23, drawn by flow/picture.tcl as
`make picture` runs it. The SRAMs are outlined and named by role: the four
lookup ways and the context and stream tables at the west end of the two
macro bands, and the 16 range slots along them. The central channel runs
between the bands, and the bus plan sections are ruled above the die with
their widths in um. The registers of the nine payload ranks are coloured,
with each rank's number below its median position, and only M6, the one
east-west layer over the bands, is drawn.

## Targets and results

The table gives run R23 and the sign-off command's run E33 on it. R23 is
R22 with the SRAM clock ECO of commit 7c36009 and its clean-up stage, and
R22 is R21, one `make signoff` of commit 8de5b2e from an empty build folder,
taken on from its Vt step by the sign-off ECO and a second Vt step of commit
aa51531. The stages before each ECO kept their databases by content, and
the current commit has the same stage scripts as R23, so its flow rebuilds
R23's stages from the same inputs. E33 (`signoff run --record`, R23's views
handed off) gives **SIGNOFF PASS**, with 28 groups passed and none
failed, and every own check passes on R23. R23 was not built from an empty
folder, so the design is **not yet signed off** (see Closed and open).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 512 Gb/s | 512 Gb/s | E33 |
| Latency, request in to request out | exactly 9 cycles | 9 on the RTL and on the final netlist | E33, R23 |
| Bench coverage | 90% lines and branches | 100% lines, 98.6% branches | E33 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | E33 |
| Setup at SS, extracted | met | +6.8 ps | E33 |
| Hold at SS, TT and FF in both modes, extracted | met | +4.4 ps (function mode at FF) | E33 |
| Port registers (sign-off) | within 50 ps of the clock mean | 33.4 ps at worst over the corners (`stash.entry_stream[161]` at SS), 0 of 1,431 over | E33 |
| Clock pin slew (sign-off) | at most 60 ps at TT | 49.5 ps | E33 |
| Clock tree (own targets) | mean insertion at most 300 ps at FF and 480 ps at SS, SRAM advance 45 to 90 ps at FF, port registers within 30 ps | mean 289.5 ps at FF and 446.9 ps at SS, SRAM advance 56.7 to 88.7 ps at FF (estimate), port registers 13.3 ps at FF and -19.0 ps at SS | R23 |
| Slew and capacitance | Liberty and SDC limits | pass | E33 |
| Cells | 92,000 ceiling, about 68,000 planned (specification, size by unit) | 69,104 synthesized, 84,750 in the final database | E33, R23 |
| SLVT share | at most 35% | 0.67% of cells (568 of 84,750) | R23 |
| Outline | 2.5:1 at 56% start | 298.35 x 119.34 um, 62.73% routed | R23 |
| Global route overflow | none | 0 | R23 |
| Routing check | no marker | pass | E33 |
| Antennas | none | kit has no rules (N/A) | E33 |
| LVS | no error beyond a stock block's | pass | E33 |
| DRC deck | no class of error beyond a stock block's | pass on 72 of 360 windows drawn by the command | E33 |
| Equivalence, RTL match, structure, crossings | pass | pass | E33 |
| Placement, macros, grid | pass | pass | E33 |
| Power | from the workload | 125.0 mW at TT (estimate) | E33 |
| Static IR drop | at most 3% per rail | 1.60% on VDD, 1.35% on VSS (estimate) | E33 |
| Bench on the synthesized and final netlists | pass | 24 of 24 | E33 |
| SDC, constrained, exceptions | pass | pass | E33 |
| Record | renewed by the signing run | runs/signoff.csv written by E33 (`--record`) | E33 |
| Scan | 8 chains, no bit lost | 8 chains of 1,629 to 1,630 flops, no bit lost | R23 |
| Four-state reset | no control output unknown | none unknown on the final netlist | R23 |
| Bus plan | placed design follows it | 46 of 46 rules | R23 |

E33 is the sign-off command's run on R23's databases, made by `make
signoff` beside the own checks, and R23 rows come from those own checks and
the stage reports of R23. E33 ran in a clone outside the project's working
area, where the sign-off command finds no locked limits to compare, so its
lock check did not apply (N/A); CI runs the lock check on every landing. Figures that rest on the SRAM views are estimates,
because the SRAM Liberty is typical-only and is derated by 10% at every
corner. Power and IR drop take the SRAMs at the specification's read
powers. The four-state check also runs on the RTL in CI. The last layout
before R23 that passed the sign-off command and every own check is R9
(commit 075d533, sign-off run E27); its table is in runs/history.rst.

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
- bench, coverage and mutants on the current RTL (E33)
- the shift mode times `scan_en` at its 40% port budget, and its hold is met
  at every corner (E33)
- the flow from synthesis to GDS with its post-route ECO, the Vt step, the
  sign-off ECO, a second Vt step and the SRAM clock ECO (records "Sign-off
  ECO on R21" and "SRAM clock ECO on R22"), and on R23 every check of the
  sign-off command and every own check (E33 and `make signoff`)
- repeatability: two fresh clones of one commit gave byte-identical
  databases from synthesis to the third ECO round (R18 and R19), and the
  first Vt step, run again at aa51531, wrote R21's database byte for byte
- the SRAM clock ECO (record "SRAM clock ECO on R22"): a twin of each tap
  that leads too much, with delay cells ahead of it, and a clean-up stage
  that routes the nets of the router's markers again; the own clock report
  passes on R23 at both corners, with the SRAM advance at 56.7 to 88.7 ps at
  FF
- hand-off views: an abstract written from the database, early and late
  Liberty models per corner with an own model check (every port arc within
  5 ps of the netlist at SS and FF), hand-off SDCs with plain budgets, and
  the integration notes (doc/views.rst, doc/integration.rst, with R22's
  and R23's figures); the committed views are R23's

Open:
- R23 was built in R21's folder from the Vt step on. The specification's
  sign-off asks for one `make signoff` of a commit from an empty folder,
  which has not run on the current commit (R21 took 5 hours 20 minutes to
  the views beside other runs), so the design is not yet signed off and
  release 1.0 waits for that run.
- Repeated code: flow/size_by_unit.tcl repeats the synthesis steps of
  flow/synth.tcl, flow/picture.tcl the floorplan queries of
  flow/stations.tcl, and flow/eco.tcl and flow/eco_signoff.tcl carry their
  own copies of the routing procs in flow/eco_routes.tcl, which only the
  SRAM clock ECO and its clean-up source, because changing them would
  rebuild R23's ECO stages (the retry on DRT-1231 is in flow/eco_routes.tcl
  alone); the ECO, Vt and sign-off ECO scripts also repeat their timing
  summary and stage timer procs (the duplicates listing of the change from
  17afc95 names 11 pairs).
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
| `make synth floorplan pdn scan place cts groute route eco eco-signoff eco-sram final gds` | flow stages, each saving a checkpoint in `build/flow` (`eco-signoff` is the sign-off ECO with its Vt step) |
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
