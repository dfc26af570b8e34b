First synthesis and the range slot count
========================================

The full RTL (commit 4e7e2e9, 16 range slots) was synthesized with
``flow/synth.tcl`` at SS on LVT cells, and timed with ideal clocks, 5% OCV and
10% on the SRAMs. The same script was then run with ``RANGE_SLOTS`` set to 12
through a Yosys parameter, to see what the slot count is worth.

============== ======= ============ ============= ===============
Range slots    Macros  Cells        Area, um2     Flops
============== ======= ============ ============= ===============
16             22      67,655       17,627        12,957
12             18      65,791       16,046        not counted
============== ======= ============ ============= ===============

The area column includes the SRAMs (9,300 um2 for 22 macros).

Both counts are far above the planned 46,000 cells. Four slots are worth only
1,864 cells, so the slot count cannot bring the block near the plan. The excess
sits elsewhere:

- the drain tracker alone is about 22,000 cells, with 128 counts, their
  update logic and the 128-way muxes of its flags;
- about 12,000 inverters follow the flip-flops, because every ASAP7 scan flop
  has only a QN output;
- the status queue holds 2,191 flops.

We keep ``RANGE_SLOTS`` at 16. Taking 12 would come nearer to 46,000 by
2.8%, but it removes a quarter of the locked ranges of every interface and
does nothing about the cause. The cell count stays open against the plan's
estimate. It is well inside the specification's ceiling of 92,000 cells.

Worst setup endpoints at SS, ideal clocks::

    +24.3 ps  configuration.control_8[2]  ->  drain.count[1][4]
    +25.8 ps  configuration.control_8[2]  ->  clock gate enable of a drain count
    +35.2 ps  configuration.control_8[2]  ->  drain.count[5][0]

Hold at FF was -17.7 ps on input ports and SRAM inputs, as expected before
any placement or repair.
