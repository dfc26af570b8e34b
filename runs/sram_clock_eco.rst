SRAM clock ECO on R22
=====================

R22 meets every check of the sign-off command (E32), and its own clock
report fails one figure: eight SRAM clocks lead the register mean by more
than 85 ps at FF, six of them by more than the window's 90 ps.

.. code-block:: text

   sram_advance_min_ps   56.7
   sram_advance_max_ps   120.1
   fail                  SRAM advance 56.7 to 120.1 ps at FF, outside 45.0 to 90.0 ps

The SRAM clock ECO (flow/eco_sram.tcl, ``make eco-sram``) works on R22's
second Vt step database with its SPEF and gives those SRAMs a later clock.
Every trial below ran in R22's build folder at 14 threads, and only T28's
result is read by the final stage (section Into the flow).

The router's stop on a kept wire
--------------------------------

The first trials (T24, commit 2df96df) put ``HB4xp67`` cells ahead of the
taps and stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin stash.entry_context\[305\]$_DFF_P_/SE does not have access point

We read the database around that flop in work sessions:

- The ``SE`` pin of ``SDFHx1`` has two M1 parts joined by an M2 bar. Its
  one preferred access point lies on the east M1 part, at
  (32.913, 50.139) um. The routed wire of its net (``net16334``, 54 pins)
  meets the pin on the M2 bar at x = 31.920 to 31.941 um, about 1 um west
  of that point. The sign-off ECO left this wire as it was in R21.
- The access points were the same before and after the edits: a fresh
  pin access on the unedited database moved no net's preferred access
  points, and after the edits only the 14 nets of the new cells and of
  the taps' parents counted as changed. ``net16334`` kept its wire up to
  detailed routing.

The router raises DRT-1231 when a pin that it must connect in a routing
window has none of its access points inside that window. The window that
holds the wire's end on the M2 bar but not the access point stops it. Why
the sign-off ECO's route over the same wire did not stop was not found.

The ECO routing procs now catch DRT-1231, take the wire off the net named
in the message and route again, up to four times. In each trial below the
first attempt stopped on the same pin and the second routed through
(``rerouted_nets 1 net16334``).

Where the delay goes
--------------------

================================ ====== ======= ====== ====== ========================
Trial                            Nets   Markers Setup  Hold   SRAM advance at FF
================================ ====== ======= ====== ====== ========================
R22 (before)                     -      0       +6.8   +3.0   56.7 to 120.1
T25 cells ahead of the tap       14     42      +3.9   +1.5   49.5 to 93.0
T26 cells after the tap, at tap  19     12      -85.8  -47.0  -28.9 to 84.1
T27 cells at the SRAM clock pin  19     164     -102.4 -43.4  -37.3 to 84.1
T28 tap twin, cells before it    20     14      +6.8   +2.9   56.7 to 88.7
================================ ====== ======= ====== ====== ========================

Nets are those routed again, markers those the router left after its last
iteration, and slack is the stage's own at SS (setup) and FF (hold) in ps.

- T25 takes the tap's input off a net of the register tree. That net is
  routed again whole, and three tree nets (``clknet_1_1_0_clk``,
  ``delaynet_49_clk``, ``delaynet_56_clk``) came out different: range slot
  2 moved from 78.0 to 93.0 ps and slot 0 from 75.8 to 88.7 ps, neither of
  which had a delay cell, and the register clocks on them moved too. The
  router left 42 markers, 30 of them shorts between the three tree nets
  and kept wires, and did not remove them in 60 iterations.
- T26 and T27 keep the tree. The other 14 SRAMs move by at most 1.9 ps.
  But an ``HB4xp67`` cannot drive an SRAM clock pin: the eight cells are
  over their capacitance limit and add 95 to 150 ps, and slack breaks on
  the SRAM paths. At the pin (T27) the new wires also leave 164 markers
  among the macro pins.

Trial T28 therefore keeps the tree and the tap, and gives each SRAM a twin
of its tap beside the tap, which drives the SRAM's clock wire as the tap
did. Delay cells go between tap and twin, one for each 30 ps that the
advance lies above 70 ps after the twin's own 15 ps, so four of the eight
SRAMs get the twin alone. Every SRAM came inside the window and slack and
slew held:

.. code-block:: text

   range.gen_slot[10]   119.0 ps  1 delay cell    73.9
   range.gen_slot[4]     92.3 ps  twin alone      88.1
   range.gen_slot[6]     94.9 ps  twin alone      88.7
   tables.context_memory 111.3 ps 1 delay cell    57.3
   tables.stream_memory 120.1 ps  1 delay cell    74.6

The twin alone gave 4 to 14 ps, less than the 15 ps assumed, so slots 4
and 6 stay within 1.9 ps of the window's edge. The route left 14 markers,
all between the new SRAM clock nets and kept wires (among them the tree net
``delaynet_56_clk``). A new stage (flow/eco_clean.tcl) takes the wires off
both nets of every marker that the ECO route leaves, routes them again
together, and fails if a marker remains. On T28 it routed the 12 nets of
the 14 markers again and left none.

Into the flow (R23)
-------------------

The final stage now reads the clean-up stage's database. R23 is R22's build
folder with the SRAM clock ECO of 7c36009 and its clean-up, and the final
stage, GDS, views and own checks run again on them. Its clock report passes
at both corners:

.. code-block:: text

   corner FF  insertion_mean_ps 289.5  port_offset_worst_ps 13.3  sram_advance 56.7 to 88.7  result pass
   corner SS  insertion_mean_ps 446.9  port_offset_worst_ps -19.0 sram_advance 56.5 to 141.7 result pass

The register mean and the port registers did not move, because no net of
the register tree but ``delaynet_56_clk`` was routed again, and that one by
the clean-up stage. The final stage reads +6.8 ps of setup at SS and
+3.3 ps of hold at FF.

With R23's views handed off, ``make signoff SIGNOFF_FLAGS=--record`` ran the
own checks beside sign-off run E33:

.. code-block:: text

   build/flow/reports/clock_SS.txt:result                pass
   build/flow/reports/clock_FF.txt:result                pass
   scan-sim: PASS, 8 chains of 1629 to 1630 flops hold all 13033 scan flops, 6584 shift cycles with no bit lost or unknown
   gate-latency: PASS, latency_cycles 9 and BENCH PASS in the workload run on build/flow/final.v
   cell-mix: PASS, SLVT at most 35% of cells, 2.5:1 outline of 298.350 x 119.340 um
   SIGNOFF PASS tdi_lock: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

============================== ================= =================
Figure                         R22 (E32)         R23 (E33)
============================== ================= =================
Setup at SS                    +6.8 ps           +6.8 ps
Hold, both modes, worst corner +4.5 ps (func FF) +4.4 ps (func FF)
Port registers from the mean   33.4 ps (SS)      33.4 ps (SS)
Clock pin slew at TT           49.5 ps           49.5 ps
SRAM advance at FF             56.7 to 120.1 ps  56.7 to 88.7 ps
Cells in the final database    84,738            84,750
Own clock report               fail              pass
============================== ================= =================

E33 ran in a clone outside the project's working area, where the sign-off
command finds no locked limits to compare, so its lock check did not apply.

Not checked
-----------

- R23 was not built from an empty folder; its stages before the SRAM clock
  ECO are R21's and R22's, kept by their content stamps.
- The delays per cell (30 ps for ``HB4xp67``, 15 ps for the twin) are
  estimates, not measured on these nets.
- The cause of the router's stop on ``net16334`` is not found; the retry
  treats it.
