tdi_lock bus plan
=================

tdi_lock moves a 656-bit request from the west pins to the east pins through
nine register ranks, across a core 294 um wide that the two macro bands fill
for most of its length. This plan gives, for each wide bus and for the credit
path, the registers that carry it, the part of the core in which each of them
is placed, and the layers and channels that its wires use. It applies from
RTL freeze, with the outline of the tdi_lock specification, Floorplan. Its
measured figures come from the placements of the commit d128f02 RTL, runs P4
and P10a. ``flow/check_bus_plan.py`` holds a placed database to the plan, and
the placement stage fixes the registers of every station inside its region
for a second global placement (see Placement of the stations).

The plan was revised once after RTL freeze, for the status queue, on the
evidence of the global route of run P9b (see Revision of the status queue).

Positions are x coordinates in um from the west edge of the die. A register's
position is the centre of its cell.

Sections of the core
--------------------

The macro columns cut the core into seven sections. Standard cells can be
placed over the full height of the west zone, the slot gap and the east zone.
Under the ways and the slot pairs only the central channel between the bands
has rows, and under the tables the south half has rows as well, since the
south band has no macro there.

================ ================= ============== ===============
Section          x (um)            Row area (um2) Cells at 0.57
================ ================= ============== ===============
west zone        2.16 to 40.84     4,275          2,437
ways             40.84 to 82.27    1,186          676
tables           82.27 to 115.34   2,217          1,264
west slot pair   115.34 to 156.77  1,085          619
slot gap         156.77 to 180.62  2,380          1,357
east slot pair   180.62 to 222.05  1,085          619
east zone        222.05 to 296.19  8,346          4,757
================ ================= ============== ===============

The row areas are those of run P4. The last column is the cell area that a
section can take at the placer's target density of 0.57. The slot field is
the span from 115.34 to 222.05 um.

Two narrow strips serve the port registers. The tdi_lock specification,
Budgets at SS, puts the first rank of an input and the last rank of an output
within 10 um of the pins, so the west edge strip is 2.16 to 10.0 um and the
east edge strip 288.35 to 296.19 um. The status port is the exception. Its
head registers and the registers that ``status_ready`` reaches belong to the
status queue and follow its region (see Status path).

Area decides the regions
------------------------

Run P4 meets setup at placement (+22.9 ps at SS) with its ranks spread over
the whole core, so apart from the port ranks the hops between ranks do not
limit where the stations go. Area does. The table splits the cell area of run P4 by function, with each
logic cell counted to the registers that it feeds. These figures are
therefore estimates.

==================================================== =========== =====================
Function                                             Cells (um2) Planned section
==================================================== =========== =====================
payload rank 1                                       295         west edge
status queue and grant                               1,376       ways to west slot pair
configuration decode, port buffers                   217         west zone
stash                                                1,265       west zone
payload ranks 2 to 6                                 2,016       ways to east slot pair
range compares, page copies, SRAM input logic        749         slot field
drain tracker                                        2,362       east zone
payload ranks 7 to 9, status records, credit         1,368       east zone
==================================================== =========== =====================

This fills the west zone to 1,777 of 2,437 um2 and the east zone to 3,730 of
4,757 um2. Clock gates, taps and the rest (about 390 um2) are spread over the
core. West of the slot gap, which also holds the queue, ranks 2 to 4, part of
rank 5 and the compares of the west slot pair, the estimate comes to about
5,160 of 4,996 um2, so that half of the core is the fuller one. The placement
of run P12b (after legalization, with the repair buffers) shows the split:

================ ============== ============= =======
Section          Row area (um2) Cells (um2)   Density
================ ============== ============= =======
west zone        4,275          1,988         0.46
ways             1,186          768           0.65
tables           2,215          1,402         0.63
west slot pair   1,052          320           0.30
slot gap         2,377          858           0.36
east slot pair   1,052          485           0.46
east zone        8,344          4,080         0.49
================ ============== ============= =======

The ways and the tables are the densest sections, with ranks 2 to 4, the
queue and the logic of the first stages. The central channel of the west slot
pair is kept to rank 4 and the compares, because global routing overflowed
there when the queue or rank 5 shared it (see Placement of the stations).

The specification, Floorplan, places payload ranks 1 to 4 in the west zone
and ranks 6 to 9 in the east zone. With the status queue and the decode, ranks
1 to 4 would put 3,206 um2 into a zone that takes 2,437 um2, before the stash.
We therefore place each rank beside the stage that it feeds, as the Region
column of the specification, Pipeline, already does. Rank 6 then sits in the
slot field with the decision. The first issue of this plan kept the status
queue in the west zone and moved the stash next to the ways. Since the
revision the queue may take the core up to the slot gap, and the placer puts
it east of the west zone. The stash stays in the west zone with rank 1 and the
decode, beside the ingress logic that feeds it.

Layers and channels
-------------------

The macros block M1 to M4 over the bands, and M5 and M7 run north-south, so
M6 is the only east-west layer over a band. M8 and M9 carry the power grid. In
the central channel and over the full-height sections, M2 to M7 are
available, with M2 left to the wiring inside the rows. The east-west tracks
at a cut through both bands are:

============ ========================= ================== ==================
Layer        Over a slot band (43.2    Channel, slot pair Channel, ways
             um)                       (28.6 um)          (31.0 um)
============ ========================= ================== ==================
M4           blocked                   596                646
M6           675, 579 free of grid     447                484
             pads
============ ========================= ================== ==================

A cut through a slot pair therefore offers 2 x 579 + 596 + 447 = 2,201
east-west tracks to the nets that cross it, and one through the ways, whose
macros are 42 um tall, about 2,250. The free M6 comes from the power grid
report of run P4. Since run R1 the two macros of a slot column stand 0.48 um
apart, which narrows the slot pair channel to 27.64 um and takes 20 M4 and 15
M6 tracks from that cut (2,166 in all).

Counted from the pin boxes of run P4, 1,074 nets cross the way pin channel
(x = 61.5 um), 1,558 the west slot pin channel (x = 136 um) and 1,327 the east
one (x = 201 um). The west slot pair is the tightest cut at 71% of its
tracks, or 94% of what the global router sees after its 25% derate, with the
channel's M2 and the full-height slot gap on either side to take the rest.

These figures decide the layer plan of the payload:

- At 656 bits the payload is wider than the free M6 of one band (579
  tracks), so it must be split over both bands.
- The pins already split it. ``req_in_data[255:0]`` and ``req_out_data[255:0]``
  sit at the south ends of the west and east edges, bits 511 to 256 at the
  north ends, and the header, the sideband and the context index in the
  middle. Each band then carries 256 data bits on M6 (44% of its free
  tracks), and the channel the 144 header and sideband bits with the control
  of each rank on M4 and M6.
- A bit crosses a cut once as long as its chain of ranks runs west to east.
  The payload then takes 656 tracks at every cut, however the ranks of
  different bits are spread, and the check holds every bit to that order.

North-south wiring to the macros runs in the pin channels, 8 um wide between
the columns of a pair, on M3, M5 and M7 (about 500 tracks after the M5
straps). The pins are on M4 at the channel face. A slot pair's channel serves
four macros: the 64 write data and 7 address bits that all slots share, 3
control pins per macro and 64 read data bits per macro, 339 wires or 68% of
its tracks. The way channel takes 214 wires and the tables channel 213. Over
the macros M5 and M7 are free for north-south moves between a band and the
channel.

Payload and output bus
----------------------

The registers of a payload rank are the data and control outputs of its
station, all clocked through the station's own clock gate. Rank 1 is the
capture register of ``tdi_ingress`` and rank 9 the ``req_out`` register of
``tdi_egress``, which adds the 7-bit context index.

==== ============================================== ===== ================= ======================
Rank Registers                                      Width x (um)            Section
==== ============================================== ===== ================= ======================
1    ``data_1`` (``tdi_ingress``)                   656   2.16 to 10.0      west edge
2    ``data_2``, ``control_2`` (``station_2``)      656   2.16 to 82.27     west zone and ways
3    ``data_3``, ``control_3`` (``station_3``)      656   40.84 to 115.34   ways and tables
4    ``data_4``, ``control_4`` (``station_4``)      656   82.27 to 156.77   tables, west slot pair
5    ``data_5``, ``control_5`` (``station_5``)      656   115.34 to 222.05  slot field
6    ``data_6``, ``control_6`` (``station_6``)      656   156.77 to 222.05  gap, east slot pair
7    ``data_7``, ``control_7`` (``station_7``)      656   222.05 to 296.19  east zone
8    ``data_8``, ``control_8`` (``station_8``)      656   222.05 to 296.19  east zone
9    ``req_out_data`` (``tdi_egress``)              663   288.35 to 296.19  east edge
==== ============================================== ===== ================= ======================

The width counts the payload bits of the rank, so the control registers of a
station (16 or 17 after synthesis) are not in it, but they are held to the
same region. Data bits 255 to 0 run over the south band on M6 and bits 511 to
256 over the north band. The header, the sideband, the control and the
context index run in the central channel on M4 and M6. Read words enter
``data[63:0]`` at rank 2 from the stash, at rank 3 from the ways and the stream
table, at rank 5 from the context table and the slots, and at rank 7 from the
decision (lock state and drain register).

Page and context fan-out
------------------------

The page (address bits 51 to 12) and the direction of a request are taken
from rank 3 and registered at edge 4 in two copies, one for each band. Each
copy feeds the compares of the eight slots in its band. The context index of
rank 3, with the clear index muxed in, drives the address pins of the context
table and of all 16 slots without a station. That path of about 180 um is
budgeted at 420 ps in the specification, Budgets at SS, an estimate on the
typical-only SRAM model. The configuration write word of rank 3 goes the same
way to the same 17 macros.

========================= ===== ========================================= ================= ================
Bus                       Width Station                                   x (um)            Feeds
========================= ===== ========================================= ================= ================
page, north band          41    ``north_page``, ``north_write`` of        115.34 to 222.05  slots 0 to 7
                                ``tdi_range``
page, south band          41    ``south_page``, ``south_write``           115.34 to 222.05  slots 8 to 15
context index             7     none (``control_3`` of rank 3)            rank 3            17 macro addresses
write word                64    none (``data_3[63:0]`` of rank 3)         rank 3            17 macro write data
========================= ===== ========================================= ================= ================

The copies run along the channel on M4 and M6 to the compares, and the
address and write data run along the channel to each pin channel and then
north or south in it.

Slot results
------------

Each slot compares the page with its range entry next to its own pin channel
and registers ``hit`` and ``denied`` at edge 5. The 32 bits converge by OR into
``range_fail_6`` of the decision at edge 6, next to the context and stream
results of edge 5. Each slot's read word, which is zero unless the slot is
read, is ORed into ``data[63:0]`` of rank 5.

===================== ============================================================ ===== =================
Station               Registers                                                    Width x (um)
===================== ============================================================ ===== =================
west pair results     ``hit``, ``denied`` of slots 0 to 3 and 8 to 11              16    115.34 to 180.62
east pair results     ``hit``, ``denied`` of slots 4 to 7 and 12 to 15             16    156.77 to 222.05
merge                 ``enable_5``, ``translate_5``, ``bound_match_5``,            6     115.34 to 222.05
                      ``stream_ok_5``, ``range_fail_6``, ``translate_ok_6``
===================== ============================================================ ===== =================

The results run in the channel on M4 and M6. A pair's results may use the
slot gap, which lies between the two pairs.

Blocked flags
-------------

The blocked flags and lock states of the 128 interfaces are registers of the
drain tracker in the east zone. They are the station of this path. A flag set
by the transition judge at the end of cycle ``p+2`` is read from ``p+3`` on,
through a 128-way select by the context index of rank 6 for the decision and
a second select by the context index of rank 8 for egress. Both selects are
used in the cycle of the read (tdi_lock interface, Lock state and drain), so
the decision path runs from rank 6 to the east zone and back to rank 7 within
one cycle, over at most about 140 um each way.

=============== ======================================== ===== =================
Station         Registers                                Width x (um)
=============== ======================================== ===== =================
drain registers ``blocked``, ``state`` of ``tdi_drain``  384   222.05 to 296.19
=============== ======================================== ===== =================

Only the select outputs (state, blocked and the 18-bit drain register for
reads) leave the east zone, on M4 and M6 in the channel.

The transition judge makes a similar trip in one cycle, from the command
fields of rank 2 to the drain tracker and back into ``control_3``. In run P4
it was the second worst setup path (+39.2 ps, ``cmd_interface[5]`` to
``control_3[13]``) with ``control_3[13]`` at 204 um, beside the drain
tracker. Held to the tables section with the rest of rank 3, that register
is at most 115 um from the west edge, and the path becomes the second worst
of the placement (+23.5 ps). It is the path to watch in the later stages.

Status path
-----------

The status records are formed in the east zone, by egress and by the drain
tracker, and each is held in a register there for one cycle before it is
written into the queue (specification, Status and credits). The queue may
take any part of the core west of the slot gap. The 77 record bits run west from the
east zone to the queue, and the 65 bits of its head run on to the west pins,
both in the channel on M4 and M6. The queue's grant register sits beside the
queue, and its one bit goes back east to the drain tracker.

================ =========================================================== ===== =================
Station          Registers                                                   Width x (um)
================ =========================================================== ===== =================
egress record    ``a_valid``, ``a_response``, ``a_data`` of ``tdi_egress``   66    222.05 to 296.19
drain record     ``rec_valid``, ``rec_retire``, ``rec_interface``,           11    222.05 to 296.19
                 ``rec_state`` of ``tdi_drain``
status queue     entries, pointers and counts of ``tdi_status_queue``, its   2,175 2.16 to 156.77
                 head ``status_data`` and ``status_valid``
grant            ``grant`` of ``tdi_status_queue``                           1     2.16 to 156.77
================ =========================================================== ===== =================

Revision of the status queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first issue of this plan held the queue to the west zone (2.16 to 40.84
um). Runs P9a to P9d fixed every station in that plan and met all its rules,
but the global route of P9b ended with 33,437 tracks of overflow on 7,682
edges, every one of them west of 80 um (record "Stations placed by script").
The queue's 2,175 registers and their 32-to-1 read multiplexers filled the
bins at the east end of the west zone to 85 to 92%, beside the 256 data bits
of each band on their way from rank 2 to rank 3 over the ways.

The queue's position costs no tracks. Its records come from the east zone and
its head leaves at the west pins, so every cut west of the queue carries its
65 head bits and every cut east of it the 77 record bits and the grant,
wherever it lies. Where the placer is free it puts the queue between 53 and
166 um and the stash in the west zone (runs P8 and P10a, first global
placement). The revised plan therefore gives the queue and its grant the core
from the west edge to the slot gap, and the stash the west zone. The head
then lies up to about 150 um from the status pins, which the 400 ps output
budget allows (570 ps for the clock-to-output time and the wire at SS).

Credit path
-----------

Credits take 3 cycles from ``credit_in`` to ``credit_out``. The sum
station sits near the middle of the core, so that neither of its two hops is
longer than about 180 um.

==== ============ ============================================ ===== =================
Rank Station      Registers                                    Width x (um)
==== ============ ============================================ ===== =================
1    pin register ``credit_captured``, ``own_captured``        9     288.35 to 296.19
2    sum          ``station_credit``, ``carry``                18    115.34 to 180.62
3    output       ``credit_out``                               8     2.16 to 10.0
==== ============ ============================================ ===== =================

The 8 credit bits run in the channel on M4 and M6. The carry stays with the
sum, and ``own_captured`` comes from egress in the east zone.

Placement of the stations
-------------------------

``flow/stations.tcl`` runs inside the placement stage, after a first global
placement. It finds the section edges from the macro columns and the
registers of every station as the check does, by clock gate or by name. Each
register is moved to a free site inside its range and fixed there, global
placement runs a second time around the fixed registers, and they are free
again for timing repair and legalization. The logic, the repair buffers and
the clock tree are never held.

A payload rank takes a consecutive part of its region, so that every bit runs
west to east, and is spread evenly over the free sites of its part in the
order of its first placement:

==== ================================== =================
Rank Part                               x (um)
==== ================================== =================
1    west edge strip                    2.16 to 10.0
2    to the way pin channel             10.0 to 61.6
3    to the table pin channel           61.6 to 103.0
4    to the east face of the west pair  103.0 to 156.77
5    slot gap                           156.77 to 180.62
6    east slot pair                     180.62 to 222.05
7    first half of the east zone        222.05 to 255.2
8    second half of the east zone       255.2 to 288.35
9    east edge strip                    288.35 to 296.19
==== ================================== =================

Every other register goes to the free site nearest to where the first
placement put it, inside its region of the tables above. The queue is the
exception. The stage holds it west of the slot pairs (2.16 to 115.34 um),
inside its region, so that the central channel of the west slot pair is left
to rank 4 and the compares. The sites form a
grid with a pitch of the widest register over the register share, 0.45, so
that registers take at most 45% of a row and the logic that feeds them still
has room beside them.

The parts were found in runs P10a to P11b (record "Status queue west of the
slot gap"). A share of 0.30 left too few sites for rank 3 (P10b). With rank 4
ending at the west slot pin channel and rank 5 reaching the middle of the slot
gap, both ranks filled the central channel of the west slot pair, and the
global route overflowed there by 15 to 48 tracks on the nets between them
(P10c, P11a, P11b). With rank 5 in the slot gap and the queue still reaching
into that channel, the first global route had not finished after 33 minutes
(P12a). With the queue held west of the slot pairs it took 5 minutes and left
no overflow (P12b).

Two earlier methods missed. Placement regions (odb regions of single rows,
commits c150826 to 444defe) made the placer diverge or left global routing
unfinished on the current floorplan (runs P5a to P7b, records "Placement
regions for the bus plan" and "Placement with the stacks apart"). Fixed
stations with the first issue of this plan met every rule but overflowed in
global routing with the queue in the west zone (runs P9a to P9d).

Check
-----

``flow/check_bus_plan.py`` reads the placed database in ``openroad -python``,
writes the facts to ``build/flow/reports/bus_plan_facts.json`` and judges them
with one PASS or FAIL line per rule. It fails when a database is missing or
cannot be read. It finds the registers as follows:

- a payload rank, by the clock gate of its station, across any clock
  buffers;
- the payload width, by tracing every bit from its ``req_in_data`` pin
  through one register of each rank to the ``req_out_data`` pin of the same
  bit, across up to four logic cells between ranks (the read-word inserts);
- the page copies, by their clock gates;
- every other station, by register name. Synthesis names a flop after one of
  the nets it drives, so the queue's grant is ``drain.grant`` in the netlist
  and the drain record's interface and state are ``completion[6:0]`` and
  ``completion[33:32]``.

The rules are:

- the macro columns lie within 0.5 um of the section edges of this plan, so
  the regions below still mean what they say;
- every register of a station lies in its region, widened by 2.0 um on each
  side (about one and a half flop widths, for legalization beside a halo);
- every station has its planned width, which also catches a renamed or lost
  register;
- no payload bit steps west by more than 2.0 um from one rank to the next.

Given a routed database (``--routed``), the check also reports how the bus
nets that cross the macro bands use the layers, as the share of their
east-west wiring of 5 um or more that lies on each layer over the macros and
in the channel. It reads detailed routes, or the guides of a global route
when there are none. This report is not part of CI.

Results
-------

The placement of commit cb4ea4a (run P12b) passes all 46 rules, and its
global route has no overflow. The medians of ranks 1 to 9 are 6.0, 27.1,
87.6, 123.9, 168.7, 203.3, 238.8, 271.0 and 292.2 um, and all 656 bits are
traced from pin to pin. The global route took 302 s, where that of the
placement without stations took 1,536 s (run G4). Setup after it is -67.3 ps
at SS and hold -40.0 ps at FF, against -6.7 and -11.0 ps for the placement
without stations (G5), and both are left to the post-route ECO (record
"Status queue west of the slot gap").

The earlier placements follow, on the floorplan of run P4.

Run P4 placed the commit d128f02 RTL without regions, and the check failed
16 rules. Each station spread around its stage into the regions of its
neighbours:

- Rank 1 reached 56.6 um, and two thirds of rank 9 lay 60 um or more from
  the east edge of the die, against the 10 um of the port budgets.
- Ranks 3 to 8 each had between 48 and 419 registers outside their regions,
  and 10 bits stepped west between ranks.
- The status queue sat between 53 and 166 um, with the stash in the west
  zone in its place, and the grant, most of the egress record and five bits
  of the drain record lay between 165 and 220 um.
- The credit sum sat at the east end, so its west hop was about 215 um.

The placement with the regions above passes all 46 rules. The medians of
ranks 1 to 9 are now 4.4, 63.9, 99.8, 138.2, 169.4, 201.8, 235.5, 278.3 and
293.0 um, about one section apart. The table compares run P4, the first
placement with regions over the full spans of the tables above, and the
placement with one section per rank. Each placement was also globally routed
without a clock tree, with the layers of ``flow/groute.tcl``, and timed at SS
with global-route parasitics and ideal clocks, before any repair.

=================================== =========== =============== ============
Figure                              Run P4      Full spans      One section
                                                                per rank
=================================== =========== =============== ============
bus plan rules failing              16          1 (43 bits      0
                                                west)
setup WNS at placement (ps)         +22.9       +24.6           +23.4
setup TNS at placement (ps)         0           0               0
HPWL after legalization (um)        578,600     830,523         771,378
routability inflation               +0.9%       +129%           +70%
global placement (s)                1,053       1,276           925
global route overflow               0           not cleared     0
global route wirelength (um)        827,452     -               1,077,885
setup WNS after global route (ps)   -31.9       -               -137.0
setup TNS after global route (ps)   -50.5       -               -1,281.9
=================================== =========== =============== ============

The global route of the full-span placement still had overflow after 23 of
its 50 extra iterations, and was stopped after 42 minutes. That of the
placement with one section per rank cleared its overflow after 19.

The plan costs about a third more wire. Run P4 bunched ranks 5 to 9 between
169 and 231 um, where the plan spreads them over the whole core, and the
placer now inflates cells by 70% for routability without reaching its
congestion target of 1.08. The worst paths after global routing are those
from the page copies in the slot gap to the compares of the far slots
(-137.0 ps, ``range.gen_slot[10].page[0]`` to the hit register of slot 15,
and -130.3 ps to slot 5) and from the read data of slot 14 to its compare
(-80.0 ps). The compare cells of the east pair spill from the half of the
channel that rank 6 leaves free into the slot gap and the east zone.

We also placed ranks 3 and 4 in the two halves of the tables section and
ranks 5 and 6 in the two halves of the slot gap, so that the slot pair
channels held only the result registers. That placement passed the check at
+18.0 ps, but its global route ended with an overflow of 505 (300 on M6)
after 50 extra iterations and at -394.1 ps, so the plan keeps one section
per rank.

Not checked
-----------

- The split of the data bits between the bands and the layers of any bus are
  seen only in the routed report, which has not been run on a placement with
  fixed stations.
- No placement with fixed stations has been carried through detailed routing
  and sign-off yet.
- The position of the stash, which this plan leaves in the west zone, is not a
  bus station and is not checked.
- The track counts of the cuts come from pin boxes before routing, and the
  cell areas by function are estimates.
