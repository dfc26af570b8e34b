Post-route ECO of R2
====================

These runs repair the routed database of run R2 (RTL d128f02, placement P8,
stacks 0.48 um apart) with the ECO stage, carry it to GDS and run the whole
sign-off command on it. The session began on an empty machine, so P8, G5 and
R2 were first rebuilt from commit 1f61db0 by ``make route``: the placement
and global route figures repeated exactly (+27.2 ps and -2.2 ps placed, G5
-6.7 ps and -11.0 ps), and the detailed route again ended with no marker,
this time in 1,063 s with 14 threads. All rounds ran with 14 threads.

Access points and the stop of E3
--------------------------------

E3 stopped in the incremental detailed route with ``DRT-1231`` on the scan
enable pin of ``status_queue.entry[768]``. The router raises it when a worker
takes a pin because a kept wire of its net ends on the pin's shape inside the
worker, but finds none of the pin's access points inside it. Access points are
chosen for whole rows of abutting cells, so we took a new or resized cell in
the same row as the likely reason for a kept cell's access points to move.

The stage now runs the router's pin access after the fillers come out and
again after legalization, and routes again every kept net whose pins' access
points differ. It also sets the routing layers before the incremental global
route rather than just before the detailed route. With both changes the first
round routed through (E4 below). The comparison found no net with moved
access points in any of the three rounds::

    changed_nets      535
    of these, access  0

So the cause of E3's stop is still not shown. Which of the two changes
removed it was not tested, and the access comparison stays in the stage as a
guard (about 3 minutes of pin access twice per round).

Rounds 1 to 3 (E4)
------------------

From the stage reports (``eco_N.txt``, slack in ps; "before" is read from the
input database's SPEF, "after" from a fresh extraction in the same session):

====================== ========== ========== ========== ==========
Figure                 R2         Round 1    Round 2    Round 3
====================== ========== ========== ========== ==========
Setup WNS at SS        -21.9      -1.0       -82.2      +1.1
Setup TNS at SS        -67.7      -1.5       -87.5      0
Hold WNS at FF         -7.9       -7.1       +3.2       +3.1
Slew pins              45         18         2          1
Changed nets           -          535        139        145
Router markers         0          0          0          0
Detailed route (s)     1,063      1,278      1,005      1,077
====================== ========== ========== ========== ==========

The first round put in 28 slew buffers and 201 hold buffers and swapped 10
cells to SLVT. Its own routing then left hold at -26.1 ps when read again, and
the second round's hold repair put in 49 delay cells. One of them landed on the
``status_ready`` input and drove four loads::

    4    6.0   94.0  123.1 1135.7 v hold21626/Y (HB4xp67_ASAP7_75t_L)

This is the same blind spot as in E1: repair sees no wire on a net it creates.
Read again from its own SPEF, round 2's result is at -106.2 ps, not -82.2 ps,
because the port budgets count from the mean clock arrival that the SDC takes
when it is read, and the stage's "after" column keeps the mean from before the
repair. A third round with the same script resized 50 cells (49 of them Vt
swaps) and put in 23 hold buffers, which gave +1.1 ps of setup and +3.1 ps of
hold. Placement estimates could not stand in for the missing wires: a probe
with ``estimate_parasitics -placement`` ahead of the SPEF stopped at the
incremental global route with ``EST-0104 inconsistent parasitics state``.

Sign-off of E4
--------------

The final stage, the GDS stream, the views and a whole ``signoff run --record``
(8 jobs, 1,077 s) ran on the third round's result::

    SIGNOFF FAIL tdi_lock (not signed off): 24 passed; failed: routing, drc, clocks, record; open: electrical

Routing, drc and record failed only because signoff/pending still listed them
("nothing fails under the pending row"). The router's check, the DRC deck on
the stream with the router's patches and the record now pass. Setup is +1.9 ps
and hold +4.4 ps. Two misses are real::

    fail slew/func/SS: 1 pins over; worst data_7[125]$_DFF_P_/SI 0.3308 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.071277 ns (at most 0.05), credit_out[7]$_SDFF_PP0_/CLK at 0.52, mean 0.4488; 23 of 1427 port registers over
    fail port_skew/func/TT/clk: 0.053144 ns (at most 0.05), credit_out[7]$_SDFF_PP0_/CLK at 0.3951, mean 0.3419; 4 of 1427 port registers over

The clock path of ``credit_out[7]`` shows why the west output registers are
late. Every round buffered the sinks it found slow or early, and buffers of
later rounds stacked behind those of earlier ones::

    6   14.7   32.9   39.7  433.5 ^ clkbuf_leaf_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
    1    0.6   11.7   34.3  467.7 ^ eco_clock_port_buffer_021362/Y (BUFx4_ASAP7_75t_L)
    1    0.6   11.1   25.6  493.4 ^ eco_clock_slew_buffer_021607/Y (BUFx4_ASAP7_75t_L)
   12   19.9   71.1   50.4  543.8 ^ eco_clock_slew_buffer_021683/Y (BUFx4_ASAP7_75t_L)

The slew pin is a scan hop of 47 um from ``data_6[164]`` with 21 fF of wire.
Round 3 found it (``RSZ-0034 Found 2 slew violations``) but, with no wire seen
on the net, repaired nothing.

The own clock report fails at both corners: 23 port registers outside 30 ps at
SS (worst 71.3 ps) and 19 at FF (worst 42.0 ps), and an SRAM advance of 63.1
to 103.8 ps at FF against 45 to 90 ps. The other own checks pass on E4's
netlist: scan shift through 8 chains of 1,629 and 1,630 flops, latency 9,
four-state reset, SLVT 0.38% of 82,686 cells. The bus plan check fails the
same 16 rules as on P8.

Closing round (E5)
------------------

A fourth round now closes the stage (commit 63dcab1). It adds no clock buffer
of its own. On the clock paths of port registers more than 25 ps late at SS it
takes out every ECO clock buffer whose only load is another one and sizes the
rest up to ``BUFx12f``. After ``repair_design`` it gives each load pin still
over the slew limit a ``BUFx4`` at its driver. Setup and hold repair run as in
the other rounds. It ran on E4's third round. Commit 63dcab1 changes nothing
that rounds 1 to 3 do (it moves the port register list ahead of the clock sink
step, which does not change the list), so a clean rebuild should give E5 again,
but that rebuild has not run. From the round's report::

    figure                       before        after
    setup_wns_ss_ps                 1.1          8.7
    hold_wns_ff_ps                  3.1          4.5
    max_slew_pins                     1            0

    late_port_regs    23, 2 clock buffers out, 1 sized up
    slew_load_pins    1 on as many buffers
    changed_nets      39
    drc_violations    0

The whole ``signoff run --record`` (8 jobs, 898 s) on E5's GDS::

    SIGNOFF FAIL tdi_lock (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.063561 ns (at most 0.05), status_valid$_SDFFE_PP0P_/CLK at 0.5115, mean 0.4479; 11 of 1427 port registers over

================================== ================ ================
Sign-off item                      E4               E5
================================== ================ ================
Setup at SS (func)                 +1.9 ps          +8.7 ps
Hold, worst corner (func)          +4.4 ps          +4.5 ps
Slew pins at SS                    1                0
Port skew at SS / TT / FF          71.3 / 53.1 / -  63.6 / 46.9 / 38.6 ps
Clock pin slew at TT               pass             45.9 ps
Router check, DRC deck, LVS        pass             pass
Static IR drop VDD / VSS           1.60% / 1.35%    1.60% / 1.35%
Power at TT                        123.9 mW         123.9 mW
================================== ================ ================

The port registers now over the window at SS sit under the clock tree's own
leaf buffers (``status_valid`` is on ``clkbuf_leaf_5_clk_regs``), with no ECO
buffer to take out, so the closing round does nothing for them. They are
63.6 ps behind at SS but 38.6 ps at FF, a ratio that points at wire delay on
the clock route that the clock tree stage's estimate did not see. The clock
tree stage had re-driven this leaf by +31.5 ps at FF. The trial E6 below tried
to move such registers' clock pins to leaves that reach the mean. The DRC deck ran on 72 of the die's 360 windows and
left 31,799 markers in the 13 rules that stock blocks also break, which the
command does not judge. IR drop and power rest on the SRAMs' stated read powers
and are estimates. The own checks on E5: scan shift, latency 9, four-state
reset and cell mix pass; the clock report fails (11 port registers outside
30 ps at SS and 7 at FF, SRAM advance 62.8 to 104.3 ps at FF); the bus plan
check fails the same 16 rules as on P8.

Moving late clock pins (E6, not kept)
-------------------------------------

E6 ran the closing round again on E4's third round, from a work tree whose
closing round also moved the clock pin of each late port register with no ECO
buffer above it to the nearest leaf net, at most 20 um away, whose sinks reach
the clock within 10 ps of the mean. The round moved all 11 and routed with no
marker (setup +3.9 ps, hold +5.0 ps in its own report). The sign-off run, which
was stopped after the groups below, showed that it broke the design::

    fail registers: 7 of 13035 registers' next states differ from the synthesised netlist: status_queue.head_shared, status_queue.next_pointer[0], ...
    fail final/test=workload: ... BENCH FAIL (10 mismatches), after: MISMATCH cycle 11: unit in reset, req_out_valid 0 status_valid 1 credit_out 0
    fail slew/func/SS: 2 pins over; worst data_4[442]$_DFF_P_/D 0.3404 ns (at most 0.32), data_5[235]$_DFF_P_/D 0.3208 ns (at most 0.32)

The candidate leaves were taken from every register clock net, and the nearest
ones lay behind clock gates. In E6 ``status_valid`` and
``status_queue.next_pointer[1]`` were clocked from the outputs of ``ICGx1``
cells ``_116293_`` and ``_116300_``, so they took the enables of other
registers. The change is not committed. A sink may only move to a leaf under
the same clock gate, or under none when it had none, and the equivalence check
and the netlist bench must pass before its timing counts. The two slew pins
appeared after the round's setup repair, which runs after the slew buffers are
placed.

Late leaves of the tree (E7)
----------------------------

The 11 late port registers of E5 hang from two leaf buffers of the tree with
no ECO buffer above them. Their clock paths at SS (late arrivals, ps) show
where the time goes::

    clkbuf_leaf_5_clk_regs   BUFx8    fo 16  in 478.9  out 539.8  at (111.9, 60.8)
    clkbuf_3_4__f_clk_regs   BUFx16f  fo  8  in 405.7  out 442.3  at (158.9, 73.4)

    clkbuf_leaf_89_clk_regs  BUFx8    fo  5  in 498.6  out 539.4  at (152.2, 60.2)
    clkbuf_leaf_46_clk_regs  BUFx8    fo 17  in 443.6  out 488.5  at (190.2, 58.0)

``clkbuf_leaf_5`` sits 60 um from its parent and takes 37 ps of wire and then
61 ps of its own with the slow edge that the wire gives it. ``clkbuf_leaf_89``
hangs from another leaf buffer, one level deeper than its neighbours. Both
branches are ungated, and no ungated leaf near ``clkbuf_leaf_5`` reaches the
mean, so the sink move of trial E6 could not serve even within one branch.

The closing round (commit 7645180) now drives each such leaf buffer from
another clock net: within 20 um, with an arrival ahead of the leaf's own
input, with the same clock gate or none at the head of its chain of buffers,
and with the arrival nearest to the leaf's input arrival less its sinks'
lateness. A buffer chain passes the clock unchanged, so every sink keeps its
clock and enable. E7 ran it by hand on E5's third round::

    late_leaves       2 driven from an earlier clock net
      clkbuf_leaf_5_clk_regs               from delaybuf_37_clk                      late   63.0 ps, off target  10.0 ps
      clkbuf_leaf_89_clk_regs              from clkbuf_3_4__f_clk_regs               late   61.0 ps, off target   2.8 ps

Read again from the round's extraction, the worst port register moved from
63.6 ps late to 28.6 ps early at SS (``status_queue.next_pointer[3]``); no
port register is more than 28.6 ps from the mean. The round's repair saw none
of the new wires, though: setup fell from +1.1 to -0.6 ps on a ``status_ready``
path into ``status_queue.used[5]``, and the payload hop to ``data_4[442]``
(149 um of wire from a ``BUFx3``, 41 fF) came to 340 ps against the Liberty's
320. A fifth round now repairs once more with the closing round's parasitics
and changes no clock net.

Fifth round (E8 to E13)
-----------------------

E8 ran the fifth round of commit 7645180 on E7. It repaired slew against a
design-wide 290 ps limit and then gave every load pin still over it a buffer
of its own. That took 157 loads of a tie cell, 40 loads of a hold buffer, and
then the new buffers again after setup repair, because a buffered net keeps
the parasitics of its old wire until it is routed. It left 160 pins over
320 ps. Commit 521330d buffers only a net with one slow load, and a net once
a round.

E9 ran that round (commit 521330d) on E7. In a fresh session on its
extraction it has setup +3.8 ps at SS, hold +4.3 ps at FF and no slew pin
over the Liberty's limit, but the round's own report counted 157 slew pins:
the design-wide limit also binds the SRAM data inputs that a tie cell drives
(1,520 ps), which have no limit of their own, and setting 320 ps afterwards
leaves them bound. Commit bcb2a2a repairs with ``repair_design -slew_margin
10`` instead, which scales only the limits that exist. E10 is that round on
E7. It routed with no marker and no slew pin over the limit, but setup stayed
at -0.3 ps on the ``status_ready`` path into ``status_queue.used[5]``. Its
setup repair had fixed that path by two pin swaps, which read as +12.7 ps
because a net whose pins are swapped has no wire until it is routed (columns
cut to the pin swaps, WNS and worst endpoint)::

       Iter   |  Pin  |    WNS   |  Worst
       0*     |     0 |   -0.627 |  status_queue.used\[5\]$_SDFF_PP0_/D
       3*     |     2 |   12.743 |  control_3\[13\]$_SDFF_PP1_/D
    [INFO RSZ-0043] Swapped pins on 2 instances.

E11 (commit 34c9c75) ran setup repair before design repair, made the same two
swaps and was stopped before routing. E12 (commit d9c0d67) allowed only Vt
swaps and sizing and reached the path with five resized cells, but
``repair_design`` then stopped with ``RSZ-0074`` on a net that the resizing
had left without its global route. Commit 7166faa keeps design repair first
and gives the final round one setup repair by Vt and size alone, with 10 ps
of margin because no later round repairs what its routing loses. E13 is that
round on E7.

From E13's report::

    figure                       before        after
    setup_wns_ss_ps                -0.6          2.0
    hold_wns_ff_ps                  4.5          2.7
    max_slew_pins                     1            0
    changed_nets      79
    drc_violations    0

The setup repair reached the ``status_ready`` path by sizing alone (two cells
up, three Vt swaps), and it stayed at +11.9 ps after routing. The worst path
is now the enable of ``egress.gate`` at +2.0 ps.

Sign-off of E13
---------------

``make signoff`` at commit 7166faa ran the final stage, the GDS, the views,
the own checks and the whole sign-off command (4 jobs, 1,852 s) on E13::

    SIGNOFF FAIL tdi_lock (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    fail pending/port_skew/*: nothing fails under the pending row tdi_lock:clocks:port_skew/*: remove the row
    pass port_skew/func/SS/clk: 0.027904 ns (at most 0.05), status_queue.next_pointer[2]$_SDFF_PP0_/CLK at 0.4205, mean 0.4484; 0 of 1427 port registers over

The one failure is the pending row of the port skew item, which no longer
has a miss to cover. Commit 2bdb82d takes it out, and a whole ``signoff run
--record`` (8 jobs, 935 s) on the same files then gave::

    SIGNOFF PASS tdi_lock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds its figures.

================================== ================ ================
Sign-off item                      E5               E13
================================== ================ ================
Setup at SS (func)                 +8.7 ps          +2.0 ps
Hold, worst corner (func)          +4.5 ps          +4.3 ps
Slew pins at SS                    0                0 (worst 316.1 ps)
Port skew at SS / TT / FF          63.6 / 46.9 /    27.9 / 24.5 /
                                   38.6 ps          22.1 ps
Clock pin slew at TT               45.9 ps          45.2 ps
Router check, DRC deck, LVS        pass             pass
Static IR drop VDD / VSS           1.60% / 1.35%    1.60% / 1.35%
Power at TT                        123.9 mW         123.9 mW
================================== ================ ================

The own checks on E13: scan shift, latency 9, four-state reset and cell mix
(SLVT 346 of 82,724 cells) pass. The clock report passes at SS (port
registers within 27.9 ps) and fails at FF on the SRAM advance alone (63.7 to
103.7 ps against 45 to 90). The bus plan check fails the same 16 rules as on
P8. IR drop and power rest on the SRAMs' stated read powers and are
estimates.

Clean rebuild (E14)
-------------------

E14 ran ``make route`` in a clean clone at commit 284b4f6 and then ``make
signoff``, with the clone moved to the later commits of this record while its
ECO ran, so round 1 ran from commit 521330d and round 5 from 7166faa. Every
stage report up to detailed routing matched P8, G5 and R2 but for run times,
and the router again left no marker. The routed database read differently
before the ECO all the same, and the rounds then went their own way:

====================== ========== ========== ========== ========== ==========
Figure (E14)           Round 1    Round 2    Round 3    Round 4    Round 5
====================== ========== ========== ========== ========== ==========
Setup WNS before       -19.4      -3.4       -208.9     -94.0      -24.0
Setup WNS after        -3.4       -186.4     -94.0      -24.0      -18.5
Hold WNS at FF after   -8.0       +3.8       +2.8       +4.7       +2.6
Slew pins after        6          1          18         0          1
====================== ========== ========== ========== ========== ==========

R2 itself read -21.9 ps and 45 slew pins before round 1. In round 2 the hold
repair on the ``status_ready`` input again cost its setup paths, this time
186 ps at ``status_data[53]``, and the later rounds took it back only to
-18.5 ps on ``status_queue.used[5]``. The closing round found the same two
late leaves as in E7 and drove them from the same nets.

The own-checks step of ``make signoff`` then found the ECO stamp older than
the moved scripts and began the ECO again. The run was stopped there, so no
sign-off run was made on E14, and a clean ``make signoff`` that passes is
still open.

The first database that differed was the clock tree's. Written as DEF, R2's
and E14's differ in one line, the pin order of one tree net::

    <     - delaynet_26_clk ( clkbuf_leaf_1_clk_regs A ) ( clkbuf_leaf_4_clk_regs A ) ( clkbuf_leaf_3_clk_regs A ) ...
    >     - delaynet_26_clk ( clkbuf_leaf_2_clk_regs A ) ( clkbuf_leaf_90_clk_regs A ) ( clkbuf_leaf_1_clk_regs A ) ...

The clock tree stage sorted its port registers as database handles, whose
text is a memory address, and that order sets the order of its branch moves.
Commit 5fad721 sorts them by name. Two runs of the stage and of global
routing from P8, in separate clones, then wrote byte-identical databases,
with G5's global-route figures (no overflow, -6.7 ps setup at SS, -11.0 ps
hold at FF). The flow of that commit has not been run past global routing, so
``make`` now builds a layout other than E13's.
