Clock tree trials
=================

The clock tree stage was developed on the placement of run P3 (RTL 80d4052),
stopping after the tree and measuring it with ``flow/clock_report.tcl`` at SS
and FF, one corner a session, with placement parasitics. No timing repair ran
in these trials. Figures are in ps. The SRAM figures rest on the typical-only
SRAM model and are estimates.

Trunk with clock net repair (T1)
--------------------------------

A buffer at the clock pin drove a trunk to one buffer below each pin channel,
and ``repair_clock_nets`` split the long wires. The register tree came out at
a mean insertion of 262 at FF and 422 at SS, and the SRAMs at 110 to 275 at
FF, so their advance ran from -13.4 to 152.0::

    sram_advance_min_ps   -13.4
    port_offset_worst_ps  58.8  credit_out[6]$_SDFF_PP0_
    register_skew_ps      96.7

Timing repair after this tree started at -183.9 ps, at the inputs of
``lookup.gen_way[3]``, whose clock came 246 ps early at SS. A single trunk
cannot follow a register tree that is 60 ps deeper at the east end than at
the west end, and the repair of the clock nets added buffers to the register
tree too.

Taps from the register tree (T2, T3)
------------------------------------

The SRAMs were then tapped from the ungated part of the register tree, at
the level whose arrival gives the wanted advance. With one tap for each pin
channel and band, chosen on late arrivals at SS, the advance at FF ran from
12.9 to 75.5. The two macros of a stack differ by up to 30 ps on one net, and
the SRAM nets are mostly wire, whose delay shrinks less from SS to FF than
the register tree's. With one tap for each SRAM, chosen on FF arrivals and
chosen again with each tap's measured delay, the advance at FF ran from 51.3
to 76.1 (stage log).

Port register branches (T4, T5)
-------------------------------

The status and credit registers by the west pins hung from leaf buffers up
to 67 ps late at FF. Driving each such leaf from the tree net whose arrival
cancels the offset (T4) brought every port register at FF within 24.1 ps,
but the two clock gates of payload ranks 1 and 9, 656 and 663 registers, were
still 38 ps early at SS, with 214 registers outside the 30 ps window. Moving
the clock gates the same way (T5) left none outside:

=========================== ======= ======= ======= =======
Figure                      T4 FF   T4 SS   T5 FF   T5 SS
=========================== ======= ======= ======= =======
Mean insertion              276.6   440.7   277.9   443.1
Register skew               90.9    120.0   90.9    120.0
Worst port register offset  -24.1   -38.0   -18.4   -20.5
Port registers outside 30   0       214     0       0
Smallest SRAM advance       50.5    82.2    56.6    82.5
=========================== ======= ======= ======= =======

Hold after the tree
-------------------

On T5, with ``scan_en`` free so that shift paths count, 6,364 endpoints miss
hold at FF, 4,135 of them scan inputs, and the worst by 101.2 ps::

    28.16  233.57 ^ clkbuf_leaf_38_clk_regs/Y (BUFx8_ASAP7_75t_L)
    33.17  267.60 v drain.armed[12]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   106.70  348.16 ^ clkbuf_leaf_17_station_6.gate.gated_clk/Y (BUFx8_ASAP7_75t_L)
   -101.23   slack (VIOLATED)

One leaf buffer of payload rank 6 takes 107 ps, and 36 of 457 leaf nets span
more than 60 um, up to 130 um, with clusters of 20 sinks within 40 um. The
payload ranks are spread over most of the die in this placement, so their
gated trees are wide. The committed stage uses clusters of 16 sinks within
30 um, and the placement is to follow the bus plan, which keeps each rank in
a strip.

Not run: timing repair, routing and extraction on these trees.
