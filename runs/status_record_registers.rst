Status record registers
=======================

Run G2 had missed setup by 70.7 ps with global-route wires, on the status
records that crossed from the drain tracker in the east zone to the status
queue by the west pins in one cycle ("Global route check of the first
placement"). The RTL of commit d128f02 holds every record for a cycle in a
register in the east zone, and the drain tracker chooses a completion record
under a grant register that the queue sets from its shared count alone. The
interface note, both reference models and the bench moved with it.

Run P4 placed that RTL with the placement stage of commit b6ff186 (the same
placement scripts as run P3), and run G3 routed the P4 placement globally with
the global route check of commit de9f214.

From build/flow/reports/place.txt (P4) and groute.txt (G3)::

    P4  std_cells 69314  setup_wns_ss_ps 22.9  setup_tns_ss_ps 0.0  hold_wns_ff_ps -2.2
    G3  overflow 0       setup_wns_ss_ps -31.9 setup_tns_ss_ps -50.5 hold_wns_ff_ps -1.9

=================================== =========== ===========
Figure                              G2 (P2)     G3 (P4)
=================================== =========== ===========
Setup WNS at SS, global-route wires -70.7 ps    -31.9 ps
Setup TNS at SS                     -25,395 ps  -50.5 ps
Failing endpoints among the worst   20 of 20    2 of 20
=================================== =========== ===========

No status path is among the worst any longer. The two failing endpoints are
the hit and denied flags of range slot 14, fed by a page copy register that
synthesis shares between slots 10 and 14, 65 um apart::

    -31.9  range.gen_slot[10].page[5]$_DFF_P_/QN   range.gen_slot[14].hit$_DFF_P_/D
    -18.6  range.gen_slot[10].page[5]$_DFF_P_/QN   range.gen_slot[14].denied$_DFF_P_/D

The committed global route stage repairs setup on the routed lengths, which
covers this path. P4 has 69,314 placed standard cells against 71,194 in P3.

Not run: clock tree and detailed routing on this placement; the global-route
slack figures are estimates.
