Post-route ECO
==============

The ECO stage (flow/eco.tcl, made by ``make eco``) repairs the routed
database with the parasitics extracted from its own wires, routes the changed
nets again and fills. It was written on the routed database of run R1 (E1 and
E2 below, both on a copy of R1's 8_route.odb, 8 threads for E1 and 4 for E2,
with the router stopped after 12 iterations because R1's 8 seam markers can
never clear) and then became a stage of the flow for run R2.

Extraction and router patches
-----------------------------

The routing check of the sign-off command failed R1's final database with
thousands of markers (21,912 of ``Min_Area`` on M2, 6,953 of
``Corner_Spacing`` on M3) where the router had reported 8, and said why::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage of R1 extracted before it wrote the database. The final stage
now writes the database, netlist and DEF first, and the ECO stage reads a SPEF
written by a session of its own (flow/extract.tcl), so that the database it
repairs keeps its patches.

First round (E1)
----------------

The extracted figures of the routed R1 database equal the sign-off command's
(-145.9 ps of setup, 84 slew pins at SS), which is the point of repairing on
them. From the stage's report::

    figure                       before        after
    setup_wns_ss_ps              -145.9       -111.4
    setup_tns_ss_ps              -149.1      -4152.7
    hold_wns_ff_ps                -35.0         -2.8
    hold_tns_ff_ps               -498.2         -2.8
    max_slew_pins                    84            8

    clock_slew_sinks  15 on 6 buffers
    early_port_regs   75 on 6 buffers
    changed_nets      861
    drc_violations    8

Setup repair fixed the slot 3 path by resizing and Vt swaps, and hold repair
put in 353 delay cells. The new setup miss came from one of them::

    3   24.43   23.30   18.83  885.35 ^ input9360/Y (BUFx12f_ASAP7_75t_SL)
    1   11.77  226.98  178.04 1063.39 ^ hold21264/Y (HB4xp67_ASAP7_75t_L)

A net that repair creates has no parasitics until it is routed
(``EST-0027 no estimated parasitics. Using wire load models``), so hold
repair saw no wire behind this cell on the ``status_ready`` input, and the
routed net carried 12 fF. Placement estimates are no help on a routed
database: ``estimate_parasitics -placement`` left the timer with no wire at
all (setup +197.9 ps, the same figure as R1's final report, which read no
SPEF). The stage therefore runs twice. The second round starts from the
first round's routed and extracted result, so it sees what the first one
could not.

Clock sinks
-----------

The clocks check of the sign-off command failed R1 on 10 clock pins over 60
ps of slew at TT (seven page registers of slot 10, 50 um from their leaf
buffer, at 163.9 ps) and on one port register 60.8 ps ahead of the mean at
SS (limit 50 ps). The stage gives such sinks a buffer at their centre: sinks
over 60 ps at SS, and port registers more than 30 ps ahead of the register
mean at SS (the specification's own window). In E1 this took the slot 10
page registers to 18.5 ps of slew and the early port registers to within 5 ps
of the mean, measured before routing.

Second round (E2)
-----------------

On E1's result, the second round found the 65 setup endpoints behind the
``status_ready`` delay cell, closed them by resizing 3 instances, and put in
38 more delay cells for 41 hold endpoints. From its report, with E1's
extracted parasitics before and a fresh extraction after::

    figure                       before        after
    setup_wns_ss_ps              -111.4          5.3
    setup_tns_ss_ps             -4152.7          0.0
    hold_wns_ff_ps                 -2.8          1.9
    hold_tns_ff_ps                 -2.8          0.0
    max_slew_pins                     8            3

    clock_slew_sinks  0 on 0 buffers
    early_port_regs   20 on 3 buffers
    changed_nets      101
    drc_violations    8

The worst setup path is now a clock gate enable in the east zone
(``configuration.control_8[1]`` to ``egress.gate.gate/ENA``, +5.3 ps). The 8
router markers are R1's seams, which the ECO cannot move. Detailed routing
took 3,065 s with 4 threads, most of it in iterations that could not clear
those markers.

=============================== ========= ========= =========
Figure (own extraction, ps)     R1        E1        E2
=============================== ========= ========= =========
Setup WNS at SS                 -145.9    -111.4    +5.3
Setup TNS at SS                 -149.1    -4,152.7  0
Hold WNS at FF                  -35.0     -2.8      +1.9
Slew pins over the limit        84        8         3
Router markers                  8         8         8
=============================== ========= ========= =========

Sign-off of E2
--------------

The final stage and the GDS stream of this commit series were run on E2's
database, and ``signoff run`` then ran whole on it (``-D flow=`` the E2
folder, 8 cores, 37 minutes). The verdict was FAIL with 21 groups passed:

- slack passes in both modes at SS, TT and FF: setup +5.3 ps at SS (the
  egress clock gate enable), hold +0.4 ps at FF (``req_in_data[292]`` to
  ``data_1[292]``);
- clocks pass: port registers within 32.7 ps of the mean at SS against 50,
  clock pin slew at most 42.2 ps at TT;
- sdc, constrained, goals and lock pass, and so do the function, logic and
  layout groups; power 124 mW, IR drop 1.61% on VDD and 1.36% on VSS
  (estimates, the SRAMs at their read powers);
- electrical: 3 pins over 320 ps of slew at SS (worst ``data_5[127]/D``,
  395.2 ps), none at TT or FF;
- routing: R1's 8 seam markers;
- lvs and drc: that GDS was streamed with the first shape rewrite, which
  lost every patch (89,520 shapes). A stream with the patches kept passes
  lvs whole, gds/wires included;
- record: no runs/signoff.csv yet.

The own checks on E2's netlist and database pass (scan shift through 8
chains, latency 9, four-state reset, 82,466 cells with 0.32% SLVT), except
the clock report: 2 port registers 30 to 32.7 ps from the mean at SS, and
SRAM advance up to 93.7 ps at FF against the specification's 90.
