Clock windows in the Vt step
============================

Run E26 passed the sign-off command and missed the own clock report in two
places: range slot 10's SRAM at 91.3 ps of advance at FF (window 45 to 90)
and the five ``status_queue.next_pointer`` registers up to 38.2 ps after the
register mean at SS (window 30).

Causes
------

We ran the clock report on R8's round-4 database as well. Range slot 10's tap
(``sram_clock_tap_5`` on ``clkbuf_1_1_0_clk``) was already at 87.3 ps there.
The final round found no source within 10 ps of its aim and left it, and the
final routing took it to 91.3 ps. Of the taps that the final round moved,
range slot 3 went from 52.5 to 89.2 ps and slot 2 from 96.3 to 47.8 ps, so a
move can land near either edge of the window.

The queue pointers hang from ``clkbuf_leaf_5_clk_regs``. Round 4 found them
late, sized up two leaf buffers and found no parent within 15 ps of the aim.
They stood at 43.5 ps after the mean at SS after round 4 and 38.2 ps after
round 5. The final round does not judge late port registers.

Every clock move in the ECO is made before a routing that moves the arrivals
again, so the last correction has to come after the last routing, without
moving a wire.

Fix
---

Commit 075d533 adds a clock window pass to the Vt step. An SRAM outside its
aim gives its tap the faster (SLVT) or slower (RVT) twin, and a port register
more than 25 ps off the mean at SS or FF gives its leaf buffer, then the
leaf's parent, the twin that moves it towards the mean. A swap is kept only
if its sink comes nearer the aim, no other SRAM or port register moves
further outside its aim, and setup, hold and slew stay within the step's
aims. RVT is new to the flow and is used for these buffers alone. The step
reads the RVT LEF, and every later stage, the GDS stream, the cell mix check
and the netlist simulation models take the RVT cells.

The Vt step reads every corner in one session, and there the FF arrivals come
about 3% earlier than in the clock report, which reads one corner a session
(register mean 272.0 against 280.3 ps on E26). The SRAM arrivals move less
than the registers', so the advance reads about 5 ps lower. A probe of five
registers on T9's final database gave 9 to 11 ps less at FF on both the
early and the late arrival. With the corners defined as FF and SS instead,
the same probe read the FF arrivals of the single-corner session exactly
(265.0 and 305.1 ps on ``a_data[0]``) and the SS arrivals 15 to 16 ps later
than with SS first. In this OpenROAD build only the first corner defined
gets the figures of a session of its own, and we did not trace why. The ECO
rounds and the Vt step define SS first, so their setup figures are right and
their hold figures at FF are slightly off. The sign-off command's hold (+5.1
ps on E26) agreed with the Vt step's (+4.9 ps) to 0.2 ps. The step's advance aim is set on its own
figures at 45 to 80 ps, about 50 to 85 ps in the report.

Trials
------

T9 ran a first version, with the advance aim at 50 to 85 ps on the step's
figures, on E26's round-5 database, and then the final stage and the clock
report. T10 ran commit 075d533 the same way, then the GDS, the views, the own
checks and the whole sign-off run, in a work tree beside run R9.

================================================ ============ ============ ============
Figure                                           E26          T9           T10
================================================ ============ ============ ============
Clock buffer swaps (SLVT / RVT)                  -            3 / 1        3 / 3
SRAM advance at FF, clock report (ps)            47.8 to 91.3 53.0 to 89.2 53.0 to 84.3
Worst port register at SS, clock report (ps)     +38.2        -22.8        -22.9
Worst port register at FF, clock report (ps)     -24.8        -24.8        -24.8
Setup at SS, Vt step (ps)                        +5.0         +5.1         +5.1
Hold at FF, Vt step (ps)                         +4.9         +4.9         +4.9
Sign-off setup at SS / hold (ps)                 +5.0 / +5.1  -            +5.1 / +5.1
================================================ ============ ============ ============

T9 moved the queue pointers' leaf and its parent to SLVT, slot 2's tap to
SLVT and slot 10's tap to RVT. It left range slot 3 at 89.2 ps in the report,
inside the window but over the aim by the report's figures, which is why the
aim was lowered by the measured 5 ps.

T10 is ``make signoff`` in a work tree that holds commit 075d533 and R8's
build folder up to the last ECO round, so make redid the Vt step, the final
stage, the GDS and the views, and ran the own checks beside the sign-off
command. Every own check passed and so did the command::

    build/flow/reports/clock_SS.txt:result                pass
    build/flow/reports/clock_FF.txt:result                pass
    cells             81791  (LVT 81558, SLVT 230, other 3)
    figures: ... wire_length_um=7.8703e+05 power_mw=123.78 period_ns=1 setup_slack_ns=0.005086 hold_slack_ns=0.00505 ...
    SIGNOFF PASS tdi_lock: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The three RVT taps are the "other" cells of the cell mix check. T10 passed
LVS and the DRC deck with them. T10 is not a run from an empty folder. Its
stages up to the last ECO round are R8's, made at commits f48f77e and
10800d2, whose files for those stages are the same as 075d533's.

Run R9 and E27
--------------

R9 is ``make signoff`` at commit 075d533 in a fresh clone from an empty
build folder, started once and not stopped, with the own checks running
beside the sign-off command inside make. A first start at commit fd372b5 was
stopped during placement when 075d533 was ready, and its folder was deleted.

R9's placement differs from R8's only in the mirroring of three status queue
flops, yet its global route read -117.2 ps before repair (R8 -161.0) and its
ECO rounds took a path of their own. Round 4 left setup at -5.6 ps and hold
at -6.6 ps at FF, and round 5, the last, left -5.5 and -0.3 ps. The Vt step
gave three cells on the two short setup paths their SLVT twin, two clock
buffers above ``data_4[149]`` theirs for hold, and the taps of range slots 10
and 14 their RVT twin. Slot 10 stayed 2.0 ps over the step's aim, 87.4 ps in
the clock report.

=========================================== ================ ================
Figure                                      E26              E27
=========================================== ================ ================
ECO before round 1, setup at SS (ps)        -96.8            -99.5
ECO rounds 1 to 5, setup after routing (ps) -14.7 ... -0.4   -53.5 ... -5.5
ECO round 5, hold at FF after routing (ps)  +4.9             -0.3
Vt step: setup / hold / window swaps        1 / 0 / -        3 / 2 / 2
Vt step: setup / hold at its end (ps)       +5.0 / +4.9      +7.7 / +3.6
Own clock report, SRAM advance at FF (ps)   47.8 to 91.3     55.4 to 87.4
Own clock report, port registers (ps)       +38.2 at SS      -14.3 at SS
Cells / SLVT / RVT                          81,791 / 227 / 0 82,611 / 266 / 2
Utilization, routed                         61.74%           61.99%
=========================================== ================ ================

Every own check passed: the clock report at SS and FF, the scan shift
simulation (8 chains of 1,629 to 1,630 flops, no bit lost), the netlist
latency of 9 cycles with the bench passing, the four-state check, the cell
mix (SLVT 0.32%) and the bus plan (46 of 46)::

    build/flow/reports/clock_SS.txt:result                pass
    build/flow/reports/clock_FF.txt:result                pass
    cells             82611  (LVT 82343, SLVT 266, other 2)

E27 is the sign-off command's run inside R9's make, on R9's final database::

    figures: ... wire_length_um=7.9297e+05 power_mw=123.86 period_ns=1 setup_slack_ns=0.007663 hold_slack_ns=0.004666 ...
    SIGNOFF PASS tdi_lock: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make exit 0

The command's port skew was 14.3 ps at worst (``drain.retire[6]`` at SS),
clock pin slew 50.6 ps at TT, IR drop 1.60% and 1.35%, coverage 100% of
lines and 98.6% of branches, and 30 of 30 mutants were caught. R9 ran from
15:27 to 20:20, 293 minutes, with the trials T9 and T10 and three short
probes beside it for its first hour. The clock report row is removed from
signoff/pending. R9's routing is not R8's, so the flow's result still
depends on the mirroring differences listed in the README.
