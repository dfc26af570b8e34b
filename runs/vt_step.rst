Vt step after the last routing
==============================

Run E25 missed sign-off on slack alone: setup -12.1 ps on the transition
judge (``cmd_target[1]`` to ``control_3[13]``) and hold -1.4 ps at FF on five
``req_in_data`` paths into the first payload rank. The own clock report
missed at FF on ``drain.retire[1]`` (31.9 ps before the mean, window 30) and
on the stream table's SRAM tap (153.1 ps of advance, window 45 to 90).

Causes
------

Setup. The final ECO round repairs setup by Vt and size only, with 10 ps of
margin, and read +10.1 ps after its repair. Its routing and the wires of the
nets that it and its hold repair changed left -12.1 ps::

    final |       0 |      18 |        0 |      0 |     0 |    +0.0% |   10.057 |     -878.5 |        0.0 |      0 | drain.shift_valid\[0\]\[0\]$_SDFF_PP0_/D

Hold. The final round's hold repair stopped at its 5 ps margin (+5.0 ps), and
a fresh reading of its routed database gave -0.4 ps, the sign-off command
-1.4 ps. On these paths the input delay counts from the clock of the register
nearest the mean, so a change of either clock moves the slack.

Stream table tap. Both tap rounds handled the taps in pin order, and the
stream table came last. Its two good sources (``clkbuf_2_0_0_clk`` and
``clkbuf_2_1_0_clk``, 24 and 29 um away, 3.4 and 1.0 ps off its aim) had each
just taken another tap, and a source takes one moved tap a round.

Port register. ``drain.retire[1]`` hangs behind an ECO clock buffer from
round 1 and a long run of trunk buffers. Its clock path has little wire, so
it is further ahead of the mean at FF (31.9 ps) than at SS (18.2 ps), and the
rounds judge early port registers at SS only.

Fixes
-----

Commits df46a24 and 10800d2:

- the slew step becomes the Vt step. On the last round's extracted wires it
  also gives the LVT cell with the largest delay on each path under 5 ps of
  setup its SLVT twin, one at a time, and undoes a swap that takes the worst
  hold slack at FF below 3 ps and below its value before. For each register
  under 3 ps of hold at FF it tries the SLVT twin of its clock leaf buffer,
  then of the leaf's parent. No wire moves, so the parasitics stay exact;
- the taps farthest off their aim choose their source first;
- the final round gives a port register more than 25 ps early at FF one more
  clock buffer, when its 29 ps at SS leaves it within 25 ps there;
- the final round's hold repair keeps 10 ps of margin.

Trials
------

T7 ran the Vt step alone on E25's round-5 database, then the final stage.
A first version (T7a) climbed the whole chain of clock buffers above a
register and swapped the roots of the ingress and range slot trees. The
committed version (T7b) stops at the leaf's parent, since a swap higher up
moves a whole gated tree and the clock mean with it.

T8 ran rounds 4 and 5 of df46a24 on E25's round-3 database (the same inputs
as E25 to that point), the Vt step of 10800d2 and the final stage. The work
tree's copy of flow/eco.tcl was edited during round 4. The tool reads a
script in blocks as it runs, so round 4 stopped in its report section with a
shifted line (``find_timing_paths -sort_by_slack] is not a known keyword or
flag``). Its database and parasitics had been written before, the hold margin
edit applies only to round 5, and its stage times show each stage once, so
round 5 was run on them. Nothing in the flow edits a script, but a script
must not be changed while a run reads it.

============================================= ========== ========== ========== ==========
Figure                                        E25        T7a        T7b        T8
============================================= ========== ========== ========== ==========
Round 4, setup at SS after routing (ps)       -21.7      -          -          -26.7
Round 5, setup at SS after routing (ps)       -12.1      -          -          -16.1
Round 5, hold at FF after routing (ps)        -3.4       -          -          -0.2
Round 5, changed nets                         123        -          -          1,596
Vt step: setup swaps                          -          5          5          10
Vt step: clock buffer swaps for hold          -          30         27         21
Final stage: setup at SS (ps)                 -12.1      +6.4       +6.4       +5.1
Final stage: hold at FF (ps)                  -0.4       +2.2       +0.8       +3.0
Sign-off setup at SS (ps)                     -12.1      +6.4       -          +5.1
Sign-off hold (ps)                            -1.4       +2.8       -          +4.0
Own clock report, port registers at FF (ps)   -31.9      -31.7      -31.8      -22.0
Own clock report, SRAM advance at FF (ps)     47.5-153.1 47.4-152.9 47.4-153.0 48.7-93.1
============================================= ========== ========== ========== ==========

On T7a and T8, ``signoff run --only slack,clocks,electrical`` passed every
item but the three pending rows, which it asked to remove. T8's figures::

    fail pending/setup/func/SS: nothing fails under the pending row tdi_lock:slack:setup/func/SS: remove the row
    PASS  clocks       10 of 10 items passed, 819 s
    figures: period_ns=1 setup_slack_ns=0.005116 hold_slack_ns=0.003953

The three slack rows are removed from signoff/pending, and the clock report's
row now gives T8's figures.

T7b's hold at FF (+0.8 ps by the final stage) rests on the input paths into
the registers that the port budgets count from, and on their leaf: bringing
their clock earlier moves the budget's reference as well. That is why the
final round's hold margin rose to 10 ps.

In T8 the stream table's tap moved in round 4 to ``clkbuf_2_0_0_clk`` and
came to 58.6 ps of advance, and ``drain.retire[1]`` got its second buffer
and came to -22.0 ps at FF. Range slots 0 and 2 ended at 93.1 and 91.4 ps,
over the window by 3.1 and 1.4 ps: slot 0's tap was moved in round 5 to a
source 9.2 ps off its aim and drifted further once routed, which no later
step corrects.

T7 and T8 ran in work trees beside run R8, with 14 threads for the rounds and
4 for the other steps, and only the groups named were run.

Run R8 and E26
--------------

R8 is ``make signoff`` in a fresh clone from an empty build folder, started
at commit f48f77e. When it reached the ECO stage, make was stopped, the clone
took commit 10800d2, and make was started again in the same folder, which
kept synthesis to routing by their stamps. Before the sign-off run the clone
took commit 99f3cf7, which changes only signoff/pending and this record.
The own checks and the sign-off run ran inside make, with 4 threads.

R8's routing differed from R7's: the ECO stage read -96.8 ps before round 1,
against -121.5 ps, so its rounds are not those of T8.

=========================================== ================ ================
Figure                                      E25              E26
=========================================== ================ ================
ECO rounds 1 to 5, setup after routing (ps) -50.0 ... -12.1  -14.7 ... -0.4
ECO round 5, hold at FF after routing (ps)  -3.4             +4.9
Vt step: setup / hold swaps                 -                1 / 0
Sign-off setup at SS (ps)                   -12.1            +5.0
Sign-off hold (ps)                          -1.4 at FF       +5.1
Wire length (um)                            788,854          787,030
Cells / SLVT                                81,530 / 260     81,791 / 227
Own clock report, port registers (ps)       -31.9 at FF      -24.8 at FF, +38.2 at SS
Own clock report, SRAM advance at FF (ps)   47.5 to 153.1    47.8 to 91.3
=========================================== ================ ================

E26 is the sign-off command's run on R8's final database::

    figures: ... wire_length_um=7.8703e+05 power_mw=123.77 period_ns=1 setup_slack_ns=0.005047 hold_slack_ns=0.00505 ...
    SIGNOFF PASS tdi_lock: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks pass but for the clock report (``own checks failed:
clock-report``, so make exited with an error): range slot 10's SRAM tap came
to 91.3 ps of advance at FF, and ``status_queue.next_pointer[0]`` came 38.2 ps
after the register mean at SS. The sign-off command's port skew check, whose
window is 50 ps, passes. Both stand in signoff/pending. The cause of the late
queue pointer was not traced in this session.
