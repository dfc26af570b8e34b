First placement at 1.0 GHz
==========================

Run P2 took the RTL of commit 80d4052 through synthesis, floorplan, power
grid, scan swap and placement with the scripts of commit 740e33a
(``make place``, 4 threads). Setup is estimated from placement at SS with
5% OCV, 10% on the SRAMs and 30 ps of uncertainty. Hold is reported at FF
and not repaired, since the clock tree does not exist yet.

From build/flow/reports/place.txt::

    row_utilization   0.4738
    utilization       0.5750
    std_cells         71241
    slvt_cells        233
    slvt_share        0.0033
    setup_wns_ss_ps   3.1
    setup_tns_ss_ps   0.0
    hold_wns_ff_ps    -2.3
    hold_tns_ff_ps    -398.5

    stage times (s)
      global_placement       1048
      repair_design           104
      repair_timing           159

The worst setup paths all end in the status queue::

     3.1  drain.count[7][0]         ->  status_queue.entry[1738]
     3.2  drain.retire[2]           ->  status_queue.lost_count[0]
     3.2  drain.node_valid[63]      ->  status_queue.entry[228]

They are the completion and retire records, which leave the drain tracker in
the east zone and reach the queue's second write port beside the west edge in
the same cycle. They meet timing now with little margin, and are the first
place to look if the clock tree costs slack. Registering the completion
record in the drain tracker would take them off the critical list, at the
price of one cycle of record latency, which the interface note would have to
state.

An earlier placement (run P1) of the RTL before commit 80d4052 ended at +1.1
ps, with the drain counts on its worst paths. A second placement of that RTL
with a changed floorplan ended at -4.9 ps, on the retire path into the
counts. Both were made while the flow scripts were uncommitted, and neither
can be rebuilt exactly from the repository.

========================== ============== ==============
                           P1             P2
========================== ============== ==============
RTL                        4e7e2e9        80d4052
setup WNS at SS            +1.1 ps        +3.1 ps
setup TNS at SS            0              0
hold WNS at FF, unrepaired -2.2 ps        -2.3 ps
placed standard cells      72,159         71,241
SLVT share                 0.54%          0.33%
========================== ============== ==============

The die is 298.35 x 119.34 um (2.5:1). The floorplan script sizes it from
the synthesized standard-cell area, with the scan flops' larger area
counted, plus the 22 macros at 56%. Taps, repair buffers and sizing took the
utilization from 56.0% to 57.5% of the core.

The static IR figures of the placement script are estimates with default
activity and the specification's SRAM powers: 1.58% on VDD and 1.33% on VSS,
worst point, fed from all of the M9 straps. The real check needs the
workload's activity and feed points at the bumps.

Run P3 repeated P2's placement with the scripts of commit 4d2f9c7. Global
placement now stops once the placer's congestion estimate is below 1.08,
because in P2 it stayed near 1.06 for 15 rounds while global routing of the
same placement (G2) had no overflow. Setup repair now aims 20 ps past zero,
because legalizing P2's repaired cells cost about 5 ps.

========================== ============== ==============
                           P2             P3
========================== ============== ==============
global placement           1,048 s        781 s
setup WNS at SS            +3.1 ps        +21.9 ps
setup TNS at SS            0              0
hold WNS at FF, unrepaired -2.3 ps        -2.3 ps
placed standard cells      71,241         71,194
SLVT share                 0.33%          0.67%
========================== ============== ==============

P3's worst paths are spread over the stations, the status output and the
range compares::

    21.9  configuration.header_2[8]  ->  data_3[40]
    24.9  drain.count[5][1]          ->  status_data[0]
    25.0  range.gen_slot[14] SRAM    ->  range.gen_slot[14].denied

Nothing here covers the clock tree, hold, routing or sign-off.
