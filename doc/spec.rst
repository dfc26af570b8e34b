tdi_lock specification
======================

tdi_lock is the trusted device-interface lock and drain unit of one host port.
It sits between the link's transaction layer on the west edge and the
accelerator fabric on the east edge, takes one request or configuration packet
in every cycle, and forwards each passing request exactly 9 cycles later with
its 7-bit interface context. Failing requests are dropped at egress with a
rejection record and a credit returned to the link. The block is one flat
ASAP7 level at 1.0 GHz with 22 SRAM macros and about 68,000 synthesized
cells.

What is seen at the ports and registers, cycle by cycle, is defined in the
tdi_lock interface note. This document gives the structure behind it: the
pipeline, the memories, the lock and drain mechanism, the clocking, the
floorplan and the budgets that size them.

Function
--------

Each request carries a 16-bit requester ID and a 20-bit stream ID. A 4-way
hashed table maps up to 1,024 such pairs to one of 128 interface contexts. The
context then selects three kinds of entry:

- the context entry, with the lock state, the bound encryption stream and the
  translation and request enables;
- the stream entry of the encryption stream that the packet arrived on, with
  its key state and owner;
- one range entry in each of the 16 range slots, each a locked MMIO range of
  a 40-bit base page and a 20-bit page count with read and write access bits.

A translated request passes only in state run, with translation enabled, on
the bound stream, with a keyed stream entry owned by the interface. A request
that hits a valid locked range in state locked or run needs the bound stream,
the trusted bit and the access bit for its direction. The full rule list is in
the interface note, Request rules.

Configuration packets arrive in-band on the same port. They write and read
every table entry, start lock-state transitions, open and close the port,
clear all tables and set a count in error state. Responses and records leave
on the 64-bit status port.

Pipeline
--------

A packet on the pins in cycle ``p`` is captured by rank 1 and is in stage
``k`` in cycle ``p+k``. Payload ranks exist at edges 1 to 9, so ``req_out``
comes from rank 9 and the latency is 9 cycles by construction. Nothing stalls.

===== ============= ========================================================= ==============
Stage Unit          Work                                                      Region
===== ============= ========================================================= ==============
1     ingress       classify, four way hashes, stash compare, configuration   west zone
                    decode, way and stream addresses
2     lookup        way reads ready, key compare, merge with the stash,       beside the ways
                    context index, transition judge
3     fan-out       context index to the context table and all range slots    central channel
4     range         each slot compares the page with its range, registers     beside each slot
                    hit and access bits locally
5     merge         slot results, context and stream entries converge         central channel
6     decide        rules with the live lock state and blocked flag           central channel
7     carry         station toward the east zone                              east zone
8     egress        purge and overflow check, count update, status record     east zone
                    register, own credit
9     output        ``req_out`` register                                      east edge
===== ============= ========================================================= ==============

The page is known at stage 1 and reaches the range slots during stages 1 to
3, so only the 7-bit context index is late. The two serial SRAM reads are the
way read at edge 2 and the context and range read at edge 4. The stream table
is indexed by the packet's own encryption stream, so it is read at edge 2 in
parallel with the ways.

Every table is read, and written by configuration, at exactly one edge. A
configuration packet uses its own slot for its table access, so it never
collides with a request, and each packet sees every earlier packet's writes.

Memories
--------

All SRAMs are single-port ASAP7 fakeram macros behind one wrapper each, with
one access per cycle.

============ ================== ===== ========= ==============================
Table        Macro              Count Index     Entry
============ ================== ===== ========= ==============================
lookup ways  fakeram_256x64     4     8-bit     valid, requester ID, stream
                                      hash      ID, context
context      fakeram7_128x64    1     interface state (from registers), bound
                                                stream, enables
stream       fakeram7_256x32    1     enc.      key state, owner
                                      stream
range slot   fakeram7_128x64    16    interface base page, count, valid, read,
                                                write, spare
============ ================== ===== ========= ==============================

The shipped models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR new data
into the old word, and ``fakeram7_128x64`` ships none. We use our own
plain-overwrite models of all three for every simulation.

The SRAM Liberty views are typical-only, so a 10% derate applies to the macros
at every corner, and every figure that rests on them is an estimate.

Lookup and stash
~~~~~~~~~~~~~~~~

Four single-entry ways of 256 cannot hold every set of 1,024 pairs, so a
48-entry register stash holds the pairs left over. It is compared at stage 1
and merged at stage 2. Software places pairs with cuckoo moves and the stash.
Hits that give the same context count as one, so a pair can be moved by
writing its new copy before it removes the old one. Hits that disagree are
rejected.

Each index bit of a way is a linear term and two products of parities of the
key, so that ranges of consecutive IDs, which a linear hash maps onto a few
indices that the four ways share, are placed like random sets (interface note,
Hash functions, with the stash sizing figures).

Lock state and drain
--------------------

The lock state of each interface is held in registers beside the decision
logic, not in the context table. A transition takes effect in whichever cycle
its count reaches zero, and a single-port table that serves a request in every
cycle cannot take that write. The context entry's state field is filled from
the registers on every read.

The drain tracker keeps, for each of the 128 interfaces, the state, a blocked
flag, a pending flag with its target, a done bit, a record-pending bit and a
10-bit count of outstanding non-posted requests. Egress raises a count and the
retire port lowers it, both in one cycle if need be.

A transition command is judged at stage 2. An accepted one sets the blocked
flag, which the decision (stage 6) and egress (stage 8) read in the next
cycle. The verdict stays in the drain tracker, six registers deep, and joins
the command's response at stage 8, so it never returns to the control word in
the west zone within the cycle of the judgement. Requests of that interface are then rejected at the decision and those
already past it are purged at egress. The transition completes when the count
is zero, but never before the command's own slot has passed egress, so every
request older than the command has met the blocked flag at egress. The
decision reads the state registers in its own cycle, so no request is judged
on a state copied before the transition completed.

A transition to error takes effect at once and replaces a pending one. In
error the agent can write the count, so an interface whose retire was lost can
be recovered without a reset.

The done bit tells that the last accepted transition has completed. A separate
record-pending bit holds the completion record until the status queue grants
it an entry, and new transitions other than to error are refused while it is
set. The queue therefore never drops a completion record, and no record is
reported for the wrong command. A transition to error accepted while a record
waits replaces that record, and the error's record answers both transitions.
The drain register keeps no trace of the replaced completion, so an agent that
needs to know reads the drain register before it sends the transition to error
(interface note, Lock state and drain).

The protocol was model-checked before the drain tracker's RTL was written. The
models and their findings are in the tdi_lock protocol models note.

Status and credits
------------------

The status queue has 32 entries, of which 16 are kept for responses to reads
and transition commands. The agent keeps at most 16 responses outstanding,
which covers the round trip at one read per cycle. Completion and rejection
records use the other 16. Rejection records are lost once 10 of those are in
use, so that they never hold completion records back, and the next one carries
the number lost. ``status_ready`` never stalls the pipeline.

The records are formed in the east zone, by egress and the drain tracker, and
the queue lies west of the slot gap, with its head driving the west pins. A
record written in the cycle in which it is formed would need a path from a
drain count through the 128-way record selection and the queue's room logic
to the write enables of the 32 entries, across the die in one cycle. Every
record is therefore held in a register in the east zone and written into the
queue one cycle later:

- the record of the packet at stage 8 in cycle ``p+8`` is held at the end of
  that cycle and written at the end of ``p+9``, as the first of the two
  records that the queue can take at once;
- the drain tracker chooses at most one completion or retire record in each
  cycle ``s``, holds it at the end of ``s`` and has it written at the end of
  ``s+1``.

The queue's room decision reaches the east zone only through the grant, a
register beside the queue that is loaded from the queue's shared count alone.
The drain tracker chooses a completion record only while the grant is set, and
clears its record-pending bit in the same cycle, so no handshake crosses the
die within a cycle.

The grant limit of 10 follows from the two cycles between the count that the
grant sees and the write of the completion. The grant in cycle ``s`` comes
from the shared count of cycle ``s-1``, taken before that cycle's writes. The
writes at the end of ``s-1`` and of ``s`` can each add two shared records (a
rejection and a completion or retire record), so the count is at most 14 in
``s+1``, and the rejection of that cycle and the completion bring it to at
most 16. With at most 16 responses outstanding the whole queue stays within
its 32 entries. The queue asserts that a completion record always finds an
entry.

Credits pass from ``credit_in`` to ``credit_out`` in a fixed 3 cycles, through
a pin register in the east zone, a sum register in the central channel and an
output register at the west edge. Each packet that does not leave east adds
one credit at egress. A sum above 255 is carried into the next cycle.

Reset
-----

``rst_n`` is synchronized by two flops behind a wrapper, then distributed as a
synchronous reset through two register ranks replicated for each region, so
every region leaves reset in the same cycle. The clock runs during reset. The
SRAM contents survive a reset. The valid bits of the stash are cleared and its
other fields are kept, and the control registers are reset. The port is closed
after reset, so every request is rejected until configuration opens it.

Clocking
--------

There is one clock, ``clk``, at 1.0 ns in function mode and 10 ns in scan
shift. All flip-flops are rising edge.

Payload ranks are gated by their valid bit and other wide registers by their
enables, through one clock gate wrapper on the kit's ICG cell with its test
enable on ``scan_en``.

Clock tree
~~~~~~~~~~

Our own clock tree stage builds the tree in four steps.

- The 22 SRAM clock pins are taken off the clock net, and the tree builder
  balances the registers alone (about 13,000). Leaf clusters hold at most 16
  sinks within 30 um, because larger clusters give the wide payload ranks
  long leaf nets, whose slow leaf buffers break hold on the scan paths beside
  them.
- A clock port buffer (``BUFx16f``) is placed next to the ``clk`` pin and
  drives every branch of the port net. The builder puts its root at the
  centre of the registers, about 150 um from the pin, and the port's own
  driver cannot drive that wire within the 320 ps slew limit. The buffer
  delays the registers and the SRAM taps alike.
- Each SRAM clock pin gets a tap buffer of its own in the central channel,
  below or above its clock pin and 8 um from the middle of the core. The tap
  is driven from a buffer of the ungated part of the register tree within
  80 um, chosen so that the SRAM clock arrives 65 ps ahead of the register
  mean at FF. The 1,579 SRAM signal inputs need 65 ps of hold at FF (50 ps,
  the 10% derate and 10 ps of uncertainty), and the advance takes most of it
  off the hold buffers. The taps are chosen on FF arrivals because the SRAM
  nets are mostly wire, whose delay scales less between the corners than the
  buffers' delay. They are chosen twice, first with an assumed 25 ps for the
  tap and its wire, then with each tap's delay as measured.
- The port budgets count from the register mean, so the registers on port
  paths must stay within 30 ps of it at every corner. Every leaf buffer or
  clock gate that feeds such registers from the ungated tree, and whose
  registers are more than 12 ps off the mean at FF, is driven instead from
  the tree net within 60 um whose arrival cancels that offset. The offsets
  are measured again for a second pass.

The stage then legalizes the new buffers, repairs setup with 20 ps of margin
and hold with 10 ps. Hold repair leaves ``scan_en`` free, so that the shift
paths between neighbouring scan flops are repaired in the same pass.

The targets of the tree are:

=============================================== ============ ============
Figure                                          FF           SS
=============================================== ============ ============
Mean insertion delay of the registers           at most 300  at most 480
SRAM clock advance over the register mean       45 to 90     reported
Port registers from the register mean           within 30    within 30
=============================================== ============ ============

The insertion target allows for a root at the west edge, a tree across the
298 um die and one clock gate level. The clock report measures every figure
one corner at a time, since the sign-off command's clock figures count only
the registers of one level.

Post-route ECO
--------------

The tree stage and placement see estimated wires only. After detailed routing
the ECO stage extracts the routed database and repairs it in four rounds.
Each round reads the parasitics of the previous round's routing, repairs
slew, setup (5 ps of margin) and hold (5 ps), legalizes the new and resized
cells with every other cell locked, and routes again only the nets that it
changed and those whose pin access points moved. It then extracts its own
result for the next round. The routed wires of every other net are kept
across pin access and the incremental global route.

The first round also puts two delay cells (``HB4xp67``) between the
``scan_en`` pin and its port buffer. In shift mode ``scan_en`` reaches scan
enables whose clocks come up to 110 ps after the register that its budget
counts from. The function mode holds ``scan_en`` at 0, so no timing repair
of the flow sees this net.

The clock sinks are corrected on the extracted wires as well:

- In rounds 1 to 3, every clock pin with more than 60 ps of slew at SS, and
  every port register more than 25 ps ahead of the register mean at SS, gets
  a clock buffer at the centre of its group. The 25 ps leaves 5 ps of the 30 ps
  window for the routing that follows.
- Buffers of successive rounds can stack in series, so round 4, the closing
  round, takes back port registers more than 25 ps late. On their clock
  paths an ECO clock buffer whose only load is another one is taken out and
  the rest are sized up. A late leaf buffer with no ECO buffer above it is
  driven instead from a clock net within 20 um whose arrival puts its
  registers back near the mean. The new parent must have the same clock
  gate, or none, at the head of its chain of buffers, and a parent more than
  15 ps off that arrival is not taken.

The closing round repairs setup without rebuffering, because rebuffering
walks the net's global route, which an ECO session takes from the guides of
earlier stages, and a guide that reaches only one of the net's pins stops
the tool. After design repair and again after setup repair, the loads of a
net that its routed wire leaves over the slew limit get one buffer at their
centre.

Routing moves the SRAM advance as well. The ECO rounds leave the taps where
the tree stage put them, because a tap moved onto a trunk buffer loads that
buffer and moves the clocks of every register below it. The Vt step can give
a tap a faster or a slower twin. The ECO script also holds a fifth round that
aims the taps again, which the flow does not run.

Vt step
~~~~~~~

The closing round repairs on estimated wires for the nets it changes, so its
routing can still leave a load over the 320 ps limit at SS or a path some
picoseconds short. The Vt step repairs the routed wires of round 4 by giving
cells their twin of another Vt, which has the same size and pins, so no wire
moves and the extracted parasitics stay valid. It reads the parasitics once
for each corner.

- The driver of every load above 304 ps (95% of the limit) takes its SLVT
  twin.
- On each path under 5 ps of setup slack at SS, the cell with the largest
  delay that is not SLVT takes its SLVT twin, one at a time. A swap that
  takes the worst hold slack at FF below 3 ps and below its value before is
  undone.
- Each register under 3 ps of hold slack at FF has its leaf clock buffer,
  and then the leaf's parent, tried with its SLVT twin, which brings its
  clock earlier. A swap is kept only if it raises that slack, keeps the
  worst setup and hold slack at their aims or at their values before,
  whichever is lower, and adds no slew violation.
- Each SRAM whose advance at FF lies outside 50 to 85 ps has its tap tried
  with the next faster or slower twin (RVT, LVT, SLVT). Each port register
  more than 25 ps from the register mean at SS or FF has its leaf buffer and
  then the leaf's parent tried the same way. A swap is kept if it brings that
  sink nearer its aim, takes no other SRAM or port register further outside
  its aim, and meets the same timing aims. Both aims lie 5 ps inside the
  tree's targets.

RVT buffers are used nowhere else. The step reads their LEF into its
database, and every later stage reads their Liberty. The margins of the step
cover the difference between our extraction and that of the sign-off
command.

Sign-off ECO
~~~~~~~~~~~~

The last stage before the final database corrects the clock figures that the
sign-off command judges on the routed wires: registers on port paths within
50 ps of the register mean at every corner, and at most 60 ps of slew at TT
on register clock pins. It reads the Vt step's database with its extracted
parasitics.

- A port register more than 30 ps late is late mostly through one long
  clock wire above it. Every net on its clock path whose wire to some load
  takes more than 50 ps at FF gets a ``BUFx16f`` repeater that drives those
  far loads, at their centre, or midway to a single far load. The driver
  then sees one wire with one small load instead of a star of long wires.
- A clock net whose register pins exceed 75 ps of slew at SS, about 55 ps
  at TT, has its loads split in two at the widest gap along the longer side
  of their box. The half farther from the driver gets a twin of the driver,
  fed from the driver's own input, so the arrivals hardly move.
- A repeater brings a whole branch forward, which costs setup on the paths
  that the branch captures and hold on those it launches. The stage repairs
  setup by size and Vt alone and hold with delay cells, both with 5 ps of
  margin, on the placement estimate of the changed nets.

New and resized cells are legalized with every other cell locked, and only
the changed nets and those whose access points moved are routed again, as in
the ECO rounds. In shift mode ``scan_en`` is timed against the clocks of the
registers it reaches, so the repeaters that bring the late stash registers
forward also give its hold its margin. The stage reports the function-mode
hold of ``scan_en`` with the case analysis lifted, which is the shift mode's
hold check, since hold does not depend on the period.

The Vt step then runs a second time, on the sign-off ECO's routed wires.

SRAM clock ECO
~~~~~~~~~~~~~~

After the second Vt step, some SRAM clocks can lead the register mean by
more than the tree's 90 ps at FF, because the tree stage aims the taps on
the placement estimate (section Clock tree). The read
paths of these SRAMs have more than 200 ps of setup to spare at SS and
their inputs more than 120 ps of hold at FF, so the later clock costs no
timing.

flow/eco_sram.tcl (``make eco-sram``) gives each SRAM that leads by more
than 85 ps at FF a twin of its tap beside the tap, which takes over the
SRAM's clock wire. Where the twin's own delay is not enough, delay cells
(``HB4xp67``, about 30 ps each at FF) go between tap and twin. A delay cell
cannot drive the SRAM's clock pin itself, and the tap's input stays where
it is, because a net of the register tree that is routed again moves every
clock below it. The router can stop on a kept wire that meets a pin in a
routing window holding none of that pin's access points (DRT-1231), and
the net it names then loses its wire and is routed again. A clean-up stage
(flow/eco_clean.tcl) routes again both nets of every marker that the ECO's
route leaves, and fails if one remains. Its database is the final one.

Scan
----

Full scan uses 8 chains of about 1,560 flops each, muxed-D (``SDFH``), stitched
by location after placement with the chain ends at the west edge. The
synthesized flops are swapped to scan flops by our own script. The reset
synchronizer's flops are not scanned.

Size by unit
------------

The synthesized netlist of commit 075d533 (run R9, RTL of commit d128f02,
``RANGE_SLOTS`` at 16) holds 67,839 standard cells and the 22 macros, with
8,706.9 um2 of cells before the scan swap. Placement, timing repair and the
clock tree take it to 82,611 cells (R9). The planned size of the block is
therefore about 68,000 synthesized cells, and this section derives it from
the units.

The flops follow from the widths and depths in the RTL and match R9's
netlist exactly (13,033 ``DFFHQNx1`` and the 2 synchronizer flops):

===================== ================================================================ ======
Unit                  Registers                                                         Flops
===================== ================================================================ ======
Ingress               656-bit capture rank and its valid bit                              657
Lookup and stash      48 stash entries of 43 bits (16 requester, 20 stream, 7 context)  2,127
                      and a valid bit, the stage-2 hit and two 7-bit context merges
Fan-out               stream check and context fields of the tables (13), a copy of        95
                      the 40-bit page and the direction for each macro band (82)
Range slots           read select, hit and denied flag of each of 16 slots                 48
Merge and decision    translation and range results at stage 6                              2
Drain tracker         18 bits for each of 128 interfaces (state 2, target 2, count 10,  2,371
                      blocked, done, record pending, armed), 5 shift stages of 8 bits,
                      retire error count (16), completion record (11)
Egress                663-bit output rank and its valid bit, 64-bit record register       730
                      with its class and valid bits
Configuration handler port bit, clear engine (9), clear slot and index to stage 3          44
                      (18), refused count (16)
Status queue          32 entries of 65 bits, head register (66), pointers, counts,      2,192
                      lost counts and grant (46)
Credit path           pin rank (9), carry (10), sum (8), output rank (8)                   35
Reset                 synchronizer (2), two ranks for each of five regions (10)            12
Payload stations      ranks 2 to 8 of 656 data bits and a valid bit (4,599), 115 of     4,714
                      their 133 control bits
Top level             retire capture                                                        8
--------------------- ---------------------------------------------------------------- ------
Total                                                                                  13,035
===================== ================================================================ ======

Synthesis removes 18 station control bits, which are constant or never read
at that rank: reason bits that are still zero, the transition bit after
stage 2, the write bit after stage 3, and the stage-2 read bit, which equals
its accepted bit.

The cells by unit come from run U1, ``make size-report`` at commit 030d683
on the same RTL. It repeats the flow's flat synthesis up to the flop mapping,
gives every cell the unit of its RTL source, and then maps each unit on its
own with the flow's ABC script. A cell without a source line goes with its
flop (the flop's output inverter and its reset and enable muxes) or else with
the units that feed it. The converge of the slot read words is counted with
the range slots, although it sits in the slot bank's file. The remaining
logic of the bank (the page copies and the shared slot access) and the table
access of ``tdi_tables`` make up the fan-out. The clock gates are the 59 cells
of the RTL wrapper (stations, ingress, egress, stash entries and page copies)
and 161 that synthesis infers for the drain counts (128), the status queue
entries (32) and the egress record (1). The row between units holds the
buffers and tie cells that are left at the top level.

===================== ====== ========= ======= ====== ====== ======== ======= ======
Unit, run U1           Flops Inverters Buffers  Logic  Cells Area um2 Cells % Area %
===================== ====== ========= ======= ====== ====== ======== ======= ======
Ingress                  657       660      33    311  1,661    272.6     2.4    3.1
Lookup and stash       2,127     1,382     877  6,665 11,051  1,500.3    16.2   17.3
Fan-out                   95       103      16    244    458     56.2     0.7    0.6
Range slots               48     1,183     201  4,959  6,391    638.7     9.4    7.4
Merge and decision         2         9       7     99    117     10.3     0.2    0.1
Drain tracker          2,371     3,691   1,622 19,852 27,536  2,949.6    40.3   33.9
Egress                   730       736      13    121  1,600    256.6     2.3    3.0
Configuration handler     44        83      37    315    479     49.0     0.7    0.6
Status queue           2,192       303     858  5,305  8,658  1,239.1    12.7   14.3
Credit path               35        24       6    100    165     22.7     0.2    0.3
Reset                     12        11       1      5     29      4.6     0.0    0.1
Clock gates                0         0       0    220    220     57.7     0.3    0.7
Payload stations       4,714     4,585      95    501  9,895  1,625.9    14.5   18.7
Top level                  8         9       8      9     34      4.2     0.0    0.0
Between units              0         0       8      2     10      0.6     0.0    0.0
--------------------- ------ --------- ------- ------ ------ -------- ------- ------
Sum of the units      13,035    12,779   3,782 38,708 68,304  8,688.3     100    100
Flat netlist, R9      13,035    12,717   3,836 38,251 67,839  8,706.9
===================== ====== ========= ======= ====== ====== ======== ======= ======

The units add up to 465 cells (0.7%) more than R9's netlist, because ABC
cannot merge logic across a unit boundary, and to 18.6 um2 (0.2%) less area.
The report fails when the cells or the area differ by more than 2%, or when
the flops, clock gates or macros differ at all. ABC's result also depends on
the order of the cells. With the cells of each unit shuffled in four orders
the sum was 69,014 to 69,244, the drain tracker 28,105 to 28,370 and the
lookup and stash 11,094 to 11,275, so a unit's figure holds to about 3%.
The flat mapping moves with the order as well. The flow's generic netlist,
written in sorted order, maps to 68,633 cells, 1.2% more than R9.

Commit 7c44a80 moves the transition verdict out of the stage-3 control word
into six registers of the drain tracker. Synthesis of that RTL gives 67,833
cells and again 13,035 flops, because the control word's accepted bit then
equals its read bit from stage 3 on and six station flops merge away. Its
size report (run U2, the same script) adds up to 68,705 cells, 1.3% over the
flat netlist, with the drain tracker at 27,833 cells.

The count is derived as follows.

- Every flop of the kit that has a scan twin (``DFFHQNx1``, ``SDFH``) has an
  inverted output only. ``DFFHQx4`` has a true output but no scan twin, so
  synthesis does not use it. A flop whose output cannot be folded into the
  next gate therefore drives an inverter, and R9's netlist has 12,717
  inverters for 13,035 flops.
  The wide ranks are little else. The payload stations are 4,714 flops, 4,585
  inverters, 95 buffers and 501 logic cells, mostly the insert muxes on bits
  63:0 of ranks 2, 3, 5 and 7. Ingress and egress are built the same way.
- The drain tracker is 215 cells per interface, of which 18.5 are flops, 29
  inverters, 13 buffers and 155 logic cells. The logic is the count's own
  10-bit incrementer and decrementer with their select (record "Drain count
  update"), its zero and full flags, its share of the four 7-bit interface
  decodes (command, egress, retire and count write) and the flag updates. The
  128-way selects read by the decision and egress, the lowest-record tree and
  the record encoders come on top.
- The lookup and stash (11,051) is mostly the stash, with 48 compares of the
  36-bit key, the 48-way read of an entry and its 2,112 flops. The four way
  compares and the merge with the stash are small beside it.
- The range slots are about 400 cells per slot for 3 flops: the borrow-free
  41-bit subtract, the 20-bit compare, the access check, the read-word gating
  and the slot's part of the converge. This logic lies between the SRAM and
  the hit register, so it has no flops to scale with.
- The status queue (8,658) is 2,192 flops whose outputs fold into the write
  and read selects of its 32 entries, so it needs few inverters.
- The other units (ingress with the 32 hash bits, fan-out, merge and
  decision, egress, configuration, credit, reset, clock gates, top level and
  ties) add 4,773 cells.

Why the first estimate was low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimate was about 46,000 cells, with about 12,500 flops, and its
area figure of 7,500 um2 assumed 36,000 gates of 0.085 um2 beside the scan
flops. R9's netlist has 21,839 cells more. The flops were nearly right
(13,035, 535 more), and the rest of the gap has three causes.

- The flop output inverters were left out. They are 12,717 cells, over half
  of the gap, because the flops that can be scanned have an inverted output
  only.
- The buffers were left out. The delay mapping (ABC with a 1,000 ps target)
  adds 3,836 of them, 1,622 in the drain tracker, whose decode and select
  nets reach 128 interfaces.
- The logic was underestimated by about 4,750 cells, with 38,251 logic
  cells, clock gates and ties included, against about 33,500 (the 46,000
  cells less the 12,500 flops). The drain tracker holds 19,852 of the logic cells,
  because every interface has its own update logic. The first synthesis
  record put the drain tracker at about 22,000 cells, which matches its flops
  and logic cells (22,223) without its 3,691 inverters and 1,622 buffers.

In area the estimate was nearer, 7,500 um2 against the frozen netlist's
9,657 um2 with scan flops (29% more against 47% more cells), because the
inverters (0.044 um2) and buffers (0.073 um2) are the smallest cells.

Floorplan
---------

The outline is fixed. The core is 294.03 x 115.02 um (426 rows of 0.27 um)
and the die 298.35 x 119.34 um (2.5:1). The core starts 2.16 um in from the
die edge, a multiple of both the row height and the M4 pitch, so that the
pins of a macro flush with the south core edge sit on M4 tracks. The rows
were derived at RTL freeze from that netlist's 9,657 um2 of cells, scan flops
counted, and the 9,300 um2 of the macros at 56%. The floorplan stage sets the
426 rows whatever netlist it reads, and the floorplan check holds the
starting utilization to 56% within one point.

::

   x:   0     35        80       118                     205        270
   N  | west | way0 way1 | ctx str | slot0..7 (2 high)   |   east    |
   C  | zone | ---------- central channel, about 21 um --- |   zone    |
   S  |      | way2 way3 | logic   | slot8..15 (2 high)  |           |

The x positions are those of a 270 um sketch, which the floorplan stage
scales to the die.

- The macros sit in a north band and a south band, flush with the core edge,
  one macro high (42 um, or 43.68 um for two 128x64 stacked 0.48 um apart).
  The ten M4 tracks between stacked macros keep the lowest pin of the upper
  macro at M4 spacing from the obstruction of the lower one.
- Columns face in pairs across a pin channel of about 8 um, in orientations R0
  and MY only (the west column of a pair mirrored, so that its pins face the
  channel), with placement blockages in the channels. The macro pins are on
  M4.
- The west zone holds ingress with the stash, configuration decode and credit
  out. The status queue and its grant register may take any part of the core
  west of the slot gap (tdi_lock bus plan, Revision of the status queue). The
  east zone holds egress, the drain counters, the status record registers,
  credit in and retire.
- The payload ranks are placed in order from west to east: rank 1 within
  10 um of the west pins, rank 2 up to the way pin channel, rank 3 up to the
  table pin channel, rank 4 up to the slot gap, rank 5 in the slot gap, rank 6
  in the east slot pair, ranks 7 and 8 in the two halves of the east zone and
  rank 9 within 10 um of the east pins. The placement stage fixes the
  registers of each rank in its part for a second global placement and frees
  them again for repair and legalization (tdi_lock bus plan, Placement of the
  stations).
- Pins are on the west and east edges only, alternately on M4 and M6 and
  spread evenly over the edge. Each half of the payload enters at the north
  or the south end, so that it crosses over its own macro band, with the
  header and control in the middle next to the central channel. Scan chain
  ``k`` has both ends in the ``k``-th of eight bands of the west edge.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 run north-south, so over the bands
only M6 carries east-west signals. A band of two stacked 128x64 macros is
43.2 um tall and has 675 M6 tracks. Each long hop of the payload is split over
the two bands, about 330 bits over each, with M4 in the channel for the rest.

The grid uses rails on M1 and M2, straps on M5 over logic and macros, and a
mesh on M8 and M9 with the block pins on M9. M6 and M7 carry no straps. Every
M5 to M8 via stack lands an M6 pad under its M8 strap, so at least 65% of M6
must stay free over the bands. That leaves 439 of 675 tracks per band, enough
for the 330 payload bits with margin. The M8 straps are 1.6 um wide at a
10.8 um pitch. A pad as tall as the strap would block 27 M6 tracks, so each
M5 to M8 stack is limited to 8 cuts, which keeps its pad near 0.6 um. The
grid stage reports the free M6 tracks of each band, and the bus plan counts
on 579 of 675 (tdi_lock bus plan, Layers and channels).

Budgets at SS
-------------

Setup uses 30 ps uncertainty, 5% OCV and 10% on the SRAMs, so the access of
218 ps becomes 240 ps and the setup of 50 ps becomes 55 ps.

=================================================== ==========================
Path                                                Estimate
=================================================== ==========================
way read, key compare, context index register       240 + 100 + 80 + 50 wire
                                                    = 470 ps
context index to 17 macros over 180 um, SRAM clock  60 + 200 + 30 mux + 55
75 ps early                                         setup + 75 = 420 ps
slot read, borrow-free 40-bit subtract, 20-bit      240 + 450 + 30 + 30
compare, local register                             = 750 ps
drain counter update                                about 300 ps
input ports (400 and 500 ps budgets)                first rank within 10 um of
                                                    the pin, but for
                                                    ``status_ready``
``req_out`` (550 ps budget)                         rank 9 within 10 um of the
                                                    pin, 420 ps left
=================================================== ==========================

``status_ready`` is the one input whose first rank is spread out. It reaches
the head of the status queue, its read pointer and its counts, which are
placed with the rest of the queue anywhere west of the slot gap, so most of
its 570 ps go to wire. Held to the west zone apart from the entries that they
select, these registers made the path slower, not faster (record "Status
queue west of the slot gap"), so the queue is placed whole.

Static IR drop is at most 3% per rail, with the SRAMs at full read rate:
2.0 mW for each 256x64, 1.2 mW for each 128x64 and 0.8 mW for the 256x32,
29.2 mW in all. SLVT stays under 35% of cells because synthesis maps to LVT
and only timing repair may use SLVT.

Hand-off views
--------------

The block is handed over as its GDS, netlist and SPEF, a LEF abstract, an
early and a late Liberty model at SS, FF and TT, and an SDC for each mode.
The abstract, the models and the SDCs are committed in ``views/``. How they
are made, checked and read at the top is in the tdi_lock hand-off views note.

Verification
------------

The interface note and a cycle-level reference model in Python came before
the RTL. The testbench is self-checking and was written from the interface
note without the RTL. Its workload run sustains one packet per cycle and
prints the payload rate and the one latency seen. The lock and drain protocol
is model-checked in Murphi.
