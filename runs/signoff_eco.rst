Sign-off ECO on R21
===================

Sign-off run E30 on R21's final database failed on two groups, both about
clocks on the routed wires:

.. code-block:: text

   fail hold/shift/FF: -32.1 ps, scan_en -> stash.entry_stream[361]$_DFF_P_/SE, 19 endpoints
   fail port_skew/func/SS/clk: 0.08177 ns (at most 0.05), stash.entry_stream[161]$_DFF_P_/CLK at 0.5637,
        mean 0.4819; 6 of 1431 port registers over
   fail slew/func/TT: 69.886 ps (at most 60), range.gen_slot[0].range_slot.read_select_4$_DFF_P_/CLK;
        16 of 13035 pins over

Run R22 took R21's databases up to the Vt step unchanged (same
content stamps) and added the stages below, in R21's build folder.

Diagnosis
---------

We read R21's final database with its SPEF one corner at a time and walked
the clock path of every port register more than 30 ps off the mean.

- The late port registers (the four stash registers at the ends of scan
  chains, the status queue's read pointer and counts, ``status_data``, the
  ingress capture flag) all hang below ``clkbuf_2_1_0_clk``. That
  ``BUFx12f`` at x = 94 um drives 13 loads, twelve of them leaf buffers 45
  to 76 um to the west, and the wire to each takes 75 to 82 ps at FF. The
  tree stage balanced this star on the placement estimate.
- The wire from the clock port buffer to the root buffer ``clkbuf_0_clk``
  (160 um) takes 80 ps at FF. Every sink lies below it.
- The stash registers of the shift-mode hold misses are the same late
  registers. Their scan enables sit on the first buffer after the two delay
  cells at the ``scan_en`` pin, and their clocks come 73 ps after the mean at
  FF, which the port budget of ``scan_en`` counts from.
- The 16 slow clock pins are the loads of ``eco_clock_slew_net_028581``,
  below three ECO slew buffers stacked by rounds 1 to 3, each of which
  buffered the same group again at its centre. The loads form two clusters
  about 25 um apart, and the last buffer sits between them.

Largest wire delays of clock nets at FF (R21 final, own extraction):

====================== ============ ================ ======== ========
Net                    Driver       Load             Distance Wire
====================== ============ ================ ======== ========
clknet_3_0__leaf_...   BUFx16f      3 leaf buffers   118-136  89.8 ps
clknet_2_1_0_clk       BUFx12f      12 leaf buffers  45-76    75-82 ps
clock_port_net16395    BUFx16f      clkbuf_0_clk     160      79.9 ps
====================== ============ ================ ======== ========

Only the last two lie above a late port register.

Fix
---

Commit 25160a5 (with 7955668 and aa51531) adds the sign-off ECO stage
(flow/eco_signoff.tcl) and runs the Vt step again after it. The
specification's section Sign-off ECO gives the rules. On R21 the stage
put a ``BUFx16f`` repeater on the two nets above (the root wire's midway,
the star's at the centre of its twelve leaves), split the slow net in two,
repaired setup (20 cells, Vt and size) and hold (452 delay cells), and
routed 896 nets again with no marker left.

The first run of the stage stopped at fill (``DPL-0050 No fillers found for
RVTN``), because the Vt step leaves RVT clock buffers. The fill step now
takes the RVT fillers too. The routed result read -7.9 ps of setup at SS on
two paths from ``status_queue.next_pointer`` to ``status_data``, whose
capture clock came 47 ps earlier with the west repeater while a hold cell of
the ECO rounds stayed on the path. The second Vt step gave that hold cell
and one ``OR5x1`` their SLVT twins.

Figures
-------

R21 is the final database of E30. R22 is the second Vt step's database,
read by the clock report and the sign-off command (E31 beside the own
checks, then E32). Slack is the sign-off command's own.

============================== ================ ================= ============
Figure                         R21 (E30)        R22 (E31)         Limit
============================== ================ ================= ============
Setup at SS                    +6.6 ps          +6.8 ps           met
Hold, both modes, worst corner -32.1 ps (shift) +4.5 ps (func FF) met
Port registers from the mean   81.8 ps (SS)     33.4 ps (SS)      50 ps
Clock pin slew at TT           69.9 ps          49.5 ps           60 ps
Register mean at FF / SS       326.1 / 481.9 ps 289.5 / 446.9 ps  300 / 480 ps
SRAM advance at FF             64.1 to 141.2 ps 56.7 to 120.1 ps  45 to 90 ps
Own clock report, port window  58.8 ps (FF)     19.0 ps (SS)      30 ps
============================== ================ ================= ============

E31 failed only on the pending rows that no longer matched a miss and on
the views, which had not been handed off from R22, so every timing, clock,
layout and function check of the command passed on R22. With R22's views
handed off and those rows removed, E32 gave the command's verdict on R22:

.. code-block:: text

   SIGNOFF PASS tdi_lock: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

E32 ran in a clone outside the project's working area, where the sign-off
command finds no locked limits to compare, so its lock check did not apply. The own checks of R22 (run beside E31)
passed except the clock report, which still fails on the SRAM advance at
FF: the stream and context tables and range slots 4, 6, 8 and 10 lead the
register mean by 92 to 120 ps, against 45 to 90. Their read paths keep more
than 200 ps of setup at SS and their write hold more than 120 ps at FF.

SRAM advance trials
-------------------

Trial T23 put delay cells ahead of the SRAM taps inside the sign-off ECO,
judged on the placement estimate of the changed nets. That estimate put the
register mean at 267.3 ps at FF where the routed R22 reads 289.5 ps, so it
chose the wrong SRAMs (slots 1, 3, 4 and 6), and it was not adopted.

Trial T24 ran flow/eco_sram.tcl (commit 2df96df) on R22's second Vt step
database in a work folder, with one or two ``HB4xp67`` cells ahead of the
taps of the SRAMs leading by more than 85 ps. Both of its runs stopped in
detailed routing on DRT-1231, on a scan enable pin far from every new cell.
The record "SRAM clock ECO on R22" gives the diagnosis and the trials that
followed.

Not checked
-----------

- The sign-off ECO's own figures after extraction (+6.4 ps hold at FF) do
  not match a fresh session on the same database and SPEF (the second Vt
  step read -0.6 ps before its swaps). The seven nets the stage estimated
  may keep their estimates in that session, so its after column is not
  relied on; the Vt step's and the sign-off command's figures are.
- The placement estimate of the stage's changed nets read +6.0 ps of setup
  where the routed result gave -7.9 ps; the second Vt step covers that gap
  on R22 but not by design.
- R22 has not been rebuilt from an empty folder; its stages up to the Vt
  step are R21's, kept by content stamps.
