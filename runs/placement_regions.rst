Placement regions for the bus plan
==================================

The placement of run P4 broke 16 of the 46 rules of the bus plan check:
station registers of every payload rank outside their sections, the status
queue east of the west zone and the credit sum at the east end. Global
placement had no region constraints, so it placed registers by wire length
and timing alone. Runs P5a to P5c placed the same netlist (RTL d128f02) with
regions set by ``flow/regions.tcl`` before global placement, 4 threads each.

INCLUSIVE regions were tried first, but neither placer honours them. Global
placement still keeps other cells out (the fixed area grew by 4,248 um2 for a
4,449 um2 region, GPL-0017), and detailed placement puts no other cell on a
region's rows whatever its type. Global placement also holds a group to its
region's bounding box, ignoring the macros inside, and charges every
placement blockage to every region's free area, which gave the port strips a
target density of -0.14 (GPL-0302). The regions are therefore combs of single
rows (row r belongs to a region when r mod 12 is one of its lanes), no region
spans a macro column, and the pin channel blockages are lifted for global
placement and set again after it. The rows in between stay free for logic,
repair buffers and the clock tree.

Global-route figures are from a scratch global route of each placement with
ideal clocks at SS, before any repair, and are estimates:

=============================== ============ ============== ============== ===============
Figure                          P4           P5a            P5b            P5c
=============================== ============ ============== ============== ===============
Regions                         none         plan spans     one section    P5b, slot-pair
                                                            per rank       channels free
Bus plan rules failing          16           1              0              0
Setup WNS at placement (ps)     +22.9        +24.6          +23.4          +18.0
Global-route overflow           0            not converged  0              505
Global-route setup WNS (ps)     -31.9        not reached    -137.0         -394.1
Global-route setup TNS (ps)     -50.5        not reached    -1,281.9       -16,087
Placement run time              21 min       31 min         24 min         31 min
=============================== ============ ============== ============== ===============

P5b is the committed placement. Its worst paths after global routing are the
page copies to the far slot compares (-137.0 ps to slot 15, -130.3 ps to slot
5) and slot 14's read-to-compare path (-80.0 ps): the compare cells of the
east slot pair spill out of the half of the channel that rank 6 leaves free.
Placement wire length is about a third higher than P4's (771,000 um against
579,000 um), the placer's congestion estimate stays at 1.27 against its 1.08
target, and global routing needed 19 extra iterations. The bus plan check
passes all 46 rules and the floorplan check all 17, and ``signoff run
--early`` passes on it.

Not run on P5b: the clock tree, the repair at global route, detailed routing.
The routed run R1 is of the P4 placement.
