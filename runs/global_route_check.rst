Global route check of the first placement
=========================================

Run G2 routed the P2 placement globally with ``flow/groute.tcl`` (commit
with this record), signals on M2 to M7 and the clock on M4 to M7, as a check
of the floorplan and grid before any clock tree work. The router finished
with no overflow, so the bands and channels carry the payload with the grid's
M6 pads in place (DR10, second review case 5).

From build/flow/reports/groute.txt::

    overflow          0
    setup_wns_ss_ps   -70.7
    setup_tns_ss_ps   -25394.8
    hold_wns_ff_ps    -2.0

Setup with the routed wire lengths is 74 ps worse than the placement estimate
(+3.1 ps). Every one of the worst paths is a status record on its way from the
drain tracker in the east zone to the status queue beside the west pins::

    -70.7  drain.count[48][1]  ->  status_queue.entry[871]
    -69.9  drain.count[48][1]  ->  status_queue.entry[806]
    -69.0  drain.count[48][1]  ->  status_queue.entry[1001]

The path runs from a count through its zero detect, the 128-way selection of
the retire's interface, the retire record's valid and the queue's room logic,
and then fans out to the write enables of 32 entries across most of the die
width. The interface note lets the record be written in the cycle of the
retire, which is what ties the east zone to the west queue in one cycle.

The fix to try next is to register the retire and completion records in the
east zone and write them into the queue one cycle later. Both classes can
wait a cycle, since the completion record waits in its bitmap anyway and the
retire record is lossy, but the interface note fixes the cycle in which they
enter the queue, so the note, the reference models and the bench change with
it. Setup repair after global routing, which the flow does not do yet, is the
other lever.

Not run: the clock tree, detailed routing and extraction. These slack
figures are global-route estimates.
