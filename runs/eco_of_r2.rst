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
