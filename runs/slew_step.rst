Slew after the last routing
===========================

Run E21 met the own clock targets, but the sign-off command failed one pin
at SS::

    _080718_/A   0.324 ns against 0.32

The net is a 52 um hop from the AOI22x1 ``_080703_`` to an AND5x1, with
20.1 fF of wire, on the slot 8 range path into ``data_5[6]`` (+195 ps of
setup slack). Round 5 of the ECO left no slew pin before its routing, and
its own extraction after routing counted one. No later step repaired it.

Fix
---

Commit a0e0b90 adds a stage after round 5 (``flow/eco_slew.tcl``, stamp
``eco_slew.sha``). It reads the routed round-5 database with its extracted
parasitics, finds every standard-cell load over 95% of the 320 ps limit
(304 ps), and gives its driver the SLVT cell of the same size. The ASAP7
LVT and SLVT cells differ only in their implant layers, so every pin shape,
cell and wire stays where it is and the parasitics read by the step stay
exact. Sizing up was not an option for this driver, since AOI22x1 is the
largest AOI22. The margin of 5% covers the sign-off command's own
extraction. Round 5 now writes ``9_eco_5.odb``.

Runs
----

E22a ran the new stage on a copy of E21's build folder, with the ECO stamp
rewritten by the stamp script so that make kept rounds 1 to 5, and then
``make signoff``. The sign-off command passed every item but one, which was
the SS slew row of signoff/pending, now without a miss behind it::

    fail pending/slew/*/SS: nothing fails under the pending row tdi_lock:electrical:slew/*/SS: remove the row

Commit 9fbcf7c removes the row. R5 and E23 are one ``make signoff`` of that
commit in a fresh clone from an empty build folder. Its rounds 1 to 5
repeat E21 to the digit (round 5: +10.2 ps setup at SS, +3.8 ps hold at FF,
one slew pin after routing), and its slew step made the same three swaps:

====================================== ============== ========= ==========
Load                                   Driver         Slew (ps) New cell
====================================== ============== ========= ==========
``_080718_/A``                         ``_080703_``   324.0     AOI22x1 SL
``stash.entry_stream[358]$_DFF_P_/SE`` ``hold16903``  312.2     BUFx2 SL
``_080649_/B``                         ``_080645_``   306.5     NAND2x1 SL
====================================== ============== ========= ==========

The 42 loads over 304 ps (most of them scan enables behind ``hold16903``)
went to none, and the stage's setup and hold figures did not move.
