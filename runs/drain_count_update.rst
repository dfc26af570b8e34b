Drain count update
==================

The first synthesis (commit 4e7e2e9) put the drain counts on the worst paths.
Each count took its next value from a shared incrementer fed by a 128-way mux
of the counts, indexed by the interface at egress, after the purge and
overflow flags had passed through their own 128-way muxes. The sum was then
broadcast back to all 128 counts, about 900 ps of logic::

    +24.3 ps  configuration.control_8[2]  ->  drain.count[1][4]

Commit 80d4052 gives every count its own incrementer and decrementer, and
decodes its egress and retire terms from that interface's own blocked, error
and limit flags. The muxed flags now feed only the egress decision and the
status record. The behaviour is unchanged and the bench passes unchanged.

=========================== ============ ============
                            4e7e2e9      80d4052
=========================== ============ ============
worst setup slack, SS       +24.3 ps     +91.1 ps
worst endpoint              drain count  status queue
cells                       67,655       69,111
=========================== ============ ============

Both columns are synthesis with ideal clocks. The new worst path runs from the
completion-record bitmap through its priority encoder into the status queue's
second write port, which crosses the die after placement and is the one to
watch.
