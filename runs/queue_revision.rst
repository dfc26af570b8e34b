Status queue west of the slot gap
=================================

Trials P9a to P9d met every bus plan rule with the station registers fixed
by script, but global routing overflowed west of 80 um with the status queue
in the west zone (record "Stations placed by script"). These runs revise the
queue's region on that evidence and bring the fixed stations into the flow.
RTL d128f02 and the scan database of this session's build are the same for
all of them.

Revision
--------

Where the placer is free it puts the queue between 54 and 155 um, east of the
west zone, and the stash in the west zone. The first global placement of this
session shows it, with 7 of the queue's 2,176 registers east of 156.77 um. The
bus plan now gives the queue and its grant the core west of the slot gap
(2.16 to 156.77 um), and the stash the west zone (tdi_lock bus plan, Revision
of the status queue). The queue's position costs no tracks, because its
records come from the east zone and its head leaves at the west pins.

``flow/stations.tcl`` is new. After the first global placement it moves the
8,818 station registers to free sites inside their ranges, fixes them, runs
global placement again and releases them. It takes about 10 seconds, against
10 minutes for P9d's script.

Trials P10a to P10d
-------------------

The trials ran in work trees from one saved first placement, 4 threads each.
The payload ranks were spread evenly by x over parts split at the pin
channels and at the middle of the slot gap. They differ in the register
share, the largest part of a row that registers may take.

=============================== ========= ========= ========= =========
Figure                          P10a      P10b      P10c      P10d
=============================== ========= ========= ========= =========
Register share                  0.45      0.30      0.60      0.60
Bus plan rules failing          0         -         0         0
Setup WNS at placement (ps)     +20.3     -         +25.3     +28.2
Setup WNS after the tree (ps)   -2.0      -         +16.3     -54.7
Hold WNS at FF after the tree   -32.1     -         -0.8      -1.1
Global-route overflow           stopped   -         20        not run
=============================== ========= ========= ========= =========

- P10b stopped in the register step::

      stations: no free slot for data_3\[653\]$_DFF_P_ between 61.551 and 102.983 um

- P10c overflowed by one track on 20 horizontal edges, all in the gcell
  column at x = 140.79 um, y = 45.0 to 63.3 um. That is the central channel
  of the west slot pair, just east of its pin channel.
- P10a's global route stage was stopped after 68 minutes, in its repair step
  after the first route had finished. Its overflow was not recorded.
- P10d also held the registers that ``status_ready`` reaches (the head
  ``status_data`` and ``status_valid``, the read pointer and the counts) to
  the west zone. Its worst path after the tree was ``status_ready`` to
  ``status_data[2]`` at -54.7 ps, with a hold buffer on it, against +17.5 ps
  for the same input in P10c. That split was dropped.

Placements P11a and P11b
------------------------

Commit c0e8191 put the step into the placement stage, and spread each rank
over the free sites of its part, not over x alone. Both runs were ``make
signoff`` in clones, P11a at that commit (share 0.60) and P11b with a share
of 0.45.

=============================== ========= =========
Figure                          P11a      P11b
=============================== ========= =========
Bus plan rules failing          0         0
Setup WNS at placement (ps)     +26.2     +24.0
Setup WNS after the tree (ps)   -43.9     +14.2
Hold WNS at FF after the tree   +3.4      +4.9
Global-route overflow (tracks)  48        15
Overflowing edges               38        13
=============================== ========= =========

The global route stage stopped on both::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All of P11b's 13 edges lie in the gcell column at x = 148.2 um, y = 46.7 to
64.4 um, and 33 of P11a's 38 in the column at x = 140.79 um, both in the
central channel of the west slot pair. Of the 254 nets that the congestion
report names for P11b, 57 are the payload nets ``data_4`` and ``data_5``, and
most of the rest are buffers and logic. P11a's worst path after the tree was
``configuration.control_8[1]`` to the enable of egress's clock gate.

Diagnosis
---------

Rank 4 ended at the west slot pin channel (136.1 um) and rank 5 took the
rest of the west slot pair and half the slot gap. In the slot pairs only the
central channel has rows, so about 800 registers of ranks 4 and 5 sat in a
channel 27.6 um tall, and most of the wires between them ran along it
instead of over the bands. The section placement (P11a) shows the west slot
pair as the densest section of the core at 0.64.

Placements P12a and P12b
------------------------

Commit 36c8790 gives rank 4 the span from the table pin channel to the slot
gap, rank 5 the slot gap, whose rows run the full height of the core, and
rank 6 the east slot pair, with a share of 0.45. This is the split of design
review case R4.1. P12a ran that commit. P12b also held the queue west of the
slot pairs (2.16 to 115.34 um), inside its region, which commit cb4ea4a then
took into the flow unchanged, so P12b is the placement of that commit.

=============================== ========= =========
Figure                          P12a      P12b
=============================== ========= =========
Bus plan rules failing          0         0
Setup WNS at placement (ps)     +25.8     +24.0
Density, west slot pair         0.64      0.30
Density, ways / tables          0.54/0.55 0.65/0.63
Setup WNS after the tree (ps)   -60.7     -19.5
Hold WNS at FF after the tree   +3.0      +6.7
First global route              stopped   302 s
Global-route overflow           -         0
=============================== ========= =========

In P12a rank 5 left the west slot pair's channel but more of rank 4 and the
end of the queue stayed there, so its density did not change, and the first
global route had not finished after 33 minutes when it was stopped. P12b's
first route took 5 minutes. Its stage report::

    overflow          0
    setup_wns_ss_ps   -67.3  (before repair -193.1)
    hold_wns_ff_ps    -40.0  (before repair -88.7)
    hold_tns_ff_ps    -5615.2

The worst setup paths after the stage are the transition judge
(``cmd_interface[5]`` to ``control_3[13]``, -67.3 ps), which the bus plan
names as the path to watch, and ``status_ready`` to ``status_data[48]``
(-45.9 ps). Both are left to the post-route ECO, as R1's -145.9 ps were.
These figures are worse than those of P8's global route (G5: -6.7 ps of
setup and -11.0 ps of hold at FF).

Routing and sign-off of P12b (R6, E24)
--------------------------------------

P12b's ``make signoff`` went on without a stop or a hand edit: detailed
route, the five ECO rounds, the slew step, the final stage, GDS, views, the
own checks and the whole ``signoff run``. Its clone took the synthesis,
floorplan, grid and scan databases of this session's build by their content
stamps, so it did not start from an empty folder. Detailed routing took
994 s with no violation. The ECO rounds, from the stage's own extraction:

===== ============= ============= ============== ==============
Round Setup before  Setup after   Hold FF before Hold FF after
===== ============= ============= ============== ==============
1     -98.8         -44.8         -24.9          +1.4
2     -44.8         -20.5         -8.3           +2.8
3     -20.5         -7.5          +2.8           +3.4
4     -7.5          +5.7          +3.4           -1.5
5     -4.0          +7.4          -1.5           -1.1
===== ============= ============= ============== ==============

The transition judge (``cmd_interface[5]`` to ``control_3[13]``) was the
worst path until round 4, with ``control_3[13]`` at 75.5 um and the drain
tracker in the east zone. The sign-off command then gave::

    FAIL  electrical   7 of 13 items passed, 631 s
            fail slew/func/SS: 25 pins over; worst _069106_/B 0.3328 ns (at most 0.32), _069010_/B 0.3326 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 632 s
    FAIL  clocks       7 of 10 items passed, 1211 s
            fail port_skew/func/SS/clk: 0.18234 ns (at most 0.05), status_queue.next_pointer[2]$_SDFF_PP0_/CLK at 0.2663, mean 0.4486; 5 of 1427 port registers over
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 7.9047e+05, recorded as 7.3006e+05 (within 1.46e+04)
    SIGNOFF FAIL tdi_lock (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============================== =============== ===============
Figure                          E23 (P8)        E24 (P12b)
=============================== =============== ===============
Bus plan rules failing          16              0
Setup WNS at SS, sign-off (ps)  +10.2           +9.3
Hold WNS, sign-off (ps)         +4.3            +1.4
Slew pins over 0.32 ns at SS    0               25
Port registers over 50 ps       0               5
Wire length (um)                730,333         790,470
Cells placed                    82,788          81,836
SLVT cells                      248             320
Utilization after routing       62.07%          61.75%
Power at TT (mW, estimate)      123.99          123.71
Sign-off groups failing         0               3
=============================== =============== ===============

Every own check passed but the clock report, which fails on the same five
registers (131.9 ps before the mean at FF, against 30) and on the SRAM
advance at FF (37.9 to 115.4 ps, against 45 to 90). Scan shift, latency on
the final netlist (9 cycles), four-state, cell mix and the bus plan (46 of
46) passed.

The five early port registers are the queue's read pointer, which
``status_ready`` reaches. They share the leaf ``clknet_leaf_5_clk_regs`` with
12 other registers. Neither the tree stage's port branches nor the ECO's
port-register step brought that leaf to the mean, and why was not traced.
The worst slew miss is a load whose driver the slew step had already swapped
to SLVT, and several others are scan enables of the stash. Both need a step that this
session did not write, so the misses stand in signoff/pending with these
figures, and E23 stays the last run with SIGNOFF PASS.

Not run: the clock tree and global route of P10b and P10d, the routed timing
of any P10, P11 or P12a placement, and a run of the current flow from an
empty folder.
