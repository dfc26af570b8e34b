Placement with the stacks apart
===============================

Since commit fe05f4e the two macros of each range slot column stand 0.48 um
apart, against the 8 M4 spacing markers of run R1. The placement stage of the
regions (P5b) did not survive the change.

Divergence
----------

With the same settings as P5b, the placer diverged after its routability
rounds::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The rounds had inflated the cells by 61% and never met the 1.08 target. The
region that diverged was the status queue's, the fullest of them.

We tried three ways out, each from the same scan database, 4 threads:

=============================== =============== ============== ===============
Run                             P6              P7             P7b
=============================== =============== ============== ===============
Routability rounds              none            to 1.08        to 1.25
Density step (max_phi_coef)     default         1.03           1.03
Global placement                14 min          25 min         16 min
Placer's final congestion       -               1.04           1.25
Setup WNS at placement (ps)     +21.9           +24.1          +22.4
Bus plan rules, floorplan check 46/46, 17/17    46/46, 17/17   not run
Global route                    stopped         running        running
=============================== =============== ============== ===============

P6 went through the clock tree stage (-76.3 ps at SS, hold met), but its
global route was still in maze routing after 100 minutes, where P4's took 25,
so it was stopped and the routability rounds came back. The first try with
the smaller step (1.03) met the congestion target but failed to legalize::

    [ERROR DPL-0017] cannot place instance status_queue.entry\[356\]$_SDFFCE_PN0P_.

The first legalization after global placement now reaches 150 um instead of
60, and P7 passed with it. A try with the default step and a 1.25 target
diverged again at iteration 580. P7b, the 1.25 target with the smaller step,
runs beside P7 as a second candidate, from a work tree with that one change.

P7 is the committed placement. Its clock tree stage ended at -44.7 ps of
setup at SS (P7b -118.8 ps), hold met at FF in both.
