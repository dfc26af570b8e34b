Lock and drain protocol models
==============================

The lock and drain protocol is checked by two Murphi models in
``model/murphi``. The message model follows the packets between the agent, the
unit, the fabric and the link, with the unit handling each packet in one step.
The pipeline model follows the drain tracker cycle by cycle, at the stages
given in tdi_lock interface, Lock state and drain. Both are checked with rumur.
``model/murphi/run.sh`` (``make model``) generates both verifiers, compiles
them with ``cc -O2 -mcx16 -pthread``, runs each with 4 threads and a limit of
5 minutes, and fails on an assertion, an invariant, a liveness property, a
cover that is never hit, a deadlock, a time-out or a missing rumur.

Message model
-------------

``messages.m`` has two interfaces, symmetric, with a count limit of 2 in place
of 1,023. The parties are:

- the agent, which sends transition commands, count writes and the port
  command, and reads the status records;
- the link, which sends non-posted requests in order with the agent's packets;
- the unit, which judges commands, forwards or drops requests, completes
  drains, sends completion records and applies retires;
- the fabric, which holds forwarded requests and retires them in any order,
  and can lose a retire.

The unit can be reset alone at any time. The reset loses the packets on the
link and the status records, closes the port and zeroes the counts, while the
fabric keeps its requests and retires them later.

The agent checks every status record it reads. A response must answer the
command it sent, a completion record must follow an accepted transition and
carry its state, and an accepted drain must not find a record still due. The
unit asserts that a count write arrives in error, that a drain completes only
when the fabric holds no request of the interface, and that a retire on a
zero count comes only from a request forwarded before the last reset.

Liveness is checked with three properties. A drain that the agent keeps (it
sends no transition to error for it, and no retire is lost or reset happens
until it ends) always completes. From every state the agent can bring every
interface to error, and it can bring every interface back to unlocked with a
count that matches the fabric and the port open. The last two allow no further
resets or lost retires on the way, so that a reset cannot stand in for a
recovery.

Pipeline model
--------------

``pipeline.m`` steps one clock cycle per rule. In each cycle the environment
chooses a transition command at stage 2 (interface and any of the four
targets), a request at the decision (stage 6), whether the request at egress
(stage 8) is non-posted, a count write on the pins, a retire on the pins or a
lost retire, and whether the status queue takes the completion record. The
model keeps every table the protocol reads: state, blocked, pending, target,
done, record_pending, record state and count per interface, the two request
stages between decision and egress, the retire register at the pin, the count
writes on their way to stage 8, and the tracker's shift register of accepted
drains with its armed bits.

Each cycle checks that:

- a request passes egress only under the state it was decided in, and never
  while its interface has a transition pending;
- completion happens exactly when the armed bit says it may, and the armed bit
  is set from the first cycle ``t >= p+8`` of the pending drain;
- a completion never overwrites a waiting record and never happens while the
  fabric holds a request of the interface;
- a drain's completion record is never written before its command response;
- a count write never meets an egress increment of its interface;
- the count is never below the requests outstanding (in the fabric or in the
  retire register), and equals them unless a retire was lost or a count write
  was late.

Liveness is checked with one property. Once no more errors or lost retires
occur, every pending drain completes unless its count was left too high by a
lost retire.

Sizes and results
-----------------

============ ========== ===== =================================================
Model        Interfaces Limit Other sizes
============ ========== ===== =================================================
messages     2          2     1 packet on the link, 1 retire on its way, 1
                              status entry for completion records, 1 command
                              per interface without a response
pipeline     2          2     interface 0 carries requests, retires and count
                              writes, interface 1 only commands and records,
                              1 count write in flight per interface
============ ========== ===== =================================================

============ ========= =========== ====== ==========================================
Model        States    Rules fired Time   Result
============ ========= =========== ====== ==========================================
messages     2,642,359 14,814,006  85 s   no error, 7 covers hit, 3 liveness properties hold
pipeline     197,818   9,063,189   88 s   no error, 7 covers hit, 1 liveness property holds
============ ========= =========== ====== ==========================================

The covers show that the interesting cases are reached: an error that cancels
a drain or replaces a waiting record, drains refused while one is pending or a
record waits, a stale retire reported, a count write that repairs a lost
retire or overrides a retire, a completion at ``p+8`` and later, error winning
over a same-cycle completion, requests purged after a transition and dropped on
overflow, and an error record written before its response.

What the models leave out
-------------------------

Both models leave out the lookup and the request rules (a request passes only
on the port, blocked, error and its count), the clear command, closing the
port, rejection records and retire records. Posted requests appear only in the
pipeline model, where they are checked at egress but not counted. A retire on a zero count cannot happen in the pipeline model, because
it has no reset, and is asserted never to happen.

The message model handles each packet in one step, so it says nothing about
the cycle windows. It gives each interface its own status queue, which allows
every order between records of different interfaces. The agent sends only the
drains that the allowed-transition table permits from the current state, and
transitions to error, so table refusals are left to the pipeline model.

The pipeline model places each packet at the stage where it acts. A command
appears at stage 2, a request at stage 6 and a count write on the pins, from
where it is carried to stage 8. Stages 1, 3, 4 and 5 hold nothing that the
protocol reads, and dropping them also drops the rule that one slot holds one
packet, which only adds behaviours. Only one interface carries requests,
because two brought the model past 5 minutes. The status queue takes the
completion record whenever the model chooses.

Decisions
---------

We had to decide these points, which the tdi_lock interface does not state:

- The agent keeps at most one transition command per interface without a
  response.
- The agent writes a count equal to the requests of the interface that the
  fabric holds plus the retires not yet applied. A larger value is safe but
  holds a drain until the agent writes again. A smaller one lets a drain
  complete early.
- "The fabric holds no request" before the port opens also means that no
  retire is on its way. A retire on ``retire_in`` in the cycle of the port
  command is applied 8 cycles before the first new request can be counted, so
  an agent that waits for the fabric's last retire meets this.
- A completion record of an error answers whatever accepted transition the
  agent was waiting for, because error replaces a pending drain and a waiting
  record.
- A record set by error or by a completion wins over a take of the same
  interface's record in the same cycle, so both records are sent.
- The tracker arms completion through a 5-entry shift register of accepted
  drains, one entry per cycle from ``p+3`` to ``p+7``, and a per-interface
  armed bit. A transition command to error removes its interface's entry,
  and an accepted error or a completion clears the armed bit
  (counterexample 4). An entry exists only while its drain is pending, when
  error is the one command the interface accepts, so the removal needs no
  result from the judge.
- While a completion record waits, its state always equals the interface's
  lock state, because only an error can change the state meanwhile and the
  error replaces the record. The tracker therefore keeps no separate record
  state.

The models also show where the ``p+8`` bound matters. Egress alone would be
safe with completion from ``p+4``, since every request decided before the flag
reaches egress by ``p+4``. With completion at ``p+4``, however, a count write
sent in error before a drain to unlocked can land after that drain has
completed and a request has been counted, which leaves the count too low. With
``p+8``, a count write sent before a transition command always takes effect
before that transition can complete, and a drain's completion record always
follows its command response.

Counterexamples
---------------

Each of these is a bench test. Cycles are counted as in the tdi_lock
interface.

1. Drain after a reset of the unit alone (message model). Interface 3 is
   unlocked and the port is open. A non-posted request of interface 3 passes
   egress and the fabric keeps it, so the count is 1. The unit alone is reset,
   which zeroes the count and closes the port. A transition of interface 3 to
   locked arrives in cycle ``p``, is accepted at ``p+2`` and completes at the
   end of ``p+8`` with a completion record for locked. The fabric then retires
   the old request, which finds a zero count, raises ``retire_errors`` to 1 and
   sends a record with reason 11. The interface is locked while a request from
   before the lock is still in the fabric. The model holds only with the agent
   rule that no drain is started after a reset until the fabric holds no
   request of this port.

2. Count write from an earlier error (pipeline model). Interface 0 is in error
   with a count of zero and its completion record has been read. Packets
   arrive in this order: in cycle 1 a transition to unlocked, in cycle 4 a
   non-posted request of interface 0, in cycle 5 a count write of 0, in cycle
   10 a transition to error. The unlock completes at the end of cycle 9. The
   request is decided in cycle 10 under unlocked, passes egress in cycle 12,
   raises the count to 1 and leaves in cycle 13. The error takes effect at the
   end of cycle 12. The count write reaches stage 8 in cycle 13, finds state
   error and sets the count to 0 with the request outstanding, so a later
   unlock completes at once and the request's retire finds a zero count. The
   model holds only with the agent rule that a count write is sent for an
   interface in error with no transition pending and every transition command
   of that interface answered.

3. Error record ahead of its response (pipeline model). A transition to error
   arrives in cycle ``p`` and is accepted at ``p+2``. Its record_pending bit is
   set from ``p+3``, and with the grant set the completion record (state
   error) is chosen in ``p+3`` and written at the end of ``p+4``. The command
   response is written at the end of ``p+9``, so the agent reads the completion record
   five cycles before the response. Drain records cannot do this.

4. Cancelled drain left in the shift register (pipeline model, tracker
   design). Interface 0 is unlocked with a count of zero and the queue is free.
   A transition to locked arrives in cycle ``p`` (accepted at ``p+2``), a
   transition to error in ``p+2`` (accepted at ``p+4``, cancelling the drain),
   the error record is written at the end of ``p+6``, and a transition to
   unlocked arrives in ``p+4`` (accepted at ``p+6``). If the locked drain's
   entry stays in the shift register, it arms interface 0 at ``p+8`` and the
   unlock completes at the end of ``p+8``. The rule requires the end of
   ``p+12``.

Deliberate failures
-------------------

Each model was run once with a rule broken, to see that its checks can fail.

============ ================================================ ===================================================
Model        Rule broken                                      First failure
============ ================================================ ===================================================
messages     agent starts a drain right after a reset         drain completed while the fabric holds requests
messages     agent opens the port before the fabric is quiet  no forwarding before the fabric is quiet
messages     drain accepted while a record waits              drain accepted while a record is due
messages     error refused while a drain is pending           liveness "error reachable" violated
pipeline     completion from ``p+3``                          request passed egress outside the state it was
                                                              decided in
pipeline     completion from ``p+4``                          count never below the requests outstanding
pipeline     cancelled drain kept in the shift register       arming differs from p+8
pipeline     count write without the agent rule               count never below the requests outstanding
pipeline     egress purges only on blocked                    request passed egress outside the state it was
                                                              decided in
pipeline     drain accepted while a record waits              completion over a waiting record
============ ================================================ ===================================================
