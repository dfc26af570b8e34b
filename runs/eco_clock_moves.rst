Bounded clock moves in the ECO
==============================

Run E24 routed the bus plan placement of P12b with setup and hold met, but
the sign-off command failed on slew and port skew, and the clock report on
the SRAM advance. All three misses trace to the ECO stage.

Causes
------

Port skew. The closing round (round 4) drives a late leaf of the tree from a
clock net within 20 um whose arrival puts its sinks back at the mean. It took
the nearest candidate however far it was from that arrival. Its own report::

    late_leaves       1 driven from an earlier clock net
      clkbuf_leaf_5_clk_regs   from delaybuf_52_clk   late   28.3 ps, off target 174.8 ps

The leaf then hung from the trunk's delay chain, and the five read-pointer
registers of the status queue on it came 182 ps before the register mean at
SS. Nothing after round 4 moves a leaf.

SRAM advance. Round 4 moved 17 taps. Three of them went to sources 25 to 40 ps
off their aim (slot 8, context and stream table), and ended 27 to 51 ps off.
The way 0 tap was not moved, but its source lost two taps and its advance
rose from 85.3 to 110.9 ps at FF.

Slew. Both nets that kept pins over 0.32 ns to the end had several slow
loads: a BUFx10 (``place12255``) with 31 loads across the central channel,
and a BUFx2 (``hold20790``) that the tree stage's hold repair put on
``scan_en``, with 41 stash scan enables. The rounds buffered only nets with
one slow load, and ``repair_design`` never took up either net.

Fixes
-----

Commit b177a1a:

- a leaf is moved only to a parent within 15 ps of its aim;
- a tap is moved only to a source within 10 ps of its aim and 10 ps nearer
  than its present one, and the final round (round 5) aims the taps again on
  round 4's extracted wires;
- a net with several slow loads gets one buffer at their centre, BUFx4 for up
  to 8 loads and BUFx8 above.

Trial T6 ran rounds 4 and 5 of b177a1a on E24's round-3 database (the same
inputs as E24 to that point), then the slew step and the final stage.

=========================================== ================ ================
Figure                                      E24              T6
=========================================== ================ ================
Round 4: leaves moved                       1 (174.8 ps off) 0
Round 4: taps moved                         17               12
Round 4: slew pins after routing            106              6
Round 5: setup at SS, after routing (ps)    +7.4             +6.0
Round 5: hold at FF, after routing (ps)     -1.1             +3.6
Round 5: slew pins after routing            64               0
Slew step: loads over 304 ps, before/after  108 / 62         2 / 0
Port registers from the mean at FF (ps)     -131.9           -15.6
SRAM advance at FF (ps)                     37.9 to 115.4    54.1 to 132.4
Sign-off slew pins over 0.32 ns at SS       25               0
Sign-off port skew at SS (ps)               182.3            within limit
Sign-off setup at SS / hold (ps)            +9.3 / +1.4      +6.0 / +3.8
=========================================== ================ ================

The sign-off figures of T6 are from ``signoff run --only
slack,clocks,electrical`` on its final database. Each group failed only on
its pending row, with nothing failing under it::

    fail pending/slew/*/*: nothing fails under the pending row tdi_lock:electrical:slew/*/*: remove the row
    fail pending/port_skew/func/*/clk: nothing fails under the pending row tdi_lock:clocks:port_skew/func/*/clk: remove the row

Commit 067943b removes both rows.

What T6 left
------------

Two SRAM taps stayed outside 45 to 90 ps at FF. The stream table's tap
(132.4 ps) found no free source within 10 ps of its aim in either round,
because taps handled before it in the same round had taken the three that
fitted, and a source takes one moved tap a round. The range slot 0 tap
was moved in round 5 from a source 78 um away to one 17 um away and came
43.5 ps early. The measured tap delay had counted 21.1 ps of input wire,
against 1.4 ps on the new wire, and the tap's own delay fell by 9.0 ps with
its faster input slew.

The slew step read -5.2 ps at SS on round 5's database, where round 5 read
+6.0 ps. The port budgets refer to the register nearest the mean clock
arrival, chosen when the SDC is read, and the slew step read the SDC before
the parasitics. With the SDC read after them it read +6.0 ps, as did the
sign-off command.

Commit 98e5d34 reads the SDC after the parasitics in the ECO rounds, the
slew step and the final stage, and scales the tap's input wire delay by the
distance to each candidate source. The tap's own delay is still taken as
measured. These two changes were not tried on T6; run R7 is their first run.

T6 ran in a work tree beside the build of R7, with 10 threads for the rounds
and 4 for the sign-off groups. Only the slack, clocks and electrical groups
were run on it.

Run R7 and E25
--------------

R7 is ``make signoff`` in a fresh clone from an empty build folder. It
started at commit e364ab8, and the stages from synthesis to detailed routing
repeated E24's reports (same stamps for synthesis to scan, same clock tree
and routing figures). The clone then took commit 98e5d34, and make was
started again in the same folder, which kept those stages by their stamps
and ran the ECO stage and everything after it. Before the sign-off run the
clone took commit 067943b, which changes only signoff/pending. Once the
views were written, make was stopped, and the own checks and the sign-off
run were started by hand, side by side (``signoff run -j 11``), to finish
within the session. A first attempt at the own checks through make with
``NUM_THREADS=2`` changed the floorplan stamp and rewrote the floorplan
database before it was stopped. No later database or check reads that file,
but the folder's floorplan stamp no longer matches the default setting.

=========================================== ================ ================
Figure                                      E24              E25
=========================================== ================ ================
ECO before round 1, setup at SS (ps)        -98.8            -121.5
ECO after rounds 1 to 5, setup (ps)         -44.8 ... +7.4   -50.0 ... -12.1
ECO round 5, hold at FF after routing (ps)  -1.1             -3.4
Taps moved, rounds 4 and 5                  17, none         8, 7
Sign-off slew pins over 0.32 ns             25               0
Sign-off port skew at SS (ps)               182.3            19.4
Sign-off setup at SS (ps)                   +9.3             -12.1
Sign-off hold (ps)                          +1.4             -1.4 at FF
Wire length (um)                            790,475          788,854
Own clock report, port registers at FF (ps) -131.9           -31.9
Own clock report, SRAM advance at FF (ps)   37.9 to 115.4    47.5 to 153.1
=========================================== ================ ================

E25 is the sign-off command's run on R7's final database: SIGNOFF FAIL with
27 groups passed and one failed::

    fail setup/func/SS: -0.012097 ns (at least 0), cmd_target[1]$_DFF_P_/QN to control_3[13]$_SDFF_PP1_/D; 2 of 27709 endpoints miss, by 0.01411 ns in all
    fail hold/func/FF: -0.001438 ns (at least 0), req_in_data[330] to data_1[330]$_DFF_P_/D; 5 of 27709 endpoints miss, by 0.003605 ns in all

Slew, port skew and the record now pass. The own checks pass but for the
clock report at FF: ``drain.retire[1]`` 31.9 ps before the mean (1.9 ps
over), and the stream table's tap at 153.1 ps of advance, the only tap
outside 45 to 90 ps.

The ECO started 22.7 ps worse than E24's, since the SDC is now read after
the parasitics and the port budgets refer to another register. Its rounds
then took a different course. Round 3 lost 8.7 ps on the reset replica
``configuration.rst_east`` into ``configuration.retire_errors``, whose path
holds an HB4 delay cell (89.7 ps) put in by hold repair, and round 4 took it
back to -21.7 ps. The transition judge was the worst path again after round
5, which repairs setup by Vt and size alone. Why round 3 lost the reset path
was not traced.

What was not done: no ECO round or scripted fix after E25, so its two setup
and five hold misses stand in signoff/pending with the clock report. A
slack-only sign-off run on E25's database with the new rows gave OPEN for
the slack group, so the rows match its misses.
