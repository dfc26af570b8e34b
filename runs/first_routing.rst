First clock tree and routing
============================

Run R1 takes the P4 placement (RTL d128f02) through the clock tree stage (C1,
scripts of commit 600bd50), the global route stage (G4, commit d1156f1) and
detailed routing (commit 774e455, ROUTE_THREADS 14), all with 4 threads except
detailed routing. Slack figures of C1 and G4 are estimates from placement and
global-route parasitics.

Clock tree (C1)
---------------

From build/flow/reports/cts.txt and the clock report at SS and FF::

    setup_wns_ss_ps   12.4      hold_wns_ff_ps  -34.2   hold_tns_ff_ps -1081.8
    FF  insertion_mean_ps 260.6  register_skew_ps  83.1  sram_advance 57.5 to 83.1
    SS  insertion_mean_ps 416.9  register_skew_ps 130.6  sram_advance 86.9 to 147.5
    port_offset_worst_ps  -30.4 (FF), -51.7 (SS)  req_out_data[345]$_DFF_P_

The insertion targets (300 ps at FF, 480 at SS) and the SRAM advance at FF
(45 to 90 ps) are met. One port register of the 1,428 lies outside the 30 ps
window, so the clock report fails. Hold repair with ``scan_en`` freed found
10,502 endpoints, put in 790 buffers and stopped at -41.5 ps on a scan enable
(``stash.entry_stream[360]/SE``), whose paths then also need setup at 1 GHz.
The global route stage has since repaired hold with ``scan_en`` held at 0,
since the scan inputs' hold checks apply whatever its value.

Global route (G4)
-----------------

The first version of the stage repaired inside an incremental route and
stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (328, 68) usage=65535 limit=3300

The stage now repairs on the global-route parasitics, legalizes and routes
again in full. From build/flow/reports/groute.txt::

    overflow          0
    setup_wns_ss_ps   -133.5  (before repair -173.7)
    setup_tns_ss_ps   -133.5
    hold_wns_ff_ps    -19.9  (before repair -46.8)
    hold_tns_ff_ps    -243.8
    global_route 1536 s, repair 608 s, global_route_again 657 s

Repair on the first route's parasitics reached +10.0 ps of setup and +5.0 ps
of hold (738 hold buffers). The second route then left one setup path at
-133.5 ps (``range.gen_slot[3].range_slot.read_select_4`` to ``data_5[3]``,
every other path above +4.5 ps) and hold misses up to 19.9 ps, most of them on
scan inputs. These are for the post-route ECO, which is not written yet.

Detailed route (R1)
-------------------

The first detailed route took about an hour with 12 threads and ended with 8
violations, then fill stopped the stage before the database was saved::

    [INFO DRT-0199]   Number of violations = 8.
    [ERROR DPL-0050] No fillers found for SLVTN.

The route stage now saves the database before fill and fills with the
fillers of both flavors. All 8 violations were M4 spacing at the seam of two
stacked 128x64 range slot macros, between the lowest pin of the upper macro
and the obstruction of the lower one::

    violation type: Metal Spacing
        srcs: inst:range.gen_slot\[14\].range_slot.memory.memory net:range.gen_slot\[15\].range_slot.entry\[0\]
        bbox = (205.3290, 23.7600) - (205.3530, 23.8080) on Layer M4

The stacks abut with no gap. A gap of a few M4 tracks between the two macros
of each stack is the fix to try, since the core height leaves room for it.

The second detailed route took 3,537 s with 14 threads and ended with the
same 8 markers, and no antenna violation (the kit's LEF has no rules). The
final stage extracted parasitics and wrote the database, netlist and DEF; the
GDS stream needed ``GDS_ALLOW_EMPTY`` from the environment (the next commit).

The sign-off command then ran on the routed database group by group. From
build/signoff-timing.log and signoff-decks.log::

    fail setup/func/SS: -0.14592 ns ... read_select_4$_DFF_P_/QN to data_5[3]$_DFF_P_/D; 2 of 27709 endpoints miss
    fail hold/func/FF: -0.031375 ns ... header_2[95]$_DFF_P_/QN to tables.owner_3[4]$_DFF_P_/SI; 80 of 27709 endpoints miss
    fail slew/func/SS: 84 pins over; worst data_5[146]$_DFF_P_/D 0.436 ns (at most 0.32)
    fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 27.423 um ...

==================================== ================ =====================
Check                                Result           Figure
==================================== ================ =====================
size, structure, equiv, rtl,         pass
crossings
placement, grid, macros, power       pass             124 mW
ir                                   pass             1.61% VDD, 1.35% VSS
gatesim                              pass             24 of 24
parasitics, corners                  pass
slack                                fail             setup -145.9 ps, hold
                                                      -31.4 ps at FF
electrical                           fail             84 slew pins at SS
lvs                                  fail             11 M2 shapes missing
antenna                              not applicable   kit has no rules
routing, drc, clocks, sdc,           not finished
constrained, exceptions, goals
==================================== ================ =====================

The own checks on the final netlist and database all ran. The scan shift
simulation passed (8 chains of 1,629 to 1,630 flops, no bit lost), as did the
latency check (9 cycles), the four-state check and the cell mix (82,022
cells, SLVT 0.26%, 61.85% utilization in the 298.35 x 119.34 um outline). The
clock report failed with extracted parasitics: at SS 49 port registers lie
outside 30 ps of the mean (worst ``req_out_data[345]`` at -60.8 ps) and the
register skew is 172.1 ps, and at FF the SRAM advance reaches 93.4 ps against
the 90 ps ceiling.

The setup path, the hold misses and the slew misses are for a post-route ECO
on this database, which is the next step. The slew misses sit on nets that
timing repair changed after the first global route and that were then routed
again, so repair saw them without their routes (EST-0026).
