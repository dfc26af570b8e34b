Stations placed by script
=========================

Region constraints for the bus plan made the placer diverge or left global
routing unfinished (records "Placement regions for the bus plan" and
"Placement with the stacks apart"). Trials P9a to P9d tried another way on
the same netlist and floorplan as P8 (RTL d128f02, scan database of E21), in
a work tree beside the clean run R5, 4 threads. None of their scripts is in
the flow.

Method
------

After the first global placement, a script moved every register of the bus
plan's stations (8,818 in all, found by clock gate or by name as the check
finds them) to the nearest free site inside its x range, and fixed it.
Global placement then ran a second time around the fixed registers, and they
were released before repair and legalization. The payload ranks took
consecutive parts of their ranges, so that every bit runs west to east:
rank 2 from 10.0 to 61.6 um (the way pin channel), rank 3 to 98.8 um, rank 4
to 136.1 um (the west slot pin channel), rank 5 to 168.7 um, rank 6 to the
east face of the slots, and ranks 7 and 8 one half of the east zone each.
The section edges came from the macro columns.

The trials differ only in how densely the registers were packed:

- P9a: the nearest free site, no limit.
- P9b: at most 45% of a row's length inside the range taken by registers.
- P9c: the same at 25%.
- P9d: 25% of each 10 um piece of a row, so that the limit holds locally.

Results
-------

The bus plan check passed all 46 rules on every trial, against 30 on P8.
Timing at placement was better than P8's, and the clock tree stage of P9a
ended at -12.3 ps of setup at SS against -102.0 ps for the same stage of
E21's build. Global routing failed.

=============================== ========= ========= ========= =========
Figure                          P8        P9a       P9b       P9d
=============================== ========= ========= ========= =========
Bus plan rules failing          16        0         0         0
Setup WNS at placement (ps)     +27.2     +47.9     -         -
Setup WNS after the tree (ps)   -102.0    -12.3     -         -
HPWL after legalization (um)    -         654,466   -         -
Density, x 20-40, y 40-60 um    54%       92%       85%       87%
Global-route overflow           0         stopped   33,437    not run
=============================== ========= ========= ========= =========

P9a's global route stage was stopped after 28 minutes without an entry in
its log, as P7's had been. P9b was routed in a short script with
``-allow_congestion`` and 20 extra iterations::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    probe setup_wns_ss -770.7397528799662

Its congestion report lists 7,682 edges, with an overflow of 19,286
horizontal and 14,151 vertical tracks. Every one of them lies west of
x = 80 um: in the west zone at all heights, and over the way macros, where
only M6 runs east-west. The slot field and the east zone have none.

Diagnosis
---------

The density figures are for the 20 by 20 um bin at the east end of the west
zone, beside the way channel, after legalization. In P8 the area from 20 to
40 um and from 40 to 80 um held mostly the stash (204 um2), and the status
queue sat between 53 and 166 um. With the queue (2,175 registers and their
32-to-1 read multiplexers) in the west zone, the same area held 471 um2 of
queue cells and 127 um2 of other logic in P9c. Limiting the register share (P9b to
P9d) spread the registers but not their logic, and the bin stayed above 85%.
The 256 data bits of each band cross the ways over their M6 between rank 2
in the west zone and rank 3 in the tables, as the bus plan intends, and that
adds the congestion over the way macros.

The trials point at the west zone's area, not at the method. The bus plan
fills the west zone to 1,888 of 2,437 um2 by its own estimate, and the queue
is the largest part of it. A fix needs either a smaller queue in the west
zone or a queue region that the plan moves east of the ways, and both are
changes to the frozen design or its plan, so they were not tried.

Not run: the clock tree, global route and later stages of P9b to P9d, the
global route of P9c, and any routed timing. P9d's register step took
10 minutes in Tcl, which CI could not afford as written.
