Runs
====

Each row is a run that reached the stage named. Slack figures are in ps at SS
for setup and at FF for hold. A dash means not measured by that run.

===== ========= ========= =========== ========== ========= ========== ======== ===== =================
Run   RTL       Scripts   Stage       Setup WNS  Setup TNS Hold WNS   Overflow DRC   Std-cell area um2
===== ========= ========= =========== ========== ========= ========== ======== ===== =================
S1    4e7e2e9   740e33a   synthesis   +24.3      0         -17.7      -        -     8,327
S2    4e7e2e9   740e33a   synthesis   -          -         -          -        -     8,191
S3    80d4052   740e33a   synthesis   +91.1      0         -17.7      -        -     8,820
P1    4e7e2e9   earlier   placement   +1.1       0         -2.2       -        -     -
P2    80d4052   740e33a   placement   +3.1       0         -2.3       -        -     8,698
G2    80d4052   4d2f9c7   global rt.  -70.7      -25,395   -2.0       0        -     8,698
P3    80d4052   4d2f9c7   placement   +21.9      0         -2.3       -        -     8,698
S4    d128f02   b6ff186   synthesis   -          -         -          -        -     8,707
P4    d128f02   b6ff186   placement   +22.9      0         -2.2       -        -     8,707
G3    d128f02   de9f214   global rt.  -31.9      -51       -1.9       0        -     8,707
T1-T5 80d4052   b6ff186   clock tree  -          -         -          -        -     8,698
C1    d128f02   600bd50   clock tree  +12.4      0         -34.2      -        -     8,707
G4    d128f02   d1156f1   global rt.  -133.5     -134      -19.9      0        -     8,707
R1a   d128f02   8993556   det. route  -          -         -          -        8     8,707
R1    d128f02   774e455   GDS         -145.9     -149      -31.4      0        8     8,707
E1    d128f02   32bf353   ECO round 1 -111.4     -4,153    -2.8       -        8     8,707
E2    d128f02   32bf353   GDS         +5.3       0         +0.4       -        8     8,707
P6    d128f02   c36fb68   global rt.  +21.9      0         -3.4       stopped  -     8,707
P7    d128f02   5d32030   global rt.  -44.7      -         met        stopped  -     8,707
P7b   d128f02   5d32030   global rt.  -118.8     -         met        stopped  -     8,707
P8    d128f02   1f61db0   placement   +27.2      0         -2.2       -        -     8,707
G5    d128f02   1f61db0   global rt.  -6.7       -7        -11.0      0        -     8,707
R2    d128f02   1f61db0   det. route  -19.5      -948      -9.1       -        0     8,707
E3    d128f02   1f61db0   ECO round 1 failed     -         -          -        -     8,707
E4    d128f02   3c1c9b2   GDS         +1.9       0         +4.4       -        0     8,707
E5    d128f02   63dcab1   GDS         +8.7       0         +4.5       -        0     8,707
E6    d128f02   work tree GDS         +3.9       0         +5.0       -        0     8,707
E7    d128f02   7645180   ECO round 4 -0.6       -0.6      +4.5       -        0     8,707
E8    d128f02   7645180   ECO round 5 +2.3       0         +4.2       -        0     8,707
E9    d128f02   521330d   ECO round 5 +3.8       0         +4.3       -        0     8,707
E10   d128f02   bcb2a2a   ECO round 5 -0.3       -0.3      +2.8       -        0     8,707
E11   d128f02   34c9c75   ECO round 5 stopped    -         -          -        -     8,707
E12   d128f02   d9c0d67   ECO round 5 failed     -         -          -        -     8,707
E13   d128f02   7166faa   GDS         +2.0       0         +4.3       -        0     8,707
E14   d128f02   7166faa   GDS         -18.5      -19       +2.6       -        0     8,707
R3    d128f02   8cd80b8   det. route  -21.8      -76       -7.9       0        0     8,707
E15   d128f02   7a21669   ECO round 2 +5.4       0         -8.6       -        0     8,707
E16   d128f02   work tree ECO round 4 +7.9       0         +3.1       -        0     8,707
E17   d128f02   ec14599   GDS         +8.7       0         +5.6       -        0     8,707
R4    d128f02   bb8aff3   det. route  -21.8      -76       -7.9       0        0     8,707
E18   d128f02   bb8aff3   GDS         +8.7       0         +5.6       -        0     8,707
E19   d128f02   work tree ECO round 4 -65.0      -238      +1.7       -        0     8,707
E20   d128f02   7ff94ec   ECO round 4 failed     -         -          -        -     8,707
E21   d128f02   63adfd8   GDS         +10.2      0         +4.3       -        0     8,707
E22a  d128f02   a0e0b90   GDS         +10.2      0         +4.3       -        0     8,707
P9a   d128f02   work tree clock tree  -12.3      -21       -15.7      stopped  -     8,707
P9b   d128f02   work tree global rt.  -770.7     -         -          33,437   -     8,707
P9c   d128f02   work tree placement   -          -         -          -        -     8,707
P9d   d128f02   work tree placement   -          -         -          -        -     8,707
R5    d128f02   9fbcf7c   det. route  -21.8      -76       -7.9       0        0     8,707
E23   d128f02   9fbcf7c   GDS         +10.2      0         +4.3       -        0     8,707
P10a  d128f02   work tree clock tree  -2.0       -2        -32.1      stopped  -     8,707
P10b  d128f02   work tree placement   -          -         -          -        -     8,707
P10c  d128f02   work tree clock tree  +16.3      0         -0.8       20       -     8,707
P10d  d128f02   work tree clock tree  -54.7      -1,197    -1.1       -        -     8,707
P11a  d128f02   c0e8191   clock tree  -43.9      -93       +3.4       48       -     8,707
P11b  d128f02   work tree clock tree  +14.2      0         +4.9       15       -     8,707
P12a  d128f02   36c8790   clock tree  -60.7      -166      +3.0       stopped  -     8,707
P12b  d128f02   cb4ea4a   global rt.  -67.3      -223      -40.0      0        -     8,707
R6    d128f02   cb4ea4a   det. route  -98.8      -1,014    -24.9      0        0     8,707
E24   d128f02   cb4ea4a   GDS         +9.3       0         +1.4       -        0     8,707
T6    d128f02   b177a1a   final db    +6.0       0         +3.8       -        0     8,707
R7    d128f02   98e5d34   det. route  -121.5     -2,452    -13.5      0        0     8,707
E25   d128f02   98e5d34   GDS         -12.1      -14       -1.4       -        0     8,707
T7a   d128f02   work tree final db    +6.4       0         +2.8       -        0     8,707
T7b   d128f02   df46a24   final db    +6.4       0         +0.8       -        0     8,707
T8    d128f02   10800d2   final db    +5.1       0         +4.0       -        0     8,707
R8    d128f02   10800d2   det. route  -96.8      -267      -          0        0     8,707
E26   d128f02   10800d2   GDS         +5.0       0         +5.1       -        0     8,707
T9    d128f02   work tree final db    +5.1       0         +4.9       -        0     8,707
T10   d128f02   075d533   GDS         +5.1       0         +5.1       -        0     8,707
R9    d128f02   075d533   det. route  -99.5      -656      -15.9      0        0     8,707
E27   d128f02   075d533   GDS         +7.7       0         +4.7       -        0     8,707
U1    d128f02   030d683   synthesis   -          -         -          -        -     8,688
T11   d128f02   7bda071   -           -          -         -          -        -     8,707
U2    7c44a80   7c44a80   synthesis   -          -         -          -        -     8,709
R10   d128f02   3e94c3f   det. route  -91.0      -1,291    -18.9      0        0     8,707
R11   d128f02   3e94c3f   det. route  -91.0      -1,291    -18.9      0        0     8,707
R12   d128f02   bf35535   global rt.  -115.0     -994      -32.6      0        -     8,707
R13   d128f02   bf35535   global rt.  -115.0     -994      -32.6      0        -     8,707
TE1   d128f02   f8f31ca   ECO round 1 -38.9      -183      +1.9       -        0     8,707
TG1   d128f02   075d533   det. route  -0.1       -0.1      -2.9       0        0     8,707
X0    d128f02   bf35535   global rt.  -115.0     -994      -32.6      0        -     8,707
XJ    7c44a80   7c44a80   global rt.  -77.3      -2,519    -28.4      0        -     8,709
XG    7c44a80   8a815da   global rt.  +7.3       0         +10.0      0        -     8,709
XK    7c44a80   7c44a80   global rt.  -82.2      -3,722    -58.9      0        -     8,709
R16   939ecaa   4e879c1   ECO round 1 -22.2      -27       +0.6       0        0     8,451
R17   939ecaa   8a3ebb8   global rt.  +30.2      0         -4.8       0        -     8,451
R18   939ecaa   4dfb289   ECO round 5 -54.1      -164      +2.6       0        0     8,451
R19   939ecaa   4dfb289   ECO round 4 -47.3      -64       -2.3       0        0     8,451
T18   939ecaa   f686033   Vt step     +5.5       0         +5.4       0        0     8,451
T19   939ecaa   e20f916   clock tree  +7.0       0         +4.9       -        -     8,451
T20   939ecaa   76aa923   Vt step     +6.5       0         +5.4       0        0     8,451
R20   939ecaa   72c28ac   ECO round 2 -21.4      -240.7    +2.1       0        0     8,451
R21   8de5b2e   8de5b2e   sign-off    +6.6       0         -32.1      0        0     8,523
T21   8de5b2e   work tree clock tree  +19.4      0         +5.4       -        -     8,523
T22   8de5b2e   work tree clock tree  -67.8      -1,622.4  +4.0       -        -     8,523
R22   8de5b2e   aa51531   sign-off    +6.8       0         +4.5       0        0     -
T23   8de5b2e   work tree ECO est.    +6.0       0         +5.1       -        -     -
T24   8de5b2e   2df96df   det. route  -          -         -          -        -     -
T25   8de5b2e   work tree det. route  +3.9       0         +1.5       -        42    -
T26   8de5b2e   work tree det. route  -85.8      -587.4    -47.0      -        12    -
T27   8de5b2e   work tree det. route  -102.4     -712.3    -43.4      -        164   -
T28   8de5b2e   7c36009   det. route  +6.8       0         +2.9       -        14    -
R23   8de5b2e   df929ad   sign-off    +6.8       0         +4.4       0        0     -
===== ========= ========= =========== ========== ========= ========== ======== ===== =================

- S1 and S2: the first synthesis at 16 and at 12 range slots, ideal clocks
  ("First synthesis and the range slot count").
- S3: synthesis after the drain count change ("Drain count update").
- P1, P2, P3: placement before and after that change, and with the placer's
  congestion target and repair margin ("First placement at 1.0 GHz"). P1's scripts
  were not committed in the form that ran it.
- G2: global routing of the P2 placement ("Global route check of the first placement").
- S4, P4, G3: synthesis, placement and a global route check of the RTL with
  the status record registers ("Status record registers").
- T1 to T5: clock tree trials on the P3 placement, with no timing repair
  ("Clock tree trials").
- C1, G4, R1a, R1: the clock tree, global route and detailed route stages
  on the P4 placement ("First clock tree and routing"). R1a's routing was
  lost when fill failed; its DRC count is the router's last report. R1's
  slack figures are the sign-off command's, with extracted parasitics.
- E1 and E2: the two rounds of the post-route ECO on R1's routed database
  ("Post-route ECO"). E1's figures are the stage's own extraction; E2's slack
  figures are the sign-off command's, from the first whole ``signoff run``.
- P6 and P7: placements of the floorplan with the slot stacks 0.48 um apart
  ("Placement with the stacks apart"). P6's global route was stopped after
  100 minutes in maze routing, so its slack is the placement stage's.
- P7 and P7b were rebuilt from a clean folder and stopped in their global
  route stage after 80 minutes. Their slack is the clock tree stage's; P7b
  ran from a work tree with its one change. P8, G5, R2 and E3: the placement
  stage without regions on the same floorplan, its global and detailed
  route, and the first ECO round, which stopped in detailed routing (all in
  "Placement with the stacks apart"). R2's slack is the first line of the
  ECO stage's repair tables.
- E4 and E5: the ECO stage on R2, rebuilt from commit 1f61db0, with rounds 1
  to 3 (E4) and the closing fourth round (E5), each carried to GDS and through
  a whole ``signoff run`` ("Post-route ECO of R2"). Their slack figures are the
  sign-off command's. E6 moved late clock pins from a work tree, broke the
  design's function and is not kept; its slack is the stage's own report.
- E7 to E13: the closing round that drives late leaves of the tree from
  earlier clock nets (E7, on E4's third round) and six versions of a fifth
  round on E7 (E8 to E13), each run by hand from the commit named, with the
  stage's own extraction ("Post-route ECO of R2"). E8 left 160 slew pins and
  is not kept. E9's slack is from a fresh session on its extraction. E11 was
  stopped before routing and E12 stopped in design repair (RSZ-0074).
- E13: the fifth round of commit 7166faa on E7, carried to GDS and through
  ``make signoff`` and a whole ``signoff run --record``; slack is the sign-off
  command's. E14: ``make signoff`` in a clean clone. The clone was built to
  detailed routing at commit 284b4f6 (P8 and G5 figures as before, no router
  marker) and then moved to later commits while its ECO ran, so its round 1
  ran from commit 521330d and its round 5 from 7166faa (the rounds between
  are unchanged in effect). Its slack is the ECO stage's own report. Its
  own-checks step found the ECO stamp older than the moved scripts and began
  the ECO again, and it was stopped there, so no sign-off run was made on it.
- R3 and E15 to E17 ("Clean rebuild with estimated ECO wires"). R3 is the
  routing of a clean clone at commit 8cd80b8, whose clock tree and global
  route repeated G5; its slack is the ECO stage's extraction before round 1.
  E15 ran E14's second round again with commit 7a21669 on E14's first-round
  database. E16 ran a closing round with an SRAM tap step from a work tree on
  E13's third round; the step is not committed. E17 is the ECO, GDS and
  ``make signoff`` of R3, with the ECO from commits 7a21669 and ec14599; its
  slack is the sign-off command's.
- R4 and E18: one ``make signoff`` of commit bb8aff3 in a clean clone from an
  empty build folder, not interrupted ("Clean rebuild with estimated ECO
  wires"). R4's slack is the ECO stage's extraction before round 1, E18's the
  sign-off command's.
- E19 and E20 ("SRAM taps in the closing round"): E19 ran a closing round with
  the tap step from a work tree directly on R4's routed database, skipping
  rounds 1 to 3, so its slack is not comparable with a full ECO; E20 was
  round 4 of commit 7ff94ec on E18's third round, which stopped in repair.
  E21 is rounds 4 and 5 of commit 63adfd8 on E18's third round, carried to
  GDS and through ``make signoff``; its slack is the sign-off command's.
- E22a, R5 and E23 ("Slew after the last routing"): E22a ran the slew step of
  commit a0e0b90 on a copy of E21's folder and then ``make signoff``. R5 and
  E23 are one ``make signoff`` of commit 9fbcf7c in a fresh clone from an
  empty build folder, not interrupted; R5's slack is the ECO stage's
  extraction before round 1, E22a's and E23's the sign-off command's.
- P9a to P9d ("Stations placed by script"): placements with the station
  registers moved into their ranges and fixed, from a work tree on E21's scan
  database. P9a's slack is the clock tree stage's, P9b's is from a congested
  trial global route with ideal clocks, and its overflow is the sum of the
  horizontal and vertical overflow in the router's congestion report.
- P10a to P12b ("Status queue west of the slot gap"): placements with the
  station registers fixed for a second global placement and the status
  queue west of the slot gap. P10a to P10d ran from work trees on one saved
  first placement of this session's scan database. P11a, P11b, P12a and P12b
  are ``make signoff`` runs in clones from that database; P11b and P12b each
  ran with one line changed in a work tree, and P12b's line is commit
  cb4ea4a. Slack is the clock tree stage's, but for P12b's global route
  stage. Overflow is the first global route's, in tracks; P10a's stage was
  stopped in its repair step and P12a's first route after 33 minutes.
- R6 and E24 (same record): routing, ECO, GDS and ``make signoff`` of P12b in
  its clone. R6's slack is the ECO stage's extraction before round 1, E24's
  the sign-off command's.
- T6: rounds 4 and 5 of the ECO, the slew step and the final stage of
  commit b177a1a on E24's round-3 database, in a work tree, with the sign-off
  command's slack, clocks and electrical groups only ("Bounded clock moves in
  the ECO"). Its slack is the sign-off command's.
- R7 and E25 (record "Bounded clock moves in the ECO"): ``make signoff`` in
  a fresh clone from an empty folder, synthesis to routing at e364ab8 and
  the ECO onwards at 98e5d34, with the own checks and the sign-off run
  started by hand after the views. R7's slack is the ECO stage's extraction
  before round 1, E25's the sign-off command's.
- T7a, T7b and T8 ("Vt step after the last routing"): the Vt step alone on
  E25's round-5 database, first climbing every clock buffer above a register
  (T7a, not committed), then stopping at the leaf's parent (T7b); and rounds
  4 and 5 of the ECO with the Vt step on E25's round-3 database (T8). T7a's
  and T8's slack is the sign-off command's (slack, clocks and electrical
  groups only), T7b's the final stage's.
- R8 and E26 ("Vt step after the last routing"): ``make signoff`` in a
  fresh clone from an empty folder, synthesis to routing at f48f77e and the
  ECO onwards at 10800d2, make started once again at the ECO stage; the
  own checks and the sign-off run ran inside make. R8's slack is the ECO
  stage's extraction before round 1, E26's the sign-off command's.
- T9 and T10 ("Clock windows in the Vt step"): the Vt step with the clock
  window pass on E26's round-5 database, first with the advance aim at 50 to
  85 ps (T9, not committed, final stage and clock report only), then as
  committed, through ``make signoff`` from the Vt step on (T10). T9's slack
  is the Vt step's, T10's the sign-off command's.
- R9 and E27 ("Clock windows in the Vt step"): ``make signoff`` at 075d533
  in a fresh clone from an empty folder, started once and not stopped, with
  the own checks and the sign-off run inside make. R9's slack is the ECO
  stage's extraction before round 1, E27's the sign-off command's.
- U1: ``make size-report`` at 030d683, which maps each unit on its own after
  the flow's flat synthesis steps ("Size by unit"). Its area is the sum of the
  units, against 8,707 um2 for the flat netlist.
- U2: ``make size-report`` at 7c44a80, on the RTL with the transition
  verdict in the drain tracker. Its area is the flat netlist's.
- T11 ("Parasitics per corner"): timing of R9's final database and clock
  tree database with the corners and the SPEF read in several ways. Its
  figures are in that record.
- R10 and R11 ("Repeatability across clones"): ``make signoff`` of commit
  3e94c3f in two fresh clones from empty folders, started together. Every
  stage output up to the routed database is byte-identical, and both stopped
  in the first ECO round with the same tool error. Their slack is a timing of
  the routed database with its SPEF read for each corner.
- R12 and R13 (same record): ``make signoff`` of bf35535 in two fresh
  clones, stopped after the global route stage (R13 for want of memory in
  routing, R12 by hand in ECO round 1). Slack is the stage's own estimate.
- TE1 ("Repeatability across clones"): ECO round 1 of commit f8f31ca, which
  removes no buffer, by hand on R10's routed database in a work tree. Its
  slack is the round's own extraction after routing.
- R16 and R17 ("Repeatability across clones", "Record loss, lookup hashes and
  scan enable"): ``make gds views`` of 8a3ebb8 in two fresh clones, moved to
  4e879c1 before the ECO. Identical through global route (+30.2 ps, hold
  -4.8 ps on the stage's estimate). R16's routed and extracted database,
  before any ECO, gave -19.1 ps of setup (TNS -46.3 ps) and -2.7 ps of hold,
  with no router marker; its first ECO round gave the row's figures. Each
  ECO round routes 59 changed nets but its detailed routing runs the
  router's whole iteration schedule over the die (2,617 s of R16's round 1),
  so a round takes about 55 minutes and R16 could not reach the end of the
  ECO in its session. R17 was stopped during detailed routing. Their area
  is the synthesis report's chip area less the macros (8,353 um2 for commit
  96a1c20 by the same measure), not the measure of the earlier rows. Their
  floorplan derived the outline from this larger netlist, one row taller
  (299.025 x 119.610 um) than the frozen outline, so neither can be signed
  off; commit 4476a3a sets the frozen 426 rows.
- R18 and R19 ("Record loss, lookup hashes and scan enable", section
  Layout on the frozen outline): ``make gds views`` of 4476a3a in two fresh
  clones, taken up again at 9274c84 from detailed routing, with rounds 4
  and 5 of the ECO run by hand at 4dfb289 after two tool stops in round 4.
  Byte-identical from synthesis to ECO round 3. Round 4's SRAM clock tap
  moves cost the transition judge about 41 ps, and R19 was stopped in
  round 5. Their figures are the round's own extraction.
- T18 (same record): the Vt step and the final stage of f686033 on R18's
  round-3 database, by hand in a third clone, with the gds and views of
  ``make views``. Its slack is the Vt step's report. The area of R18,
  R19 and T18 is measured as R16's. E28 is ``signoff run --only timing``
  on T18: the slack group passed, parasitics and electrical failed (two
  nets named after their cells, the clock port net's slew). E29 is the full
  ``signoff run`` on T18: SIGNOFF FAIL with 16 groups passed (record "Record
  loss, lookup hashes and scan enable", section Full sign-off run of T18).
- T19 (same record): the tree stage of e20f916, with the clock port buffer,
  on R18's placement in a work clone. Slack is the stage's own estimate.
- T20 (same record): ECO round 4 of 76aa923 (the closing round without tap
  moves) on R18's round-3 database, then the Vt step and the final stage, in
  a work clone. Slack is the Vt step's report.
- R20 and R21 ("Record loss, lookup hashes and scan enable", section Layout
  of the current flow): ``make signoff`` of 72c28ac with its stages up to
  placement taken from R18 (equal stamps), and of 8de5b2e from an empty
  folder. Each row gives the last stage that had ended when these records
  were written. R20 was stopped in ECO round 3 to leave the machine to R21.
  R20's slack is its second ECO round's own extraction, R21's the sign-off
  command's (E30, ``signoff run --record`` on R21 with its views handed
  off: SIGNOFF FAIL, 26 groups passed, slack failed on shift-mode hold from
  ``scan_en`` at TT and FF, clocks on port skew and clock pin slew at TT).
  R21's area is measured as R16's.
- T21 (same record): R21's tree stage with three repeaters on the wire from
  the clock port buffer to the tree's root, in a work clone. Slack is the
  stage's own estimate; judged by the clock report on global-route
  parasitics and not adopted. T22 (same record) added to T21 a third choice
  of the SRAM taps and the port branch moves on a global route inside the
  tree stage; judged the same way and not adopted.
- R22 ("Sign-off ECO on R21"): R21's build folder taken on from its Vt step
  by the sign-off ECO of 7955668 and the second Vt step of aa51531 (the
  first Vt step, run again, wrote R21's database byte for byte), then the
  final stage, GDS, views and own checks. Its slack is the sign-off
  command's. E31 is ``signoff run --record`` on R22 beside the own checks:
  SIGNOFF FAIL, but only on pending rows that no longer matched a miss and
  on the views, not yet handed off; the own checks passed except the clock
  report (SRAM advance at FF). E32 is the same run with R22's views handed
  off and those rows removed. The first sign-off ECO run of 25160a5
  stopped at fill (DPL-0050) after routing.
- T23 (same record): the sign-off ECO with delay cells ahead of SRAM taps,
  judged on the placement estimate in ``ECO_ESTIMATE_ONLY`` mode on R21's
  Vt step database, in a work folder. Slack is the estimate after repair.
  Not adopted.
- T24 (same record): flow/eco_sram.tcl of 2df96df, then with the access
  points taken before the incremental global route, on R22's second Vt
  step database in a work folder. Both runs stopped in detailed routing on
  DRT-1231; the stage stays outside the flow.
- R23 ("SRAM clock ECO on R22"): R22's build folder with the SRAM clock ECO
  of T28 and its clean-up stage, read by the final stage, then the views and
  ``make signoff`` (own checks and sign-off run E33, SIGNOFF PASS). Slack is
  E33's.
- T25 to T27 ("SRAM clock ECO on R22"): flow/eco_sram.tcl on R22's second
  Vt step database in its build folder, with the router's stop on DRT-1231
  treated by a second attempt: delay cells ahead of the taps (T25), between
  tap and SRAM at the tap (T26), at the SRAM clock pin (T27), and a twin of
  the tap with delay cells ahead of it (T28). Slack is the stage's own after
  extraction, DRC the markers left by the router.
- TG1 ("Estimate against extraction"): the global route stage's commands
  on R9's tree database in a work session, with two repair passes on the
  final routes, then detailed routing and extraction without fill and
  without the ECO. Its slack is a timing of the 200 worst paths of that
  database, one corner a session.
- X0, XJ and XG (same record): the clock tree and global route stages in
  work trees. X0 on R10's placement with the flow of bf35535 (the clock
  arrival midway between early and late), XJ from synthesis on the RTL of
  7c44a80 (verdict in the drain tracker), XG the global route stage with the
  two repair passes on the final routes on XJ's tree database (committed
  after it). XK placed XJ's scan database again with the egress record
  registers (``a_valid``, ``a_response``, ``a_data``) held to the slot gap
  and the east slot pair instead of the east zone, and ran the tree and the
  global route stage as XJ did; not adopted. Their slack is the stage's own
  estimate.
- P5a to P5c: placements with regions for the bus plan ("Placement regions
  for the bus plan"); their figures are in that record.
- The clock report was run once on the P4 placement, which has no tree, and
  failed as it must (port register -7,315.7 ps from the mean, SRAM advance
  -2,234.5 to 6,857.3 ps, insertion 7,790.7 ps at FF).
- The runs behind each ECO step ("ECO rounds: why each step exists").

Areas are standard cells of the synthesized netlist, without the SRAMs and
before scan. S1 to S3 dropped assertions with ``chformal`` where the
committed script reads the RTL without them, which changes nothing in the
netlist but its cell numbering. S3 was a separate synthesis of the same RTL
as P2's (69,111 cells against 68,333).
