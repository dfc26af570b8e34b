Closure history
===============

The block was signed off at commit 075d533. Run R9, one ``make signoff``
from an empty build folder, gave SIGNOFF PASS from the sign-off command (E27,
28 groups passed, none failed), and every own check passed, so make exited
with 0 (record "Clock windows in the Vt step"). signoff/pending was empty.
R9 built the RTL of commit d128f02 and took 293 minutes without a stop.

The lists below hold what was closed, what was left open and what is known
to be weak up to R9, with the figures of the runs behind each item.

Targets of R9
-------------

The README's table of the signed-off build at commit 075d533 (runs R9 and
E27), kept here when the README moved to run R22:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Throughput
     - 512 Gb/s
     - 512 Gb/s
     - E27
     - 075d533
   * - Latency, request in to request out
     - exactly 9 cycles
     - 9 on the RTL and on the final netlist
     - E27, R9
     - 075d533
   * - Bench coverage
     - 90% lines and branches
     - 100% lines, 98.6% branches
     - E27
     - 075d533
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20 in control
     - E27
     - 075d533
   * - Setup at SS, extracted
     - met
     - +7.7 ps
     - E27
     - 075d533
   * - Hold at SS, TT and FF, extracted
     - met
     - +4.7 ps
     - E27
     - 075d533
   * - Port registers (sign-off)
     - within 50 ps of the clock mean
     - 14.3 ps at worst over the corners (``drain.retire[6]`` at SS), 0 of 1,427 over
     - E27
     - 075d533
   * - Clock pin slew (sign-off)
     - at most 60 ps at TT
     - 50.6 ps
     - E27
     - 075d533
   * - Clock tree (own targets)
     - SRAM advance 45 to 90 ps at FF, port registers within 30 ps
     - SRAM advance 55.4 to 87.4 ps at FF (estimate), port registers -14.3 ps at SS and -14.2 ps at FF
     - R9
     - 075d533
   * - Slew and capacitance
     - Liberty and SDC limits
     - pass
     - E27
     - 075d533
   * - Cells
     - 92,000 ceiling, about 68,000 planned (specification, size by unit)
     - 67,839 synthesized, 82,611 placed
     - E27
     - 075d533
   * - SLVT share
     - at most 35%
     - 0.32% of cells (266 of 82,611), 2 RVT clock buffers
     - R9
     - 075d533
   * - Outline
     - 2.5:1 at 56% start
     - 298.35 x 119.34 um, 56.05% with scan flops, 61.99% routed
     - R9, E27
     - 075d533
   * - Global route overflow
     - none
     - 0
     - R9
     - 075d533
   * - Routing check
     - no marker
     - pass
     - E27
     - 075d533
   * - Antennas
     - none
     - kit has no rules (N/A)
     - E27
     - 075d533
   * - LVS
     - no error beyond a stock block's
     - pass
     - E27
     - 075d533
   * - DRC deck
     - no class of error beyond a stock block's
     - pass on 72 of 360 windows drawn by the command
     - E27
     - 075d533
   * - Equivalence, RTL match, structure, crossings
     - pass
     - pass
     - E27
     - 075d533
   * - Placement, macros, grid
     - pass
     - pass
     - E27
     - 075d533
   * - Power
     - from the workload
     - 123.9 mW at TT (estimate)
     - E27
     - 075d533
   * - Static IR drop
     - at most 3% per rail
     - 1.60% on VDD, 1.35% on VSS (estimate)
     - E27
     - 075d533
   * - Bench on the synthesized and final netlists
     - pass
     - 24 of 24
     - E27
     - 075d533
   * - SDC, constrained, exceptions
     - pass
     - pass
     - E27
     - 075d533
   * - Record (E13's figures, E24's wire length)
     - within the recorded margins
     - pass, wire length 792,970 um against 790,475
     - E27
     - 075d533
   * - Scan
     - 8 chains, no bit lost
     - 8 chains of 1,629 to 1,630 flops, no bit lost
     - R9
     - 075d533
   * - Four-state reset
     - no control output unknown
     - none unknown on the final netlist
     - R9
     - 075d533
   * - Bus plan
     - placed design follows it
     - 46 of 46 rules
     - R9
     - 075d533

RTL freeze
----------

The RTL is frozen at commit d128f02. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from that netlist's
cell area with scan flops (9,657.0 um2) plus the 22 macros (9,299.7 um2) at
56% and 2.5:1:

============== ===================================
Outline        Value
============== ===================================
Die width      298.35 um
Die height     119.34 um
die_area_um2   35,605.1
Core           294.03 x 115.02 um at (2.16, 2.16)
============== ===================================

The sign-off configuration holds the die to this width and height. The bus
plan is the tdi_lock bus plan, and ``make bus-plan`` holds the placed design
to it.

runs/signoff.csv holds the main figures of E13's ``--record`` run, which later
runs are held to, with the wire length renewed from E24's routing check
(790,475 um), since the bus plan stations moved it.

Closed
------

- The specification, interface note, design review (four tables), Python
  reference model, Murphi models, full-size RTL and its testbench.
- The status record registers (RTL freeze commit), which took the worst
  global-route slack from -70.7 to -31.9 ps (record "Status record
  registers").
- The flow from synthesis to GDS, run by ``make`` stage by stage: scan swap
  and stitch, clock tree with the SRAM taps and the port-register branches,
  global route with repair and a full reroute, detailed route, fill, a
  post-route ECO in five rounds on extracted parasitics with a Vt step after
  the last routing, extraction and a GDS stream that keeps every routed
  shape.
- A clock tree and global route that repeated exactly in runs G5 and R3
  (commit 5fad721). Across fresh clones they do not (see Open at R9).
- The ECO stage's wires on the nets it changes, which it now estimates from
  their Steiner trees (commits 7a21669 and ec14599). The hold repair on the
  ``status_ready`` input no longer costs its setup paths (E15: -186.4 ps in
  E14's second round, +5.4 ps with the estimate).
- Signed off at commit 075d533: R9, one uninterrupted ``make signoff`` from an
  empty build folder (293 minutes), gives SIGNOFF PASS (E27) in both modes
  and at every corner, and every own check passes.
- The own clock report (commit 075d533, record "Clock windows in the Vt
  step"). After the last routing the Vt step gives an SRAM tap outside its
  aim its SLVT or RVT twin, and a port register's leaf and parent likewise.
  Trial T10 on E26's databases and R9 pass at SS and FF (R9: SRAM advance
  55.4 to 87.4 ps, port registers within 14.3 ps).
- SIGNOFF PASS from the command on E26 (flow of commit 10800d2), the first
  with the bus plan stations placed.
- SIGNOFF PASS on E23, as on E13, E17 and E18 before it, with the placement
  stage before the bus plan stations (record "Slew after the last
  routing"). On E24, with the stations, timing in both modes, routing check,
  DRC deck, LVS, IR drop, power, bench on the netlists, equivalence, coverage
  and mutants pass.
- One uninterrupted ``make signoff`` of a single commit from an empty folder
  (E23, commit 9fbcf7c, 228 minutes). E18 (commit bb8aff3) did the same
  before the SRAM tap and slew steps.
- The slew left by the last ECO routing. A step after it gives the drivers of
  loads over 304 ps their SLVT twin on the routed wires (commit a0e0b90).
- The last picoseconds of setup and hold after the last ECO routing (commits
  df46a24 and 10800d2, record "Vt step after the last routing"). The Vt step
  swaps the slowest LVT cell of each short setup path, and the clock leaf or
  its parent of each short hold register, for its SLVT twin on the routed
  wires. With the final round's hold margin at 10 ps, E26 passes the
  command's slack group (+5.0 and +5.1 ps).
- The stream table's SRAM tap and ``drain.retire[1]`` in the own clock report
  (same record). The taps farthest off their aim choose first, and the final
  round gives a port register more than 25 ps early at FF a further clock
  buffer (E26: 47.8 to 91.3 ps of advance, -24.8 ps at FF).
- runs/signoff.csv from E13's ``--record`` run, with the wire length renewed
  from E24's routing check.
- Slew and port skew at sign-off (commits b177a1a and 98e5d34, record
  "Bounded clock moves in the ECO"). The ECO moves a clock leaf or an SRAM
  tap only to a source near its aim, aims the taps again in the final round,
  and buffers nets with several slow loads at their centre. Trial T6 and run
  E25 pass both groups.
- The hand-off views (``make views``): GDS, LEF abstract, one Liberty model
  per corner, each written in a run of its own, netlist, SPEF and the two
  SDCs.
- The own checks, each seen to fail on a bad input: clock report, scan shift
  simulation, latency and four-state check on a netlist, cell mix and
  outline, bus plan and floorplan checks.
- CI: ``.ci/run`` with an empty HOME passed in 1,121 s on a clone of commit
  aec11eb, within the 20-minute aim, with a short sign-off run beside it for
  its first 12 minutes.
- The bus plan in the placement stage (commit cb4ea4a, record "Status queue
  west of the slot gap"). The plan now gives the status queue the core west
  of the slot gap, reviewed as the fourth table of the design review, and the
  stage fixes every station register in its region for a second global
  placement. P12b meets all 46 rules, its global route has no overflow, and
  E24 routes it to GDS with setup and hold met. The three attempts before it
  (P5a to P5c, P6 to P7b, P9a to P9d) are in their records.

Open at R9
----------

- Repeatability across clones. The placement databases of R7, R8 and R9
  differ only in the orientation of one to three status queue flops
  (``status_queue.entry[374]``, ``[1627]``, ``[1757]``), which the placement
  stage's ``optimize_mirroring`` flipped differently from run to run. The
  tree databases then differ, and the global route stage reads -182.0,
  -161.0 and -117.2 ps of setup before its repair, while every stage report
  up to the tree is the same, and the ECO rounds then take paths of their own
  (R9 needed the Vt step for 5.5 ps of setup and 0.3 ps of hold). Why the
  mirroring differs was not traced at R9. Commit 3e94c3f replaces
  ``optimize_mirroring`` by the placement stage's own mirroring pass in name
  order, which no full run has used yet.
- The cell count, about 1.5 times the plan's estimate, with ``RANGE_SLOTS``
  kept at 16.

Known weaknesses
----------------

- With the bus plan stations, the ECO starts from worse timing than before
  (R6: -98.8 ps before round 1, against -21.8 ps for R5). The transition
  judge (``cmd_interface`` to ``control_3[13]``, with rank 3 west of the
  table pin channel and the drain tracker in the east zone) stayed the worst
  path up to round 3 of E24 (-7.5 ps). E24 closed setup in round 4, with 7.4
  ps left after round 5 by the stage's extraction. In E25 it is the worst
  path after round 5 (-12.1 ps), and round 3 lost 8.7 ps on a reset replica
  path whose cause was not traced.
- The placement stage holds the status queue west of the slot pairs (to
  115.34 um), a part of its bus plan region, because P12a's global route did
  not finish with the queue reaching the west slot pair. The check holds the
  queue only to its region.
- The ECO stage's repair estimates the nets it changes from their Steiner
  trees, not their routes, which is why it still runs in rounds and why the
  final round repairs setup by Vt and size alone. Its slack after routing has
  differed from the repair's estimate by up to 13 ps in the final round
  (E10).
- The ECO stage's "after" slack keeps the clock mean from before its repair,
  so it can differ from a fresh reading (E4 round 2: -82.2 against -106.2
  ps).
- The ECO rounds magnify small differences in the routed database (E14
  against R2), so the stage's result depends on details that no report
  before it shows. In E17's first round one placement buffer's net reached a
  456 ps ramp after routing, and which change of the round lengthened it was
  not traced.
- The SRAM tap step aims each moved tap on the arrivals read before any move,
  so a tap left on a buffer that another tap leaves comes earlier than
  measured (E19: range slot 3 at 85.8 ps). A second pass on estimated wires
  stopped repair with EST-0104 (E20) and is not in the flow. A source takes
  one moved tap a round, so a tap handled late can find none (E25: the
  stream table at 153.1 ps, before the taps farthest off their aim chose
  first). Moved taps still drift by up to 28 ps once routed (T8: range slot
  0), and the tap's own delay is still taken as measured.
- The Vt step swaps logic cells only for their SLVT twin, and clock buffers
  for their SLVT or RVT twin. A slow load whose driver is already SLVT or a
  port, a setup path with no LVT cell left, a hold path into a register whose
  leaf and parent are already SLVT, and a clock sink whose buffers have no
  twin left in the needed direction are reported as left and not repaired.
  The step times the functional mode only.
- In one OpenROAD session with several corners, only the first corner
  defined gets the delays of a session of its own. With SS first, the FF
  clock arrivals come about 3% early (record "Clock windows in the Vt
  step"). The ECO rounds and the Vt step define SS first, so their hold
  figures at FF are slightly off, and the Vt step's advance aim (45 to 80 ps)
  is set on its own figures, about 50 to 85 ps in the clock report, which
  loads one corner at a time.
- Hold on the input paths into the registers that the port budgets count
  from cannot be repaired by their clock, since the budget moves with it. It
  rests on the final round's 10 ps margin (T7b: +0.8 ps without it).
- ``repair_timing`` switches the parasitics source to detailed routing once
  the design is routed, so a round in which design repair changes nothing
  can still stop on a net without parasitics (EST-0104). It has not happened
  in a run.
- The cause of E3's stop in the incremental route (DRT-1231) is not shown. It
  did not recur once the ECO stage set the routing layers before the
  incremental global route and ran pin access itself, and the access point
  comparison that the stage keeps as a guard has found no moved pin.
- The hand-off SDCs source the sign-off command's clock arrival script by its
  installed path, so they cannot be read where it is absent.
- The Liberty models have one clock-to-output value per corner, from the late
  path, so hold at the top is optimistic by an estimated 30 ps at FF.
- The clock tree stage still frees ``scan_en`` for its own hold repair, which
  stalls on the scan enables (the global route stage does not).
- The assertions in the drain tracker fire when an RTL simulation starts from
  random register contents. Sign-off's RTL runs start from zeros.
- The netlist latency check copies the bench's inputs to the netlist every 50
  ps, because Verilator 5.046 did not always re-evaluate logic behind an
  input written through the bench's interface.
- The bench drives its inputs a tenth of a period after the falling edge. The
  Python reference model does not model the late reset release. The bench
  can drop a waiting directed expectation at a reset without a message.
