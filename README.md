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

![Routed tdi_lock, run R9](runs/layout.png)

The picture is the routed database of run R9 (commit 075d533), drawn by
`make picture`. The SRAMs are outlined and named by role: the four lookup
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
passing. The current commit is **not signed off**. Since 075d533 the placement
mirrors cells in a fixed order, the later stages read the SPEF for each
corner, the ECO rounds remove no buffer and move no SRAM tap, the
transition verdict moved in the RTL, the global route stage repairs on its
final routes, the hand-off views were rewritten, the status queue loses
rejection-class records from 10 shared entries, the lookup hashes gained a
product term, the shift mode times `scan_en` and the floorplan keeps the
frozen outline whatever the netlist. The layout of these changes (runs R18
and R19, trial T18) reached the sign-off command, which failed on four
causes (see Closed and open).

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
  models, RTL and testbench; the size by unit in the specification (runs U1
  and U2, about 68,000 synthesized cells at 16 range slots)
- the RTL freeze at commit d128f02, which fixed the outline, and three
  changes after it with their reports (the last two in the record "Record
  loss, lookup hashes and scan enable", review cases R5.1 and R5.2):
  commit b78676d loses rejection-class records from 10 shared entries, so a
  steady stream of rejections no longer holds a completion record back
  (bench tests `steady_rejections` and `stale_retires`, which fail on the RTL
  before it); commit 939ecaa adds a product of two parities to each way hash
  bit, so ranges of consecutive IDs are placed like random sets (stash sizing
  run: at most 32 of 48 stash entries for 300 random sets and 35 for 300
  ranges; bench test `consecutive_pairs` with 1,024 consecutive requester
  IDs, which fails on the RTL before it); bench, coverage (100% lines, 98.6%
  branches) and mutants (30 of 30) pass on them (`make bench` at 1006dae,
  and the local CI run of 733823b); and commit 7c44a80 keeps the transition verdict in
  the drain tracker until the response at stage 8, because merged into the
  stage-3 control word it crossed the die twice in one cycle (-115 ps at
  global route of X0); bench, coverage, mutants (30 of 30) and the four-state
  check pass on it
- the flow from synthesis to GDS, with its post-route ECO and Vt step, and
  one uninterrupted `make signoff` from an empty folder with SIGNOFF PASS
  (R9 at 075d533)
- repeatability through routing: two fresh clones of commit 3e94c3f (R10
  and R11) gave byte-identical databases from synthesis to the routed
  database and its SPEF (record "Repeatability across clones"); the cause of
  the earlier differences was the order of `optimize_mirroring`, replaced by
  a pass in name order; CI places at the signed-off thread count, and a
  local run of .ci/run on commit 3252bb4 placed the same database as R14 and
  R15 (73f7884cc367c432) and passed in 23 minutes beside two flow runs
- the FF figures of the multi-corner stages: the SPEF is read for each
  corner, which gives every corner a single-corner session's delays (record
  "Parasitics per corner", T11)
- hand-off views: an abstract written from the database, early and late
  Liberty models per corner with an own model check (every port arc within
  5 ps of the netlist at SS and FF), hand-off SDCs with plain budgets, and
  the integration notes (doc/views.rst, doc/integration.rst); the committed
  views are R9's
- the shift mode times `scan_en` at its 40% port budget (commit 8a3ebb8,
  review case R5.3), and the first ECO round puts two delay cells behind its
  pin for the hold that this shows (commit 4e879c1: on R16's clock tree
  database -30.2 ps at SS and -26.4 ps at FF before, +101.1 and +42.6 ps
  after, on the placement estimate)
- the documents: the stash after a reset, the context of a rejection during
  a clear, the cycle of entry into reset, a nop during a clear, a drain read
  before an error, the sets the lookup is sized for, the loss rule of the
  status queue and the committed hand-off views in the integration notes
- repeatability on the current RTL: R16 and R17 (two fresh clones) gave
  byte-identical databases from synthesis to global route, and the local CI
  run of 733823b placed the same database (d1da96e5ae52b8ae) and passed in
  45 minutes beside the two flow runs; R18 and R19 (two fresh clones on the
  frozen outline) gave byte-identical databases from synthesis to the third
  ECO round (record "Record loss, lookup hashes and scan enable", section
  Layout on the frozen outline)
- ECO rounds that route only what changed: the routed wires are held off
  their nets across `pin_access` and the incremental global route (commit
  cc985bd), so a round of R18 takes 25 to 42 minutes instead of 55 and ends
  without a router marker
- timing before detailed routing: the global route stage repairs twice more
  on its final routes with the changed nets routed incrementally (commit
  8a815da) and ends at +7.3 ps of setup at SS and +10.0 ps of hold at FF on
  its estimate (XG); in trial TG1 the same passes on R9's tree gave a routed
  and extracted database at -0.1 ps and -2.9 ps before any ECO (record
  "Estimate against extraction")

Open:
- The current commit is not signed off. R18 and R19 (commit 4476a3a on the
  frozen outline, taken up again at 9274c84) gave a routed database at
  -18.8 ps of setup at SS and +3.7 ps of hold at FF, and -6.5 ps and
  +5.4 ps after three ECO rounds. The closing and final rounds (4 and 5)
  first stopped on two tool errors (RSZ-0074 in rebuffering, GRT-0116 in the
  incremental global route; commits 553107b and 4dfb289), and then moved 22
  SRAM clock taps, which shifted the register clocks and left the transition
  judge at -54.1 ps (-23.8 ps after the Vt step). Commit f686033 ended the
  ECO after round 3 (commit 76aa923 then brought the closing round back
  without tap moves), and trial T18 ran the Vt step and the final stage of
  f686033 by hand on R18's round-3 database (+5.5 ps setup, +5.4 ps hold).
  The full `signoff run` on T18 (E29) gave SIGNOFF FAIL with 16 groups
  passed, among them slack in both modes (the shift mode with `scan_en`
  free), DRC, LVS, routing, bench, coverage and mutants. The failures have
  four causes:
  - the nets `scan_en_hold_1` and `scan_en_hold_2` carry the names of the
    ECO's delay cells, and a Verilog netlist keeps nets and instances in
    one name space, so Yosys stops on the final netlist (gatesim, size,
    equivalence, RTL match, structure, crossings, power and IR drop fail
    to run) and the nets read back without parasitics; commit e006f9d
    renames them, which needs the ECO again;
  - slew: 361.5 ps at SS on `clkbuf_0_clk/A` against 320 ps, since the
    clock port's net runs from the west edge pin to the root buffer at the
    die's centre with a detour to the north edge; commit e20f916 puts a
    buffer next to the pin in the tree stage (trial T19 on R18's placement:
    2.9 fF and 17.3 ps on the port net, +7.0 ps setup and +4.9 ps hold on
    the estimate), not yet routed;
  - port skew: `credit_out[3]` 62.2 ps after the mean of the port registers
    at SS (at most 50), below two ECO clock buffers in series, which only
    the closing round takes out. Commit 76aa923 runs the closing round
    again without its tap moves; trial T20 (its round 4 on R18's round-3
    database, then the Vt step) gave +6.5 ps of setup and +5.4 ps of hold,
    and `signoff run --only timing,clocks` passed slack in both modes; the own
    clock report puts every port register within 18.0 ps of the mean at
    SS, and the sign-off command's clocks group passes (10 of 10 items);
  - record: timed endpoints 70,165 against 56,912 (the shift mode now times
    `scan_en`), exceptions 5 against 6 and wire length 815,730 um against
    790,475, to be renewed with `--record` on the run that signs off.
  Own checks on T18: the model check, abstract check and cell mix pass, the
  clock report fails, the netlist latency and four-state checks fail to
  build on the name clash, and the scan shift simulation did not run in
  the work clone, which had no scan stage report.
  T18 is not a clean run: its stages up to ECO round 3 ran at 9274c84, whose
  scripts for them differ from f686033's only in the overflow flag of
  4dfb289, which acts only on overflow, and round 3 had none. No clean
  `make signoff` of the current commit has run.
- The SRAM clock advance after routing is not corrected any more, and the
  own clock report on T20 fails: SRAM advance 50.8 to 142.8 ps at FF
  against 45 to 90, and mean insertion 499.6 ps at SS and 329.3 ps at FF
  against at most 480 and 300. The tree stage has to place the taps for
  the routed wires before this can close.
- Round 4 of 4dfb289 gave databases of different bytes in R18 and R19 with
  line-for-line equal reports; the flow no longer runs it, and the cause
  was not looked into.
- The flow takes about 7 hours from a clean folder by R18's stage times
  (global route 77 minutes, detailed routing 61 beside another run, four
  ECO rounds about 130 minutes), longer than a session leaves for it after
  the sign-off run.
- Repeated code: flow/size_by_unit.tcl repeats the synthesis steps of
  flow/synth.tcl, and flow/picture.tcl the floorplan queries of
  flow/stations.tcl; a shared file would change the stamps of the stages that
  source it, so it waits for the next change there.
- The committed views come from R9 and differ from what the current flow
  builds (signoff/pending); release 1.0 waits for two clean runs of one
  commit that sign off.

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
| `make signoff` | the whole flow to GDS and the views, then the own checks beside the full `signoff run` (about 7 hours from a clean folder at R18's stage times, an estimate, since no clean run of the current flow has finished) |
| `make own-checks` | clock report, scan shift simulation, latency and four-state check on the final netlist, cell mix and outline, bus plan |
| `make picture` | the layout picture in runs/ from the routed database |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python tests: reference model, floorplan and bus plan checks' bad inputs |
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
