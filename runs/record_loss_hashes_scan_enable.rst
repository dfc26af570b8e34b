Record loss, lookup hashes and scan enable
==========================================

Three faults of the laid-out design changed the RTL and the constraints
together (review table, cases R5.1 to R5.3), so that the block is laid out
once more for all three.

Completion records held back by rejections
------------------------------------------

The status queue gave its grant for completion records only while at most 10
shared entries were in use, but rejection-class records could fill all 16.
With one rejection written and one record taken each cycle, the shared count
stayed at 15 or 16 and the grant never came back. Commit b78676d loses
rejection-class records from 10 shared entries on, counted with the first
record of the cycle, so that they alone never hold the grant back.
Completion records keep the share of 16.

The bench runs of commit 1006dae, on the RTL before (96a1c20) and after the
change:

================================== ================================ ==========================
Bench test                         Before                           After
================================== ================================ ==========================
``steady_rejections`` (lock at 50) record in cycle 124, bound 71    record in cycle 70
``stale_retires`` (error at p)     record at p+194, bound p+14      record at p+14
================================== ================================ ==========================

The "before" column comes from a scratch copy with the bench model's loss
limit set back to 16, so that the model agreed with the old RTL in every
cycle and only the bounds failed. With the new model the old RTL fails on
the first record that the new rule loses (``status_data`` in cycle 325 of
``steady_rejections``).

Lookup of consecutive IDs
-------------------------

The way hashes were linear over GF(2), and a range of consecutive IDs aligned
to a power of two is a linear set, which each way maps onto a few indices
that the four ways share. A maximum matching of requesters 0x0000 to 0x03FF
on stream 0 left 256 pairs for the 48-entry stash. Commit 939ecaa adds to
each index bit the product of two parities of the key.

We judged hash candidates by the pairs that a maximum matching leaves for the
stash. A shared mixing step ahead of the linear hashes (rotations, AND and
XOR) left up to 256 pairs on some ranges, and the sum of two linear hashes,
4-bit tabulation and a 16-bit quadratic layer folded to 8 bits each left more
than 48 on some ranges. The product term per bit with three independent
random masks was the best kind. Its masks came from the fourth of five seeds,
judged on 60 ranges of consecutive IDs and then checked on 300 others and 150
random sets:

==================================================== ============= ============
Sets of 1,024 pairs, pairs left for the stash        Linear hashes Product term
==================================================== ============= ============
requesters 0x0000 to 0x03FF, stream 0                256           13
requesters 0x0100 to 0x01FF, streams 0 to 3          256           8
requesters 0x0000 to 0x003F, streams 0 to 15         256           18
requesters 0x0800 to 0x087F, streams 0x100 to 0x107  128           9
300 ranges of consecutive IDs, worst                 -             37
150 random sets, worst                               -             30
==================================================== ============= ============

The linear column uses the masks before the change. The last two rows are the
check of the seed, on sets drawn apart from the stash sizing run's.

The stash sizing run of the reference model, as committed, takes 300 random
sets and 300 ranges and leaves at most 32 and 35 pairs (means 21.6 and 17.0).
Bench run ``test=consecutive_pairs`` places the first set (13 pairs in the
stash) and every one of its 1,024 requests passes; on the old RTL the first
request was already rejected as a miss. The synthesized netlist grew from
67,833 cells (U2) to 67,928 (run A), with the record loss change included.

The placement model built its graph from untagged tuples, so a key such as
(1, 0) was the same node as way 1, entry 0. Random keys never met this, but
small consecutive IDs did, and the matching failed. Its nodes are now tagged.

Ranges on ranges of stream IDs
------------------------------

The single product term still left some ranges short. Requesters 0x4967 and
0x4968 on streams 0xB5F03 to 0xB6102 need 57 stash entries, so 9 of the
1,024 pairs cannot be placed, and requesters 0xE0E6 to 0xE0E9 on 0x9DF79 to
0x9E078 need 56. Over a range only the low bits of the two IDs and their
carries vary, and on such a set one product of two parities per bit leaves
the four indices less even and less independent than on random keys.
Commit 8de5b2e adds a second product term to each index bit, with all five
mask tables drawn anew by model/hash_masks.py.

We screened 20 seeds of the two-product form on 300 ranges of each split and
300 random sets, and took the six best to 5,000 of each. Seed 900004 needed
at most 41 entries there, against 38 for its random sets. The screening ran
a vectorised copy of the model's hash and matching outside the repository,
which gave the model's figures on the two ranges above. Single-product seeds
screened the same way reached 44 to 50 entries on some split at 10,000
ranges, and their mean over ranges stayed below that of random sets while
their tail was longer.

The committed stash sizing run (``model/stash_sizing.py --sets 2000 --jobs
8``) takes 2,000 random sets and 2,000 ranges of each of the 11 splits, half
of them aligned. On the masks before and after the change:

====================== ============================== ==============================
Sets of 1,024 pairs    Before (939ecaa)               After (8de5b2e)
====================== ============================== ==============================
random                 worst 36, mean 21.3            worst 36, mean 21.3
1 x 1,024              worst 34, mean 15.1            worst 38, mean 19.9
2 x 512                worst 38, mean 18.4            worst 37, mean 20.4
4 x 256                1 set over 48                  worst 36, mean 20.1
8 x 128                worst 42, mean 19.5            worst 33, mean 19.7
16 x 64                worst 44, mean 17.7            worst 34, mean 20.0
32 x 32 to 1,024 x 1   worst 39, means 14.5 to 18.9   worst 37, means 19.5 to 20.7
====================== ============================== ==============================

The "before" column ran the same script on a copy of the model with the
masks of 939ecaa. After the change the two ranges above need 14 and 17 stash
entries, and the four shapes of the section above 20 to 23. The synthesized netlist of run R21 holds 69,126
cells against 68,667 for R18, 459 more for the 64 added parity trees.

Scan enable in the shift mode
-----------------------------

``scan_en`` was held by case analysis in both modes. Commit 8a3ebb8 leaves it
free in the shift mode at its 40% port budget. On run A's clock tree database
with the placement estimate, its hold then failed on the stash flops, whose
clocks come up to 106 ps after the register that the budget counts from::

  stash.entry_stream[624]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  465.71  435.54  -30.17 (VIOLATED)   SS
  stash.entry_stream[360]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  294.89  268.54  -26.35 (VIOLATED)   FF

The net ran through its port buffer and one level of hold buffers. Commit
4e879c1 puts two HB4 delay cells between the pin and the port buffer in the
first ECO round, since the function mode holds ``scan_en`` at 0 and no timing
repair of the flow sees the net. On the same database:

================ ============== ==============
Figure           Before         After
================ ============== ==============
Hold at SS       -30.2 ps       +101.1 ps
Hold at FF       -26.4 ps       +42.6 ps
Setup at SS      +1,848.1 ps    +1,681.5 ps
================ ============== ==============

The other worst hold paths of the shift mode on that database were input
ports at -3.8 ps at FF (``req_in_data[10]`` to ``configuration.word_1[10]``),
which the function mode times in the same way and the later stages repair.

Layout of the changes
---------------------

Runs R16 and R17 built commit 8a3ebb8 from empty folders and were moved to
4e879c1 (the ECO's ``scan_en`` cells) before the ECO. They gave the same
databases through global route (record "Repeatability across clones"). The
synthesized netlist has 67,928 cells and 8,451 um2 of standard cells against
67,855 cells and 8,353 um2 for commit 96a1c20 in a synthesis of the same
session, so the three changes cost 73 cells and 98 um2 (1.2%).

The floorplan stage still derived the outline from the netlist, and the 98
um2 gave one more row: a die of 299.025 x 119.610 um against the frozen
298.35 x 119.34 um. R16 and R17 are therefore not on the frozen outline, and
their figures below judge the changes, not a layout for sign-off. Commit
4476a3a sets the freeze's 426 rows in the floorplan stage, which starts this
netlist at 56.35%, and R18 and R19 build it from empty folders.

R16's stage reports, slack in ps (setup at SS, hold at FF):

=============================== ========= ========= ===========
Stage                           Setup     Hold      DRC markers
=============================== ========= ========= ===========
global route, stage estimate    +30.2     -4.8      -
detailed route, extracted       -19.1     -2.7      0
ECO round 1, extracted          -22.2     +0.6      0
=============================== ========= ========= ===========

Before the ECO, 9 endpoints missed setup and 10 missed hold. Round 1
repaired them on its estimate (+6.0 and +5.4 ps), changed 59 nets and
routed them again, and after that routing the worst setup path read -22.2 ps,
3.1 ps below the routed database. Its detailed routing took 2,617 s of the
round's 3,623 s, because the
router runs its whole iteration schedule over the die however few nets
changed. With five rounds the ECO no longer fits beside the other stages in
one session, and neither run reached the Vt step, the final stage or the
sign-off command. The shift-mode timing of ``scan_en`` on routed wires is
therefore not measured yet.

Layout on the frozen outline (R18 and R19)
------------------------------------------

R18 and R19 are ``make gds views`` of commit 4476a3a in two fresh clones
with empty build folders, started together. The global route stage was
done when the session holding them stopped. The clones then took commit
9274c84, whose stage inputs up to the routed database are those of 4476a3a
(stamps by content, so make kept every earlier stage), and make went on from
detailed routing. Both clones gave the same bytes at every stage:

=================== ================ ================================
Database            SHA-256 (first   Stage figures of R18
                    16 digits)
=================== ================ ================================
``1_synth.v``       3fc122ad6074f14d 67,928 cells
``5_place.odb``     4e52f23481637cb9 floorplan 56.35%
``6_cts.odb``       d807b97e42482cda +2.4 ps setup, +4.9 ps hold FF
``7_groute.odb``    dc04bb5eb18bed76 +8.5 ps, +10.0 ps, no overflow
``8_route.odb``     49cfc7bccffb2da7 no router marker
``9_eco_1.odb``     06a00bd839237996 see below
``9_eco_2.odb``     6ccbfd8449925348 see below
``9_eco_3.odb``     d323675c2a05870f see below
=================== ================ ================================

The global route stage took 77 minutes and detailed routing 61 (beside the
other clone's). The routed and extracted database read -18.8 ps of setup at
SS (TNS -42.6 ps) and +3.7 ps of hold at FF before the ECO. The worst path
is the transition judge (``cmd_target[0]`` to ``drain.verdict[0]``), whose
command word crosses the die through a chain of buffers before seven LVT
gates of the verdict.

ECO rounds of R18 (slack in ps after the round's routing and extraction):

===== ========= ======== ============ ============= ===========================
Round Setup SS  Hold FF  Changed nets Router marks  Time (s), of it det. route
===== ========= ======== ============ ============= ===========================
1     -12.3     +4.9     81           0             2,505, 1,245
2     -5.4      +5.4     19           0             2,264, 1,110
3     -6.5      +5.4     16           0             1,501, 744
4     -47.3     -2.3     291          0             1,651, 804
5     -54.1     +2.6     1,114        0             1,844, 948
===== ========= ======== ============ ============= ===========================

With the wires held off their nets across ``pin_access`` and the incremental
global route (commit cc985bd), each round now routes only its changed nets
and those whose access points moved (2 in round 1, none later), and every
round ends without a router marker. Each round still runs the router's
whole iteration schedule, and its two ``pin_access`` calls take 4 to 9
minutes each, so a round takes 25 to 42 minutes, against 55 before.

Round 4, the closing round, stopped twice on the same input in both clones:

- In setup repair, rebuffering of the transition judge path failed::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place14593/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14598/Y'
      and net 'net14597' at grid (224295, 69825): found route to 1 pins, expected 2

  Rebuffering walks a net's global route, which an ECO session takes from
  the guides of earlier stages, and this guide reached one of its two
  pins. Commit 553107b repairs setup in the closing round by sizing, Vt
  and pin swaps alone (61 cells resized and 4 pins swapped on the
  estimate, +5.5 ps).
- Its incremental global route then ended in ``GRT-0116`` (global routing
  finished with congestion). Commit 4dfb289 lets that route keep its
  overflow and leaves it to the detailed router, whose marker count the
  round reports. Rounds 1 to 3 had no overflow, so neither change alters
  them.

Rounds 4 and 5 of 4dfb289 were then run by hand with the Makefile's command
in each clone, after ``make`` had renewed the ECO stage's stamp. Their
routing had no marker, but setup fell to -47.3 and -54.1 ps. The closing
round moved 10 SRAM clock taps onto trunk buffers (advances of 89.6 to
149.0 ps at FF against the aim of 65 ps) and the final round 12 more. The
added loads moved the register clocks as well. On the transition judge
path the launch clock of ``cmd_target[0]`` came 17.5 ps later and the
capture clock of ``drain.verdict[0]`` 19.8 ps earlier after round 4::

  round 3   cmd_target[0]$_DFF_P_/CLK     540.6   drain.verdict[0]$_SDFF_PP0_/CLK  1430.7   slack  -6.5
  round 4   cmd_target[0]$_DFF_P_/CLK     558.1   drain.verdict[0]$_SDFF_PP0_/CLK  1410.9   slack -47.3

The final round then repaired setup by sizing and Vt alone and added 377
hold buffers, and its routing lost the rest. Round 4's databases of the two
clones differ in their bytes although their reports agree line for line;
rounds 1 to 3 are identical. This was not looked into further, since the
flow no longer runs round 4.

Trial T18 ran the Vt step and the final stage on R18's round-3 database:

=================== ========== ==========
Figure (ps)         Round 3    Vt step
=================== ========== ==========
Setup at SS         -6.5       +5.5
Hold at FF          +5.4       +5.4
=================== ========== ==========

Three gates of the verdict logic took their SLVT twins, and 19 clock
buffers their RVT or SLVT twins for the clock windows, of which 17 sinks
stay outside. Commit f686033 therefore ends the ECO after round 3 and runs
the Vt step on its database. The SRAM advance is then left where the tree
and routing put it, which the clock report counts as a miss (see below).
On R18 itself the Vt step of 4dfb289 after round 5 reached -23.8 ps of
setup and +1.5 ps of hold, so that path was left.

Sign-off timing of T18
----------------------

``signoff run --only timing`` on T18's final database (E28) passed the
slack group in both modes, with ``scan_en`` free in the shift mode, and the
corners, and failed two groups::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 2 of 83933 loaded nets have no or partial parasitics (unrouted or open?):
        scan_en_hold_1, scan_en_hold_2
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst clkbuf_0_clk/A 0.3615 ns (at most 0.32)
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed

Both nets are routed in the database, and their extracted SPEF entries are
whole. The ECO of commit 4e879c1 gave each the name of its delay cell, and
a Verilog netlist keeps nets and instances in one name space. The full
sign-off run of T18 shows it, where Yosys stops on the final netlist::

  final.v:337386: ERROR: Cannot add cell `\scan_en_hold_1' because a signal with
  the same name was already created at final.v:82649.7-82649.21!

Commit e006f9d names them ``scan_en_delayed_1`` and ``scan_en_delayed_2``; it acts from
ECO round 1, so it needs the ECO again and was not run.

The clock port's net reaches two buffers, ``delaybuf_44_clk`` near the west
pin and the root buffer ``clkbuf_0_clk`` at x = 154 um, and its route to
the root detours to the north edge, 47.7 fF in
all on the port's driver. The Vt step reports the pin as one it cannot
mend, since the driver is the port's. A buffer next to the pin, ahead of
both branches, would drive that wire. Commit e20f916 inserts one in the
tree stage, right after the tree builder, so that the SRAM taps and the
port branches are chosen with it in place. Trial T19 ran the tree stage of
e20f916 on R18's placement:

============================== ============ ============
Tree stage, placement estimate R18          T19
============================== ============ ============
Port net                       32.0 fF,     2.9 fF,
                               109.1 ps     17.3 ps
Net of the port buffer         -            31.8 fF,
                                            21.8 ps
Setup at SS                    +2.4 ps      +7.0 ps
Hold at FF                     +4.9 ps      +4.9 ps
============================== ============ ============

The routed slew of the buffer's net is not known until a layout of e20f916
is routed.

Full sign-off run of T18
------------------------

The full ``signoff run`` on T18 (E29, 8 jobs beside the own checks) ended::

  SIGNOFF FAIL tdi_lock (not signed off): 16 passed; failed: gatesim, size, equiv,
  rtl, structure, crossings, power, ir, parasitics, clocks, electrical, record;
  open: rebuilt; not applicable: lock, frozen, antenna, levels, faults
  figures: ... wire_length_um=8.1573e+05 setup_slack_ns=0.005526 hold_slack_ns=0.005436
  timed_endpoints=70165 exceptions=5 ...

The groups that passed are design, placement, bench, coverage, mutants,
grid, LVS, DRC, routing, macros, slack, corners, exceptions, constrained,
SDC and goals. The lock group had no lock to compare against in the work
clone. The failures have four causes:

=============================== ==================================================
Groups                          Cause
=============================== ==================================================
gatesim, size, equiv, rtl,      Yosys stops on the final netlist at the cell
structure, crossings, power, ir ``scan_en_hold_1``, whose name a net also
                                carries; parasitics fail for the same nets
electrical                      the clock port net's slew (361.5 ps at SS)
clocks                          ``credit_out[3]`` 62.2 ps after the mean of 1,431
                                port registers at SS (at most 50), 5 over
record                          timed endpoints 70,165 against 56,912 (the shift
                                mode times ``scan_en`` now), exceptions 5 against
                                6, wire length 815,730 um against 790,475, power
                                and synthesized cells not measured
=============================== ==================================================

``credit_out[3]`` hangs below two ECO clock buffers that the rounds put
in series for its slow clock pin. Removing such stacked buffers is the
closing round's job, which f686033 left out with the tap moves. The record
figures move with the changes of this record, and are renewed with
``--record`` on the run that signs off.

Own checks on T18: the model check (0 of 5,709 arcs differ at SS and FF),
the abstract check and the cell mix (0.76% SLVT) pass. The clock report
fails at SS (``credit_out[3]``, 62.2 ps) and at FF (38.5 ps, SRAM advance
50.8 to 142.8 ps, mean insertion 329.2 ps above 300). The netlist latency
and four-state checks fail to build for the same name clash (Verilator:
"Instance has the same name as variable"), and the scan shift simulation
did not run, because the work clone had no scan stage report.

Closing round without tap moves (T20)
-------------------------------------

Commit 76aa923 runs the closing round again, but without its SRAM tap moves,
so that stacked ECO clock buffers such as those above ``credit_out[3]`` are
taken out. Trial T20 ran round 4 of that commit on R18's round-3 database,
then the Vt step and the final stage:

=================== ============ ============ ============
Figure (ps)         Round 3      Round 4      Vt step
=================== ============ ============ ============
Setup at SS         -6.5         -15.4        +6.5
Hold at FF          +5.4         +5.4         +5.4
=================== ============ ============ ============

Round 4 found 12 late port registers, took one stacked clock buffer out and
sized up two, changed 29 nets and routed them without a marker. Its setup
repair read -6.5 ps on the estimate and +9.3 ps after 7 resizes and 2 pin
swaps, and the routing lost 24.7 ps of that on the transition judge. The
Vt step then gave three cells their SLVT twins (two gates of the verdict
logic and the BUFx24 that drives the command word's fanout).
``signoff run --only timing,clocks`` on T20 passed slack (42 of 42 items)
and corners; parasitics and electrical failed as in E28, since T20 keeps
R18's first three rounds and tree. The own clock report on T20 puts every
port register within 18.0 ps of the register mean at SS and 17.7 ps at FF
(``credit_out[3]`` was 62.2 ps on T18), and fails on the SRAM advance
(50.8 to 142.8 ps at FF, as on T18) and the mean insertion delay (499.6 ps
at SS against 480, 329.3 ps at FF against 300). The sign-off command's
clocks group passes on T20 (10 of 10 items, port skew among them), and so do
the constrained and SDC groups; the run ends SIGNOFF PARTIAL with
parasitics and electrical open.

Layout of the current flow (R20 and R21)
----------------------------------------

R20 is ``make signoff`` of commit 72c28ac, the RTL of 939ecaa with the clock
port buffer, the renamed ``scan_en`` delay nets and the four-round ECO. Its
stages up to placement were taken from R18, whose inputs hash the same
(stamps by content), so it started at the tree stage. R21 is ``make
signoff`` of commit 8de5b2e, the two-product hashes, from an empty build
folder. The local CI run of commit 52f98df placed the same database as R21
(5_place.odb 21380f2edc970c1c, synthesized netlist 1249cf393375abb4).

======================== ===================== =====================
Stage figure             R20 (RTL 939ecaa)     R21 (RTL 8de5b2e)
======================== ===================== =====================
Synthesized cells        68,667 (R18)          69,126
Placement setup / hold   +22.8 / -2.2 ps (R18) +23.5 / -2.2 ps
Tree setup / hold        +7.0 / +4.9 ps        -75.7 / +4.0 ps
Global route             -0.6 / -17.4 ps       -44.0 / +1.9 ps
Detailed route           0 markers, 39 min     0 markers, 40 min
Routed and extracted     +6.7 / -5.2 ps        -11.0 / -38.6 ps
ECO round 1              +1.8 / +5.1 ps        -7.9 / +1.2 ps
ECO round 2              -21.4 / +2.1 ps       -3.8 / -2.4 ps
ECO round 3              stopped               +5.8 / -0.2 ps
ECO round 4              -                     +5.8 / +2.0 ps
Vt step                  -                     +6.6 / +4.7 ps
======================== ===================== =====================

R21's tree stage ends 75.7 ps short on ``configuration.control_8[0]`` to the
enable of ``egress.gate``. Its hold pass, which leaves ``scan_en`` free,
inserted 185 delay cells against 3 on R20 and ended at -46.3 ps on scan
enables, and one of them (``hold20323``, 117 ps) sits on that register's
output. The global route stage repairs on its own estimate and started from
-185.3 ps on R20, so the stage was not stopped. It ended at -44.0 ps, with 6
endpoints short, on the path from ``status_ready`` to the status queue's
shared count, whose last gate (an AOI21x1 into 16.3 fF) gives 175 ps of
slew; on R20 the same path had +7.1 ps. The make run went on into detailed
routing, since the ECO rounds repair such paths on extracted wires (R18
went from -18.8 ps routed to -6.5 ps in three rounds). Routed and extracted,
R21 read -11.0 ps of setup and -38.6 ps of hold at FF, and its first three
ECO rounds brought them to -7.9 and +1.2 ps, -3.8 and -2.4 ps, and +5.8 and
-0.2 ps. The closing round took 15 late port registers back and the Vt
step gave 12 drivers of slow loads their SLVT twins, which left +6.6 ps of
setup at SS and +4.7 ps of hold at FF with no slew or capacitance
violation.

R21's final stage, GDS and views followed, and its sign-off step was
started again in its folder with the commits after 8de5b2e fast-forwarded
(testbench, tests and documents; the synthesis stamp renewed for the bench's
new case in design.json, which the synthesized netlist does not read, as the
CI run of 52f98df showed), the views handed off and the tdi_lock rows of
signoff/pending taken out. E30 is that ``signoff run --record`` (8 jobs,
1,581 s)::

  FAIL  slack        40 of 42 items passed, 475 s
        fail hold/shift/TT: -0.009149 ns (at least 0), scan_en to stash.entry_stream[361]$_DFF_P_/SE; 7 of 40962 endpoints miss
        fail hold/shift/FF: -0.032066 ns (at least 0), scan_en to stash.entry_stream[361]$_DFF_P_/SE; 19 of 40962 endpoints miss
  FAIL  clocks       5 of 10 items passed, 1579 s
        fail port_skew/func/SS/clk: 0.08177 ns (at most 0.05), stash.entry_stream[161]$_DFF_P_/CLK at 0.5637, mean 0.4819; 6 of 1431 port registers over
        fail slew/func/TT: 69.886 ps (at most 60), range.gen_slot[0].range_slot.read_select_4$_DFF_P_/CLK; 16 of 13035 pins over
  SIGNOFF FAIL tdi_lock (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, levels, faults, record

Every other group passed, among them gatesim, equivalence, RTL match,
structure, crossings, parasitics and electrical (which failed on T18 for the
net names and the clock port's slew), DRC, LVS, routing, power (125.0 mW at
TT, an estimate) and IR drop. The own checks beside it passed except the
clock report: scan shift simulation (8 chains of 1,629 to 1,630 flops, no
bit lost), netlist latency (9 cycles), four-state check, cell mix (548 SLVT
of 84,283 cells), bus plan (46 of 46), abstract check and model check (0 of
5,709 arcs off at SS and FF). The clock report on the final database:

======================== ============ ============ ============
Figure                   FF           SS           Target
======================== ============ ============ ============
Mean insertion           326.1 ps     481.9 ps     300, 480
SRAM advance             64.1 to      113.1 to     45 to 90 at
                         141.2 ps     187.2 ps     FF
Worst port register      +58.8 ps     +50.8 ps     within 30
======================== ============ ============ ============

The three sign-off misses are for the ECO on R21's routed database. The
shift-mode hold comes from ``scan_en``, which no repair of the flow times
in that mode; R21's tree stage had already ended its hold pass at -46.3 ps
on the same scan enables, and the two delay cells of ECO round 1 were sized
on R16. The port registers late at SS hang below leaf buffers that the
closing round found (15) but did not move. The renewed runs/signoff.csv of
E30 was not committed, since E30 did not pass.

R20's second round gave 44 slow clock sinks 4 buffers and 3 early port
registers one, and its routing then read -21.4 ps of setup (TNS -240.7 ps),
against +1.8 ps before. R18's rounds swung the same way (-12.3, -5.4, -6.5,
-15.4 ps) before the Vt step closed them. R20 was stopped in round 3, so
that R21 had the machine to itself.

R20's routed and extracted database gives the clock report on
``8_route.spef``:

======================== ================ ================ ===========
Figure                   R18 routed       R20 routed       Target
======================== ================ ================ ===========
Mean insertion at FF     329.3 ps         335.2 ps         at most 300
Mean insertion at SS     499.5 ps         494.2 ps         at most 480
SRAM advance at FF       50.8 to 149.0 ps 56.4 to 163.9 ps 45 to 90
Worst port register, FF  -34.4 ps         -60.9 ps         within 30
======================== ================ ================ ===========

The port buffer took the slew off the root buffer's input but not the
delay. On the placement estimate the tree stage put the register mean at
252.1 ps at FF, 83 ps below the routed figure. The expanded clock paths of
R18 show where: the port net read 55.8 ps to ``clkbuf_0_clk`` at the die
centre on the estimate and 104 to 118 ps routed, 48.7 fF against 32.9, while
its other load, the first of the delay chain that leads to the register
tree's second root near the pin, moved by 4 ps. SRAM taps and registers
below the two roots therefore move apart after routing, by up to 95 ps,
and the clock report's targets are missed while the tree is balanced on this
estimate. The ECO rounds correct port registers but no longer the taps.

Trial T21 added to R21's tree stage three BUFx16f repeaters, at most 40 um
apart, on the wire from the port buffer to ``clkbuf_0_clk``. We judged it by
the clock report on global-route parasitics (a global route of the tree
database with the flow's layer settings, then ``estimate_parasitics
-global_routing``), against R21's tree database read the same way:

======================== ================ ================ ===========
Figure (global route)    R21 tree         T21 tree         Target
======================== ================ ================ ===========
Mean insertion at FF     354.8 ps         281.3 ps         at most 300
Mean insertion at SS     463.8 ps         499.6 ps         at most 480
Register skew at FF      177.5 ps         132.2 ps         -
SRAM advance at FF       46.3 to 180.1 ps 44.2 to 136.7 ps 45 to 90
Worst port register, FF  -69.1 ps         -30.9 ps         within 30
======================== ================ ================ ===========

The repeaters took 73 ps off the register mean at FF and halved the worst
port register, but the tree became buffer-bound, so its SS figure rose
above the target, and the SRAM advance still spreads over 92 ps. T21's tree
stage itself ended at +19.4 ps of setup and +5.4 ps of hold. It was not
adopted, and the layout went on with R21's tree.

To see which estimate a tree stage could aim on, we read R20's tree
database on global-route parasitics as above and set it beside the placement
estimate and R20's routed and extracted database (FF):

=============================== =========== ============ ========
Figure                          Placement   Global route Routed
=============================== =========== ============ ========
Register mean                   252.1 ps    345.9 ps     335.2 ps
SRAM arrival, off the routed    -3.6 to     -14.5 to     -
figure                          -108.7 ps   +23.9 ps
=============================== =========== ============ ========

The global-route estimate gives every SRAM's routed clock arrival within
24 ps and the register mean within 11 ps, where the placement estimate is
off by up to 109 ps. Taps and port register branches aimed on a global
route inside the tree stage would therefore land near their targets after
routing. That change, with or without T21's repeaters, needs a new layout
from the tree stage and has not been made.

Trial T22 tried it on T21's script: after the two passes on the placement
estimate, the tree stage routed the design globally, chose the taps a third
time on global-route parasitics, and moved the port register branches with
the changed nets routed incrementally. The stage's own global route put the
register mean at 313.6 ps at FF against 245.4 on the placement estimate, and
its taps at 39 to 106 ps of advance. The stage's repairs then ran on the
placement estimate as before and ended at -67.8 ps of setup. Read on a fresh
global route, T22's tree database was worse than T21's on every clock figure
(register mean 329.7 ps at FF and 496.4 ps at SS, SRAM advance 17.5 to
109.1 ps, 640 port registers outside 30 ps), so the stage's moves and
repairs must work on one estimate throughout. T22 was not adopted.

Earlier floorplan and placement figures
---------------------------------------

- Run P3 sized the outline from the first synthesized netlist (RTL 80d4052),
  whose cells took 9,643 um2 after the scan swap. With the 22 macros at 56%
  that gave a core of 294.03 x 115.02 um (426 rows) and a die of
  298.35 x 119.34 um, the outline that RTL freeze then fixed.
- P3's grid report left 85.8% of M6 free over the macro bands (579 of 675
  tracks per band), with each M5 to M8 stack limited to 8 cuts.
- Placement P12b put the registers that ``status_ready`` reaches (the head of
  the status queue, its read pointer and its counts) between 54 and 113 um
  from the west edge.
