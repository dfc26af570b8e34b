tdi_lock interface
==================

tdi_lock sits between the link's transaction layer (west) and the accelerator
fabric (east) of one host port. It accepts one request or configuration packet
in every cycle, forwards each passing request exactly 9 cycles after it
arrived, tagged with its 7-bit interface context, and drops every failing
request with a rejection record and a credit returned to the link. This note
defines what is seen at the ports, cycle by cycle, fully enough to verify the
block from it. The architecture, floorplan and clocking are in the
specification (tdi_lock specification).

We count cycles from the packet. A packet that is on ``req_in_data`` with
``req_in_valid`` high in cycle ``p`` is captured by the rising edge at the end
of cycle ``p``. "Stage k" of that packet is cycle ``p+k``. Every rule below
that names a cycle uses this count.

Ports
-----

All ports are synchronous to the rising edge of ``clk``, except ``rst_n``.

============== ===== ===== ===== ==================================================
Port           Dir   Width Edge  Meaning
============== ===== ===== ===== ==================================================
clk            in    1     west  clock, 1.0 GHz in function, 100 MHz in scan shift
rst_n          in    1     west  reset, active low, asynchronous assertion
req_in_valid   in    1     west  a packet is on ``req_in_data``
req_in_data    in    656   west  data [511:0], header [639:512], sideband [655:640]
credit_out     out   8     west  credits returned to the link in this cycle (a count)
status_valid   out   1     west  a record is on ``status_data``
status_ready   in    1     west  the agent takes the record in this cycle
status_data    out   64    west  responses, completion and rejection records
req_out_valid  out   1     east  a passing request is on ``req_out_data``
req_out_data   out   663   east  the 656 bits as received, context index in [662:656]
credit_in      in    8     east  credits returned by the fabric in this cycle (a count)
retire_in      in    8     east  [7] valid, [6:0] interface whose non-posted request completed
scan_en        in    1     west  scan shift enable
scan_in        in    8     west  scan chain inputs
scan_out       out   8     west  scan chain outputs
============== ===== ===== ===== ==================================================

There is no back-pressure on the request path. The link sends a packet only
when it holds a credit, and the unit holds no buffer of its own. Credits are
the fabric's and pass through the unit unchanged, with one credit added for
each packet that does not leave east.

``status_valid`` and ``status_ready`` follow the usual valid/ready rule. A
record is taken in a cycle where both are high. ``status_data`` and
``status_valid`` do not change while ``status_valid`` is high and
``status_ready`` is low. ``status_ready`` never stalls the pipeline.

In function mode ``scan_en`` is low. With ``scan_en`` high the flip-flops form
8 chains from ``scan_in[k]`` to ``scan_out[k]``. The scan chains exist only in
the netlist, so the RTL drives ``scan_out`` low.

Packet format
-------------

The header is ``req_in_data[639:512]``, written ``h`` below, and the sideband
is ``req_in_data[655:640]``, written ``s``.

================ ========= ==========================================================
Field            Bits      Meaning
================ ========= ==========================================================
kind             h[0]      0 request, 1 configuration
non_posted       h[1]      request expects a completion (counted by the drain tracker)
write            h[2]      request direction, 1 write, 0 read
translated       h[3]      address is translated
requester_id     h[31:16]  16-bit requester ID
stream_id        h[51:32]  20-bit stream ID
address          h[127:64] 64-bit address, page is address[51:12], that is h[115:76]
enc_stream       s[7:0]    encryption stream the packet arrived on
trusted          s[8]      trusted bit
================ ========= ==========================================================

Other header and sideband bits are carried but not interpreted. The data field
is carried unchanged.

A configuration packet uses these header fields, and takes its write data from
``req_in_data[63:0]``.

============ ========= ========================================================
Field        Bits      Meaning
============ ========= ========================================================
kind         h[0]      1
opcode       h[7:4]    see the opcode table
table        h[11:8]   see the table list
select       h[15:12]  way (0 to 3) or range slot (0 to RANGE_SLOTS-1)
index        h[23:16]  entry index
interface    h[30:24]  interface for transitions and count writes
target       h[33:32]  target lock state of a transition
============ ========= ========================================================

Lock states are encoded 0 unlocked, 1 locked, 2 run and 3 error.

Opcodes
~~~~~~~

====== ============ ========== ================================================
Code   Name         Response   Action
====== ============ ========== ================================================
0      nop          none       nothing at any time, the packet's credit is returned
1      write        none       write one table entry
2      read         one        read one table entry or register
3      transition   one        start a lock-state transition of ``interface``
4      clear        none       write zero to every entry of every table
5      port         none       data[0] = 1 opens the port, 0 closes it
6      count_write  none       set the outstanding count of ``interface`` to data[9:0]
other  refused      none       counted as refused
====== ============ ========== ================================================

Writes are posted. A posted command that cannot be carried out is refused. It
changes nothing and adds one to the refused count, which saturates at 65,535.
A refused write is one whose table does not exist or is read-only, whose select
or index is out of range, or which arrives during a clear. A count write is
refused unless the interface is in state error in the cycle that the command is
at stage 8. A clear is refused while another clear runs. A port command is
refused during a clear.

Tables
~~~~~~

===== ============ ======== ========== ===============================================
Table Name         Select   Index      Entry
===== ============ ======== ========== ===============================================
0     lookup way   0 to 3   0 to 255   way entry
1     stash        none     0 to 47    way entry
2     context      none     0 to 127   context entry
3     stream       none     0 to 255   stream entry
4     range slot   slot     0 to 127   range entry, index is the interface
5     drain        none     0 to 127   drain register (read only)
6     global       none     0 to 3     global register (read only)
===== ============ ======== ========== ===============================================

Way entry (lookup ways and stash):

======== ============= ==========================
Bits     Field         Meaning
======== ============= ==========================
[0]      valid         entry in use
[16:1]   requester_id  key, part 1
[36:17]  stream_id     key, part 2
[43:37]  context       interface context index
[63:44]  zero          written as given, read as zero
======== ============= ==========================

Context entry (index is the interface):

======== =============== ==================================================
Bits     Field           Meaning
======== =============== ==================================================
[1:0]    state           lock state, read from the state registers, writes ignored
[9:2]    bound_stream    encryption stream bound to the interface
[10]     translate       translated requests allowed
[11]     enable          requests of this interface allowed
======== =============== ==================================================

Stream entry (index is the encryption stream):

======== =============== ==================================================
Bits     Field           Meaning
======== =============== ==================================================
[1:0]    key_state       0 empty, 1 keyed, 2 and 3 not keyed
[8:2]    owner           owning interface
======== =============== ==================================================

Range entry (one table per slot, index is the interface):

======== =============== ==================================================
Bits     Field           Meaning
======== =============== ==================================================
[39:0]   base            base page
[59:40]  count           page count
[60]     valid           slot in use
[61]     read            read access allowed
[62]     write           write access allowed
[63]     spare           stored, not returned by a read
======== =============== ==================================================

Bits of a way, context or stream entry that the tables above do not name are
stored as zero and read as zero. The select field is ignored for tables that
have no select.

Drain register (read only, index is the interface):

======== =============== ==================================================
Bits     Field           Meaning
======== =============== ==================================================
[1:0]    state           lock state
[2]      pending         a transition is draining
[3]      blocked         requests of the interface are rejected and purged
[4]      done            the last accepted transition has completed
[5]      record_pending  a completion record waits for the grant
[7:6]    target          target of the pending or last accepted transition
[17:8]   count           outstanding non-posted requests
======== =============== ==================================================

Global registers (read only):

===== ================ ============================================
Index Name             Meaning
===== ================ ============================================
0     port             [0] port open
1     refused          refused posted commands, saturating 16 bits
2     retire_errors    retires on a zero count, saturating 16 bits
3     lost_records     rejection records lost, saturating 16 bits
===== ================ ============================================

Status records
--------------

``status_data[63]`` is 0 for a read response and 1 for every other record.

A read response carries the entry in ``status_data[62:0]``. Bit 63 of a range
entry is not returned.

Other records have ``status_data[63] = 1`` and a kind in ``status_data[62:60]``.

============= ======== ========================================================
Kind          [62:60]  Fields
============= ======== ========================================================
command       0        [59:56] opcode, [55] accepted, [33:32] target, [6:0] interface
completion    1        [33:32] state reached, [6:0] interface
rejection     2        [59:56] reason, [55:48] lost, [47:28] stream_id,
                       [27:12] requester_id, [6:0] context
============= ======== ========================================================

Unnamed bits are zero. A command response answers every transition command,
accepted or refused, and every read that is refused. A read is refused when its
table does not exist, its select or index is out of range, or it arrives during
a clear. The interface and target fields of a refused read's response are
zero. A refused transition's response echoes its interface and target.

A rejection record's ``lost`` field is the number of rejection-class records
lost since the last one that was written, saturating at 255. The ``context``
field holds the context that the lookup found, or zero on a miss, a
disagreement or reason 2. It is not defined for a request that arrived during
a clear and was rejected for reason 1. A retire on a zero count sends a
rejection-class record with reason 11, the interface in ``context`` and zero
IDs.

Rejection reasons
~~~~~~~~~~~~~~~~~

A request is dropped for the first reason in this list that holds.

====== ================== =====================================================
Reason Name               Condition
====== ================== =====================================================
1      port_closed        the port was closed when the request was at stage 1
2      clear              the request arrived during a clear
3      miss               no way or stash entry holds the key
4      disagree           hits give different contexts
5      disabled           the context's enable bit is 0
6      blocked            blocked flag set at the decision (stage 6)
7      error              state error at the decision (stage 6)
8      translation        a translated request fails the translation rule
9      range              a range-slot hit fails the range rule
10     overflow           a non-posted request finds its count at 1,023 (stage 8)
11     retire_zero        not a request, a retire on a zero count
12     purged             blocked flag set or state error at egress (stage 8)
====== ================== =====================================================

Request rules
-------------

The key of a request is ``{stream_id, requester_id}``, 36 bits, with the
requester ID in bits [15:0]. A way or stash entry hits when it is valid and
its requester and stream IDs equal the key's. The lookup reads way ``w`` at
index ``hash_w(key)``, and compares all 48 stash entries. The hits give a set
of contexts. An empty set is a miss, two or more contexts are a disagreement,
and a single context is a hit on that context, however many entries gave it.
That lets the agent move a pair by writing its new copy before it removes the
old one.

The decision (stage 6) uses the context entry, the stream entry of the
packet's ``enc_stream``, every range slot's entry for the context, and the
lock state and blocked flag of the context's interface as they are in that
cycle. A request passes the decision when all of these hold:

- the port was open and no clear ran when the request was at stage 1;
- the lookup hit a single context and that context's enable bit is 1;
- the interface's blocked flag is clear and its state is not error;
- if the request is translated: state is run, ``translate`` is 1,
  ``enc_stream`` equals ``bound_stream``, and the stream entry has key state 1
  and owner equal to the context;
- if state is locked or run: for every range slot whose entry is valid and
  covers the page, ``enc_stream`` equals ``bound_stream``, ``trusted`` is 1,
  and the slot's access bit for the request's direction is 1.

A range entry covers page ``P`` when ``P - base`` has no borrow, bits [39:20]
of the difference are zero and bits [19:0] are below ``count``. A range whose
base plus count passes 2^40 covers only the pages up to 2^40 - 1. A count of
zero covers nothing.

At egress (stage 8) a request that passed the decision is purged when its
interface's blocked flag is set or its state is error in that cycle. A
non-posted request is dropped when its interface's count is 1,023 in that
cycle. A request that passes egress leaves on ``req_out`` in cycle ``p+9``
with ``req_out_data = {context, req_in_data}``, and a non-posted one raises its
interface's count by one at the end of cycle ``p+8``.

Hash functions
~~~~~~~~~~~~~~

Each bit of a way's index is a linear term and two products of parities of
the key. Bit ``b`` of ``hash_w(key)`` is::

   parity(key & M[w][b])
     ^ (parity(key & P[w][b]) & parity(key & Q[w][b]))
     ^ (parity(key & R[w][b]) & parity(key & S[w][b]))

The masks are 36-bit values in hexadecimal. The table is generated by
``python3 model/hash_masks.py --format table``.

===== ===== ========= ========= ========= ========= =========
Way   Bit   M         P         Q         R         S
===== ===== ========= ========= ========= ========= =========
0     0     0d3e05d8c f927fef12 408bfab34 3adeac40f 9d6132b92
0     1     39a2eddf1 101ba8f5a 74217d26f 6b110c021 8d45dc626
0     2     8208c421e 29f05a2b7 8a2b06f92 64e192a73 0f9ba4694
0     3     3a7915cb0 2d9a385c9 048748fd5 1d142a745 7447d3761
0     4     3462a2055 4309bbcef cd5b52bdc 7dea791fe 2a1df482e
0     5     2d409b37f 964850424 0a5728d1c fa2937f78 d46ffeed8
0     6     160c21211 ffeef4fd8 a403fb389 bb176f4e7 33620decc
0     7     393a539b4 2e7dade54 a31f34936 3088d40b3 cbbd76c6d
1     0     43d6323cf 40a0ab352 aa8e3fe78 c8a0502dd cdd2cde82
1     1     587fdcd8e a7838ca9c bdaea508c df68e5dbb a8f72398d
1     2     cde18af74 54e8c138f c80b08a46 d57f119f1 30149c218
1     3     8d97fec55 1bfc1a3b7 f1da42c94 f222bace1 68602733c
1     4     6edded207 bfc460eff 4fc26f8c5 35d2e79e5 f983c71a7
1     5     75a925774 a30f2e4d5 9cdbf5a78 e4ae7c668 e54be9a39
1     6     abc6369c3 7ac19067e effa6e619 4aedd3f4d 5654357b2
1     7     565cd4619 596c5e98d 552d31905 af08fb959 9298da4e0
2     0     f670c2907 16163641c bf9a6c31a f42fa9817 111780eb9
2     1     58e97c8e8 050bd3cd5 021a9ef4b ce88c28bd d58c9b073
2     2     5d4736822 eefafcf3b c7032ff12 38b0c8869 68aaab365
2     3     330e40fa9 e54045d9d 515bcf67f cc5413098 4c118e0bd
2     4     32e92ba83 733b04cd4 ef1787ef2 073f87a03 6a8b1e8b2
2     5     b874cb34e 906d6f3bf 490afd4ab bd43fe698 4c7315276
2     6     847e9c5da 1bf439da3 9ab488de1 a6e7c545e 652affceb
2     7     99cec7f98 68737cd70 8b62dd3f1 ceed33209 b5a43d579
3     0     1c7fb63ab 7e12f7a06 e21fd8930 982cc0952 af53a25dd
3     1     39ffd0cbe 465eee45e fc65d0557 858194ed7 1c2922420
3     2     0a37938de 9051a3d1c f35e2c048 6c17190da 8d03470c2
3     3     f5160614a 9d0f2e671 62954f14f 85d9d51aa fe88a21d1
3     4     39ee2a4f5 498fb910a 9a2bb3321 c4f3207d3 d5c1ca1d0
3     5     f3ee60f73 c3396e720 2a54658d4 222206c33 33b21e3b1
3     6     7a125006f c38a67f78 ee9da1de8 a0457d760 e2b0a026a
3     7     aed3e58f3 9836dedb1 31f7122e8 a41c0874a b239a6597
===== ===== ========= ========= ========= ========= =========

The product terms spread ranges of consecutive IDs, which a linear hash maps
onto a few indices that the four ways share. The masks are sized for random
sets of 1,024 pairs and for ranges of consecutive requester IDs on ranges of
consecutive stream IDs, with any split of the 1,024 pairs between the two,
aligned or not. In the stash sizing run of commit 8de5b2e, with 2,000 sets a
shape, every set was placed, with these stash entries used:

============================== ========= ============
Sets of 1,024 pairs            Worst     Mean
============================== ========= ============
random                         36        21.3
ranges, each of the 11 splits  33 to 38  19.5 to 20.7
============================== ========= ============

The worst range was one requester ID on 1,024 consecutive stream IDs.
Keys that share all four indices exist for any hash, and a set built from
them can exceed the stash.

Table access order
------------------

Every table is read, and written by configuration, in one fixed stage, and a
packet occupies the same slot at every stage. So a packet sees the table
writes of every packet that arrived before it, and of none that arrived after
it. A write at cycle ``p`` followed by a request at ``p+1`` on the same entry
gives the request the new entry. Reads return the entry as written by the
packets before them. The same order holds for the stash, the port register and
the clear.

The state field of a context read, and a whole drain register read, are taken
in the cycle that the read is at stage 6, like the decision. A read of a
counter (global registers 1 to 3) that arrives in cycle ``q`` is taken at
stage 8, in cycle ``q+8``, and returns the count as it stands at the start of
that cycle. It includes:

- every refused packet that arrived before ``q``;
- every retire on a zero count applied up to cycle ``q+7``, that is, on
  ``retire_in`` up to ``q+6``;
- every loss counted up to the end of ``q+7``, that is, the lost records of
  packets that arrived up to ``q-2`` and of retires applied up to ``q+6``.

Note that the record of the packet that arrived in ``q-1`` is written, or lost,
at the end of ``q+8``, so its loss is not in the value read.

Clear
~~~~~

A clear command that arrives in cycle ``p`` occupies its own slot and the next
255 slots. In those slots every table entry with that slot's number (0 to 255)
is written with zero, and the stash is emptied in the command's slot. Every
packet other than a nop that arrives in cycles ``p+1`` to ``p+255`` is
rejected with reason 2 (requests) or refused (configuration, transitions
included). A packet from
``p+256`` on sees every table empty. The drain registers, the port register
and the counters are not changed by a clear.

Lock state and drain
--------------------

Each interface has a lock state, a blocked flag, a pending flag with a target,
a done bit, a record-pending bit and a 10-bit count of outstanding non-posted
requests. After reset every interface is unlocked with a count of zero, and
every flag and bit is clear.

Allowed transitions:

============ ========== ========== ========== ==========
From \\ to   unlocked   locked     run        error
============ ========== ========== ========== ==========
unlocked     refused    drain      refused    at once
locked       drain      refused    drain      at once
run          drain      drain      refused    at once
error        drain      refused    refused    refused
============ ========== ========== ========== ==========

A transition command that arrives in cycle ``p`` is judged in cycle ``p+2``.
A command other than one to error is refused when the interface has a pending
transition or a pending completion record. A command to error is refused only
when the state is already error and no transition is pending.

An accepted drain transition, in cycle ``p+2``:

- sets blocked, pending and the target, and clears done, all seen from
  ``p+3`` on;
- from ``p+3`` on, requests of the interface are rejected at the decision
  (reason 6) and those that already passed it are purged at egress (reason
  12);
- completes at the end of the first cycle ``t >= p+8`` in which the count is
  zero. From ``t+1`` the state is the target, blocked and pending are clear,
  done and record_pending are set. The completion record is chosen in ``t+1``
  at the earliest, when the status queue's grant is set and no lower-numbered
  interface has a record waiting. It is written at the end of ``t+2`` at the
  earliest and can be on ``status_data`` from ``t+3``, behind the records
  written before it and behind the stage-8 record written in the same cycle.

Because the first possible completion comes after the command's own slot has
reached egress, every request that arrived before the command has passed
egress while blocked was set, and was purged or counted.

An accepted transition to error takes effect at the end of ``p+2``. From
``p+3`` the state is error, blocked and pending are clear, done and
record_pending are set, and a pending drain is cancelled. A completion that
would happen in the same cycle does not happen. A completion record that is
still waiting is replaced by the error's, so the agent sees only the error's
record, which answers the earlier transition as well. In error, requests are
rejected at the decision (reason 7) and purged at egress (reason 12).

The unit keeps no trace of a replaced completion. Once the error is accepted
the drain register shows state error and target error, whether or not the
drain had completed. A drain register read that arrives exactly 4 cycles
before the transition to error is taken in the cycle in which the error is
judged, so it shows whether the drain completed before the error (done set
and the state reached). An agent that needs to know sends such a read
first.

The command response is written to the status queue at the end of ``p+9``,
and says whether the command was accepted. The completion record carries the
state reached. The record of a transition to error is chosen in ``p+3`` at the
earliest and written at the end of ``p+4``, before its command response, so
the agent must accept the two in either order.

The agent must keep two rules that the unit cannot check, because the
protocol models show a count that is too low without them:

- after a reset of the unit alone, it starts no drain transition until the
  fabric holds no request of this port and no retire is on its way, the same
  condition as for opening the port;
- it sends a count write only for an interface in error with no transition
  pending and every transition command of that interface answered.

Counts
~~~~~~

``retire_in`` is registered at the pin, so a retire that is on the port in
cycle ``r`` is applied in cycle ``r+1``. In every cycle each count becomes
``count + up - down``. ``up`` is 1 when a non-posted request of that interface
passes egress in that cycle. ``down`` is 1 when a retire of that interface is
applied in that cycle and the count is not zero.

A retire applied to a zero count is ignored, whatever egress does in the same
cycle. It raises ``retire_errors`` by one at the end of ``r+1`` and sends a
record with reason 11, which is written into the status queue at the end of
``r+2`` unless it is lost (Status queue).

A count write, which needs state error, takes effect at the end of the cycle
in which the command is at stage 8. A retire of the same interface applied in
that cycle has no effect at all. The count takes the written value,
``retire_errors`` is not raised, no record is sent and nothing is counted as
lost, whether the count was zero or not. A count write that is refused leaves
such a retire to the rules above.

Status queue
------------

Records go into a 32-entry queue in order. Of its entries, 16 are kept for
responses (read responses and command responses). Completion records and
rejection-class records use at most the other 16. The agent keeps at most 16
responses outstanding, so a response always finds an entry. If the agent
breaks that rule, a response that finds the queue full is lost.

Every record is held in a register for one cycle before it is written into
the queue. The queue takes at most two records at the end of a cycle, in this
order:

- first, the record of the packet that was at stage 8 in the cycle before (a
  response, or the rejection record of a dropped or purged request). It is
  held at the end of ``p+8``, written at the end of ``p+9`` and can be on
  ``status_data`` from ``p+10``.
- second, one record that the drain tracker chooses in cycle ``s`` and that is
  written at the end of ``s+1``. This is the completion record of the
  lowest-numbered interface with record_pending set when the grant is set in
  ``s``, or else the record of a retire applied in ``s`` to a zero count.
  One completion record is chosen in a cycle, so others wait for later cycles.

The grant is set in cycle ``s`` when at most 10 entries held completion and
rejection-class records during cycle ``s-1``, counted before the writes at the
end of ``s-1`` and with the record on ``status_data`` included. It is clear in
reset and in the first cycle after reset. A chosen completion record clears
record_pending of its interface at the end of ``s``, except that a transition
to error of that interface accepted in ``s`` leaves it set for the error's
record. A completion record chosen under the grant always finds an entry, and
one that is not chosen waits in record_pending. The queue never drops a
completion record. A waiting record is replaced only by a transition to error
of its interface (Lock state and drain).

A rejection-class record is lost when completion and rejection-class records
hold 10 or more entries, counted as for the grant (before the writes at the end
of the cycle, the record on ``status_data`` included) and with the first record
of the same cycle added when it is one of them. So rejection-class records
alone never hold the grant back, and a
waiting completion record is sent once the records ahead of it are taken,
however many requests are rejected meanwhile. A retire record is also lost
when a completion record is chosen in the same cycle. A lost record
is counted in ``lost`` and ``lost_records`` at the end of the cycle in which it
would have been written. A record written at the end of cycle ``t`` can be on
``status_data`` from ``t+1``, and an entry that the agent takes in cycle ``t``
is free for the records written at the end of ``t+1``.

Credits
-------

``credit_out`` in cycle ``t+3`` carries ``credit_in`` of cycle ``t``, plus one
credit for each packet that was at egress in cycle ``t`` and does not leave
east (a dropped request or a configuration packet), plus any carry. A sum above
255 is sent as 255 and the rest is carried into the next cycle's sum. The carry
holds up to 1,023 credits. A packet that arrived in cycle ``p`` and does not
leave east returns its credit in ``credit_out`` in cycle ``p+11``.

Port register
-------------

After reset the port is closed, so every request is rejected (reason 1) and
its credit returned. The port command opens and closes it. The agent opens the
port only once the fabric holds no request of this port, because the counts
restart at zero after a reset.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer and a distribution of two more register ranks. Let cycle ``f``
be the cycle in which ``rst_n`` falls. The logic is in reset from cycle
``f+2``, or ``f+3`` when ``rst_n`` falls late in ``f``, and its outputs, which
come straight from registers, are idle from the cycle after. ``rst_n`` must
stay low for at least 4 cycles. Let cycle 0 be the cycle in which ``rst_n``
rises. The unit leaves reset in cycle 4, or in cycle 5 when the
synchronizer's first flop misses the edge at the end of cycle 0. The
link and the fabric send no packet, credit or retire before cycle 5, and the
unit accepts a packet in cycle 5. While the unit is in reset, from the cycle
after it enters reset on:

- ``req_out_valid`` and ``status_valid`` are low and ``credit_out`` is zero;
- packets, credits and retires are ignored;
- packets in the pipeline are lost, with their credits, and so are the
  records in the status queue and those held for it;
- the SRAM contents are kept, the valid bits of the stash are cleared and its
  other fields are kept, and every other register returns to its reset value
  above.

Whether a configuration write that is in the pipeline when the reset begins
reaches its table is not defined, so the agent repeats such writes after the
reset.

A reset of the unit alone, while the link and the fabric go on, loses the
packets and credits in flight, so the link's credit count must be restored
with it. Retires that the fabric sends after the reset for requests forwarded
before it find a zero count and are reported. The port stays closed until the
agent opens it.

Where requests meet
-------------------

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
configuration write and request, one entry   in arrival order (table access order)
configuration read and write, one entry      in arrival order
transition and in-flight requests            purged at egress from ``p+3``, rejected at the
                                             decision from ``p+3``, counted before that
two transitions, one interface, back to back the second is judged after the first (refused
                                             unless it goes to error)
completion and transition to error, one      error wins, no completion
cycle
waiting completion record and transition to  the error's record replaces it, the replaced
error                                        completion is never reported
egress increment and retire, one counter,    both apply, unless the count is zero, when the
one cycle                                    retire is ignored and reported
count write and retire, one cycle            the count takes the written value, the retire
                                             has no effect (no retire error, record or loss)
``credit_in`` and own returns, one cycle     added, sum above 255 carried
response, completion and rejection records   first the record of the packet that was at
                                             stage 8 in the cycle before, then one completion
                                             record under the grant or else one retire
                                             record, responses always kept, rejection-class
                                             records lost from 10 entries
clear and traffic                            packets other than nops in the next 255 slots
                                             rejected or refused
reset in mid-traffic                         pipeline and credits lost, port closed, stale
                                             retires reported
============================================ ===================================================
