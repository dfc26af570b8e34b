tdi_lock integration notes
==========================

tdi_lock is the lock and drain unit of one host port, a flat ASAP7 block of
298.35 x 119.34 um with 22 SRAM macros that runs at 1.0 GHz. The die has four
host ports and so four instances. Each one sits between its link's
transaction layer to the west and the accelerator fabric to the east. The
behaviour at the ports is defined in the tdi_lock interface note, and the
structure in the tdi_lock specification.

The current layout is run R23, which is run R22 with the SRAM clock ECO: 12
cells on eight SRAM clock nets and 27 nets routed again, with every other
wire kept. Figures marked R23 or E33 (its sign-off run) come from it, and
the rest from R22 and its sign-off run E32; the ECO's changes can move
those in their last digits. Most are taken from their reports, and the rest
we measured on R22's final database, SPEF and GDS, as each paragraph says.
Figures that rest on the typical-only SRAM model are marked as estimates.
The committed views in ``views/`` are those of R23.

Outline and pins
----------------

============================ ============================================ ===========================
Figure                       Value                                        Source
============================ ============================================ ===========================
Die                          298.35 x 119.34 um, 35,605.1 um2              R22 floorplan report
Core                         294.03 x 115.02 um at (2.16, 2.16)             R22 floorplan report
Macros                       22 SRAMs in a north and a south band           R22 database
Signal pins                  750 on the west edge, 680 on the east edge     R22 database
Pins on north and south      none                                           R22 database
Supply pins                  13 VDD and 14 VSS stripes on M9                R22 database
Placed cells                 84,750                                         E33
============================ ============================================ ===========================

Every signal pin lies on the die edge, 0.24 um deep, on M4 (0.024 um wide)
and M6 (0.032 um wide) in turn, centred on a track of its layer. The pins are
spread evenly between 2.08 and 117.26 um from the south corner. A neighbour
meets one pin every 0.154 um on the west edge and every 0.170 um on the east
edge. On one layer the pitch is 0.288 to 0.336 um (M4) and 0.256 to 0.320 um
(M6) on the west edge, and 0.32 to 0.38 um on the east edge.

The pins are grouped as follows, from south to north (centres in um, R22
database):

================================ ================== =================================== ==================
West edge                        y (um)             East edge                           y (um)
================================ ================== =================================== ==================
``req_in_data[255:0]``           2.08 to 42.19      ``req_out_data[255:0]``             2.08 to 45.33
``status_data[63:0]``            42.35 to 52.19     ``retire_in[7:0]``                  45.52 to 46.67
``status_valid``                 52.37              ``req_out_valid``                   46.86
``status_ready``                 52.52              ``req_out_data[662:512]``           47.06 to 72.46
``credit_out[7:0]``              52.69 to 53.77     ``credit_in[7:0]``                  72.64 to 73.81
``rst_n``                        53.90              ``req_out_data[511:256]``           73.98 to 117.26
``clk``                          54.06
``scan_en``                      54.22
``req_in_valid``                 54.35
``req_in_data[655:512]``         54.54 to 76.94
``req_in_data[511:256]``         77.15 to 117.26
================================ ================== =================================== ==================

The scan pins are interleaved with these, two in each eighth of the west
edge (see Scan). Each half of the payload enters at one end of an edge, so
that it crosses the block over its own macro band, and the header, the
sideband and the context index sit in the middle beside the central channel.
The wires from the link and from the fabric need not cross when the pins on
their side follow the same order.

Layers and pitches
~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The routing check of
E32 found no net above M7.

===== ========== ========== ========================================= ===================
Layer Direction  Pitch (um) Use in the block                          Signal wire, E32 (um)
===== ========== ========== ========================================= ===================
M1    vertical   0.036      cell pins, supply rails                   0
M2    horizontal 0.036      signals, supply rails                     141,550
M3    vertical   0.036      signals                                   228,132
M4    horizontal 0.048      signals, pins, SRAM pins                  207,521
M5    vertical   0.048      signals, straps 0.12 um, a pair every     101,964
                            5.4 um
M6    horizontal 0.064      signals, pins                             136,470
M7    vertical   0.064      signals                                   17,664
M8    horizontal 0.080      straps 1.6 um, each net every 10.8 um     0
M9    vertical   0.080      straps and supply pins 1.6 um, each net   0
                            every 21.6 um
===== ========== ========== ========================================= ===================

The abstract obstructs M1 to M7 over the whole outline and leaves only a
notch at each pin open, so the die routes no signal over the block on those
layers. M8 and M9 carry the supply straps as pins and are not obstructed
(tdi_lock hand-off views, Abstract).

Four instances on the die
-------------------------

The four instances stand in one column, each with its link pins to the west
and its fabric pins to the east. Abutted, the column is 298.35 x 477.36 um.
An instance may be placed R0 or MX. MX keeps the pins on their edges and
reverses their order from south to north. It also leaves the M9 supply
stripes at the same x, because they start and end 2.151 um from the north
and south edges, so the stripes of all four instances line up. MY and R180
would put the link pins on the east edge.

The north and south edges carry no pins, and the block needs no die net
between two instances, so the instances can abut. We measured the R22 GDS
near those edges with KLayout:

- cells, taps, wells and the M1 rails stay at least 2.138 um inside the
  outline;
- wires and vias from M2 to M7 reach 0.043 um from the south edge (M3) and
  0.129 um from the north edge (M5 and M7), because the router also used the
  margin outside the core;
- the M8 straps stay 4.06 um inside, and the M9 stripes 2.151 um.

Two abutted instances therefore keep their wires at least 0.086 um apart
(two south edges facing, one of them placed MX). That is wider than any
spacing rule for M2 to M7 and their vias in the kit's technology LEF, the
largest of which is 0.072 um. We have not run the DRC deck on two abutted
instances. A gap between the instances is never needed by the block and is
the die's own choice, for example to pass its own nets from north to south.

Power
-----

The block has its own grid: rails on M1 and M2, straps on M5, east-west
straps on M8 (1.6 um, each net every 10.8 um) and north-south straps on M9
(1.6 um, each net every 21.6 um, the nets alternating every 10.8 um). The M9
straps are the supply pins, and the abstract gives the M8 straps as pins too.
The M9 straps run from 2.151 to 117.189 um in y at these x positions (left
edge of a 1.6 um stripe, R22 database):

===== ======= ================================================
Net   Stripes x of the left edge (um)
===== ======= ================================================
VSS   14      6.76 + 21.6 k, k = 0 to 13 (6.76 to 287.56)
VDD   13      17.56 + 21.6 k, k = 0 to 12 (17.56 to 276.76)
===== ======= ================================================

The die grid must connect every stripe, either from the layer above or by
M9 straps that continue the stripes at the same x. The abstract obstructs
neither M8 nor M9, so such a strap meets no obstruction in the 2.151 um
between the end of a stripe and the edge. The sign-off IR analysis of
E32 is static and puts an ideal supply on each of the 27 stripes, so a stripe
left open makes the figures below optimistic.

The limit of 3% per rail covers the whole path from the die supply to the
cells, and the block's own drop adds to the die's. E32 gives these drops,
with the SRAMs at the specification's full-read powers (estimate). The
percentages are of 0.70 V.

===== =============== ==================== ===========================
Rail  Block drop, E32 Left for the die     Worst point in the block
===== =============== ==================== ===========================
VDD   1.60% (11.2 mV) 1.40% (9.8 mV)       range slot 0, (123.7, 106.4)
VSS   1.35% (9.5 mV)  1.65% (11.5 mV)      range slot 0, (123.7, 106.0)
===== =============== ==================== ===========================

The die grid may therefore drop at most 9.8 mV on VDD and 11.5 mV on VSS at
the stripes of every instance, with all four instances drawing current at
once. E32 puts one instance at 125.0 mW at TT on the sustained workload
(estimate), about 179 mA at 0.70 V, so the column draws about 0.71 A.

Clock and port budgets
----------------------

``clk`` enters on the west edge on M4 at y = 54.06 um, between ``rst_n`` and
``scan_en``. The pin drives only a port buffer (``BUFx16f_ASAP7_75t_L``) at
(2.3, 52.7) um, through 0.50 fF of wire, 2.12 to 2.75 fF in all (R22, our
``report_net``). The constraints drive every input, ``clk`` included, from
a ``BUFx4_ASAP7_75t_L``, and the tree was built and timed with that
driver. The die must drive ``clk`` at least as hard. The clock slew at the
register pins is 49.5 ps at TT against a limit of 60 ps (E32).

We measured the insertion delay with OpenSTA on R22's final database and
SPEF, in the way of the project's clock report, one corner a session
(``FLOW_CORNERS`` set to SS, then FF). Our figures equal R22's own clock
report. Each arrival is taken midway between its early and late value, with
5% OCV.

=========================================== ================== ==================
Figure (ps)                                 SS                 FF
=========================================== ================== ==================
Register mean                               446.9              289.5
Registers, earliest to latest               383.8 to 564.8     245.7 to 383.2
Register skew                               181.0              137.5
Port registers (1,428) from the mean        -19.0 to +17.4     -7.3 to +13.3
SRAM clock pins (estimate)                  274.7 to 342.5     169.4 to 232.7
Any sink, earliest early and latest late    257.3 and 601.7    158.7 and 407.9
=========================================== ================== ==================

The earliest early arrival is at an SRAM clock pin at both corners, so it is
an estimate as well. The mean at TT is 346.1 ps (E32). The sign-off command
measures the port registers on its own count (1,431) and finds them within
33.4 ps of the mean at SS, 28.6 ps at TT and 25.7 ps at FF, against a limit
of 50 ps (E32). The worst of them is ``stash.entry_stream[161]`` at every
corner.

The SRAM clock advance (the register mean less the SRAM arrival) is 56.7 to
88.7 ps at FF, within the window of 45 to 90 ps (R23 clock report). The die
sees the SRAM clock only through the timing models, and every figure here
that depends on it is an estimate.

The port budgets count from the mean arrival at the registers, not from the
``clk`` pin. The die should therefore balance ``clk`` as a sink whose own
insertion delay is the register mean above, 446.9 ps at SS and 289.5 ps at
FF. The link's and the fabric's registers then see the same edge as the
block's port registers, and the budgets below apply as written.

======================================================== ===== ========================= =====
Ports                                                    Edge  Budget outside the block  Min
======================================================== ===== ========================= =====
``req_in_valid``, ``req_in_data``, ``status_ready``      west  input 400 ps              0 ps
``status_valid``, ``status_data``, ``credit_out``        west  output 400 ps             0 ps
``req_out_valid``, ``req_out_data``                      east  output 550 ps             0 ps
``credit_in``, ``retire_in``                             east  input 500 ps              0 ps
``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``        west  400 ps                    0 ps
======================================================== ===== ========================= =====

In shift every port has 40% of the 10 ns period instead. E32 meets every
budget at every corner. The least output margins are +89.7 ps of setup on
``req_out_valid`` at SS and +49.7 ps of hold on ``credit_out[0]`` at FF.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer and two register ranks that are replicated for each region.
It must stay low for at least 4 cycles, and the clock must run during reset.
Its path to the synchronizer is bounded to one period without clock latency,
with +122.5 ps of recovery slack at SS (E32). Removal is not checked, since a
late release only moves the exit by the one cycle allowed below.

Let cycle 0 be the cycle in which ``rst_n`` rises. The unit leaves reset in
cycle 4, or in cycle 5 when the synchronizer's first flop misses the edge at
the end of cycle 0. The link and the fabric send no packet, credit or retire
before cycle 5, and the unit accepts them from cycle 5 on. The first
transfers then go as follows (interface note, Reset, Credits, Status queue):

- a packet in cycle 5 is taken. The port is closed after reset, so a request
  is rejected with reason 1 and its credit returns on ``credit_out`` in
  cycle 16;
- a configuration packet in cycle 5 is carried out, and a read's response can
  be on ``status_data`` from cycle 15;
- ``credit_in`` in cycle 5 appears on ``credit_out`` in cycle 8;
- a retire in cycle 5 is applied in cycle 6. After reset every count is
  zero, so it is reported as a retire on a zero count.

The SRAM contents survive a reset and nothing sets them at power-up. After
power-up the agent clears every table with one clear command, which takes
256 slots, writes the entries and opens the port. After a reset of the unit
alone it opens the port only once the fabric holds no request of this port,
because the counts restart at zero.

Credits
-------

The unit holds no buffer and has no credits of its own. The link's credits
are the fabric's, passed from ``credit_in`` to ``credit_out`` in 3 cycles,
plus one for each packet that does not leave east, returned 11 cycles after
it arrived. A sum above 255 is carried into the next cycle, up to 1,023.

The unit does not set the link's starting count. After reset ``credit_out``
is zero until credits arrive on ``credit_in``, so either the link starts with
the fabric's count or the fabric returns that count on ``credit_in`` from
cycle 5, which reaches the link from cycle 8 at 255 credits a cycle. A reset
of the unit alone loses the packets and credits in flight, so the link's
count must be restored with it.

Scan
----

Full scan uses 8 muxed-D chains of ``SDFH`` flops, stitched by location after
placement. Both ends of every chain are at the west edge. Of the 13,035
registers, the 13,033 outside the reset synchronizer are scanned. Every
clock gate has its test enable on ``scan_en``, so all gates are open in
shift.

===== ============ ============================ ============================ ==============================
Chain Flops, R22   ``scan_in`` pin              ``scan_out`` pin             First and last flop
===== ============ ============================ ============================ ==============================
0     1,629        M4, 6.40 um                  M6, 12.05 um                 ``configuration.word_1[25]``, ``data_1[141]``
1     1,629        M6, 20.69 um                 M6, 26.51 um                 ``data_1[145]``, ``stash.entry_stream[125]``
2     1,629        M6, 35.15 um                 M6, 40.98 um                 ``data_1[239]``, ``data_1[250]``
3     1,629        M6, 49.62 um                 M4, 55.31 um                 ``stash.entry_stream[161]``, ``stash.entry_stream[361]``
4     1,629        M6, 64.08 um                 M4, 69.76 um                 ``configuration.header_1[13]``, ``stash.entry_requester[141]``
5     1,629        M4, 78.35 um                 M4, 84.20 um                 ``configuration.header_1[63]``, ``configuration.header_1[99]``
6     1,629        M4, 92.80 um                 M4, 98.65 um                 ``configuration.header_1[102]``, ``data_1[306]``
7     1,630        M4, 107.24 um                M6, 112.98 um                ``data_1[310]``, ``data_1[499]``
===== ============ ============================ ============================ ==============================

Shift runs with ``scan_en`` high and ``clk`` at 100 MHz, and its own mode
constraints hold ``scan_en`` at 1. E32 gives +1.526 ns of setup at SS in
shift, on a path from ``scan_en``, and the hold slack of the function mode
(+25.1 ps at SS, +4.5 ps at FF), since hold does not depend on the period.
Our scan shift simulation of the final netlist (R22) shifted 6,584 cycles at
100 MHz with ``rst_n`` high and lost no bit in any chain. Capture is timed as
the function mode, and no separate capture mode exists.

Stations at the edges
---------------------

The bus plan places the first register of each input and the last register
of each output near its pins. These are the registers that the link and the
fabric see, as placed in R22 (final database, distance of the cell centre
from the die edge):

========================================= ======================================= ================
Registers                                 Ports                                   From the edge
========================================= ======================================= ================
rank 9                                    ``req_out_data``, ``req_out_valid``     3.0 to 9.2 um
credit pin register                       ``credit_in``                           3.2 to 5.1 um
retire registers                          ``retire_in``                           3.5 to 38.3 um
rank 1 data registers                     ``req_in_data``                         2.9 to 9.0 um
``ingress.captured``                      ``req_in_valid``                        55.5 um
status queue head                         ``status_valid``, ``status_data``       60.4 to 94.4 um
queue registers behind ``status_ready``   ``status_ready``                        60.4 to 106.5 um
credit output register                    ``credit_out``                          2.9 to 9.0 um
========================================= ======================================= ================

Every output comes straight from a register. A request leaves on ``req_out``
9 cycles after it arrived, a retire is applied in the cycle after it is on
``retire_in``, and credits take 3 cycles from ``credit_in`` to
``credit_out``, through a sum station in the slot gap (170.0 to 179.1 um from
the west edge). The status queue and its head may lie anywhere west of the
slot gap, and the bus plan check holds them there. Seven of the eight retire
registers and ``ingress.captured`` lie further from their pins than the 10 um
that the specification's budgets assume, and they still meet their budgets
in E32.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/flow/views``, and ``make handoff`` commits the abstract, the timing
models and the constraints in ``views/``. The tdi_lock hand-off views note
describes each of them and how a top reads them.

=============================================== ===========================================================
View                                            Contents
=============================================== ===========================================================
``tdi_lock.gds``                                the layout (build folder only)
``tdi_lock.v``                                  netlist after the ECO, with scan (build folder only)
``tdi_lock.spef``                               parasitics, one set for every corner (build folder only)
``tdi_lock.lef``                                abstract: signal pins on M4 and M6, ``VDD`` and ``VSS`` on
                                                the M8 and M9 straps, obstructions on M1 to M7
``tdi_lock_<corner>_early.lib`` and             early and late timing models at SS, TT and FF
``tdi_lock_<corner>_late.lib``
``tdi_lock_func.sdc``, ``tdi_lock_shift.sdc``   constraints of the function and shift modes
=============================================== ===========================================================

At the die the block is timed through its models under the die's own
constraints, the late library for setup and the early one for hold, and is
not derated again (tdi_lock hand-off views, Timing models). The models carry
no power. Their arcs start at the ``clk`` pin and contain the block's clock
tree, so the die sets no clock latency on the block. The die's clock tree
balances ``clk`` as a sink whose insertion delay is the register mean (Clock
and port budgets), and the port budgets then apply as written.

A die team that times the block's netlist and SPEF alone uses
``tdi_lock_func.sdc`` in the function mode and ``tdi_lock_shift.sdc`` in
shift. These files source nothing. The clock is propagated, and the budgets
are the specification's, as plain delays against ``clk``. Each file states
the insertion delay of each corner in a comment, not as a clock latency. To
count the budgets from the registers as sign-off does, the late arrival of
the register nearest the mean (480.8 ps at SS, 310.4 ps at FF) is added to
each ``-max`` input delay and taken from each ``-max`` output delay, and the
early arrival (412.9 ps, 268.5 ps) likewise for ``-min``. Without these the
R22 netlist at SS shows a worst setup slack of -391.0 ps and a worst hold
slack of -368.2 ps in the function mode (tdi_lock hand-off views, Hand-off
constraints).

The SRAM arcs inside the block rest on the typical-only SRAM model with a 10%
derate, so every figure of the models that passes through an SRAM is an
estimate. We found no port path in R22 that passes through one. Every input
ends at a register, or at a clock gate for ``req_in_valid``, and every output
starts at a register.
