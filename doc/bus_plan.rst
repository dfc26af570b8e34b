tdi_lock bus plan
=================

tdi_lock moves a 656-bit request from the west pins to the east pins through
nine register ranks, across a core 294 um wide that the two macro bands fill
for most of its length. This plan gives, for each wide bus and for the credit
path, the registers that carry it, the part of the core in which each of them
is placed, and the layers and channels that its wires use. It applies from
RTL freeze, with the outline of the tdi_lock specification, Floorplan. Its
measured figures come from the placement of the commit d128f02 RTL, run P4.
``flow/check_bus_plan.py`` holds a placed database to it.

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
east edge strip 288.35 to 296.19 um.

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
status queue and grant                               1,376       west zone
configuration decode, port buffers                   217         west zone
stash                                                1,265       ways and tables
payload ranks 2 to 6                                 2,016       ways to east slot pair
range compares, page copies, SRAM input logic        749         slot field
drain tracker                                        2,362       east zone
payload ranks 7 to 9, status records, credit         1,368       east zone
==================================================== =========== =====================

This fills the west zone to 1,888 of 2,437 um2, the sections from the ways to
the east slot pair to 4,030 of 4,535 um2 and the east zone to 3,730 of 4,757
um2. Clock gates, taps and the rest (about 390 um2) are spread over the core.

The specification, Floorplan, places payload ranks 1 to 4 in the west zone
and ranks 6 to 9 in the east zone. With the status queue and the decode, ranks
1 to 4 would put 3,206 um2 into a zone that takes 2,437 um2, before the stash.
We therefore place each rank beside the stage that it feeds, as the Region
column of the specification, Pipeline, already does. Rank 6 then sits in the
slot field with the decision. The stash goes east of the west zone next to
the ways, where its result is merged at stage 2, and the west zone keeps rank
1, the queue and the decode.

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
report of run P4.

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
fields of rank 2 to the drain tracker and back into ``control_3``. It is the
second worst setup path of run P4 (+39.2 ps, ``cmd_interface[5]`` to
``control_3[13]``), so ranks 2 and 3 should stay in the east halves of their
regions.

Status path
-----------

The status records are formed in the east zone, by egress and by the drain
tracker, and each is held in a register there for one cycle before it is
written into the queue beside the west pins (specification, Status and
credits). The 77 record bits cross the core east to west in the channel on M4
and M6. The queue's grant register sits beside the queue, and its one bit
goes back east to the drain tracker.

================ =========================================================== ===== =================
Station          Registers                                                   Width x (um)
================ =========================================================== ===== =================
egress record    ``a_valid``, ``a_response``, ``a_data`` of ``tdi_egress``   66    222.05 to 296.19
drain record     ``rec_valid``, ``rec_retire``, ``rec_interface``,           11    222.05 to 296.19
                 ``rec_state`` of ``tdi_drain``
status queue     entries, pointers and counts of ``tdi_status_queue``, its   2,175 2.16 to 40.84
                 head ``status_data`` and ``status_valid``
grant            ``grant`` of ``tdi_status_queue``                           1     2.16 to 40.84
================ =========================================================== ===== =================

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

Result on run P4
----------------

The check fails on the placement of the commit d128f02 RTL, run P4. The
flow gives global placement no regions, so each station spreads around its
stage and reaches into the regions of its neighbours.

========================= ======= =======================================================
Station                   Result  Registers outside the region (span in um)
========================= ======= =======================================================
payload rank 1            FAIL    185 of 656 (2.9 to 56.6)
payload rank 2            FAIL    27 of 672 (3.0 to 99.8)
payload rank 3            FAIL    332 of 673 (4.2 to 234.0)
payload rank 4            FAIL    419 of 672 (5.2 to 228.1)
payload rank 5            FAIL    48 of 672 (74.7 to 228.4)
payload rank 6            FAIL    109 of 672 (82.3 to 245.5)
payload rank 7            FAIL    397 of 673 (163.5 to 272.5)
payload rank 8            FAIL    183 of 673 (167.0 to 291.4)
payload rank 9            FAIL    539 of 663 (169.3 to 295.4)
page, north copy          PASS    none (154.4 to 182.5)
page, south copy          FAIL    6 of 41 (110.0 to 193.4)
slot results, both pairs  PASS    none
merge                     PASS    none
blocked flags             PASS    none
egress record             FAIL    50 of 66 (169.6 to 228.0)
drain record              FAIL    5 of 11 (165.2 to 243.4)
status queue              FAIL    2,175 of 2,175 (53.2 to 165.6)
grant                     FAIL    1 of 1 (164.8)
credit pin register       PASS    none
credit sum                FAIL    18 of 18 (217.3 to 294.8)
credit output             PASS    none
========================= ======= =======================================================

The sections are where the plan puts them, and every station has its planned
width. The median positions of ranks 1 to 9 are 5.5, 21.3, 75.7, 111.8,
169.4, 174.3, 206.1, 227.1 and 231.4 um. They are in order, and all but those
of ranks 7 and 9 lie in their regions, but 10 single bits step west between
ranks (one into rank 3, three into rank 4, one into rank 6, one into rank 8
and four into rank 9).

What does not follow the plan:

- Ranks 1 and 9 are not at their pins. Rank 1 reaches 56.6 um, and two
  thirds of rank 9 lie 60 um or more from the east edge of the die, against
  the 10 um of the port budgets.
- Rank 7 lies mostly in the slot field, west of the east zone.
- The status queue sits between 53 and 166 um, over the tables and the west
  slot pair, and the stash fills the west zone in its place. The input
  ``status_ready`` to the queue's ``used`` count is the worst setup path of
  run P4 (+22.9 ps).
- Most of the egress record, five bits of the drain record (``rec_valid``
  and ``rec_retire`` among them) and the grant lie between 165 and 220 um,
  away from both zones that the plan gives them.
- The credit sum sits at the east end, with ``station_credit`` at 217 to
  231 um and ``carry`` beside the east pins, so the west hop is about 215 um.

These are matters for the placement script, which has to give the stations,
the queue and the port ranks their regions. This plan does not change it.

Not checked
-----------

- The split of the data bits between the bands and the layers of any bus are
  seen only in the routed report. No routed database has been checked yet.
- The position of the stash, which this plan moves out of the west zone, is
  not a bus station and is not checked.
- The track counts of the cuts come from pin boxes before routing, and the
  cell areas by function are estimates.
