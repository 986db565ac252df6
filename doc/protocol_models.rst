Protocol models
===============

The ownership of buffer lines, the reference counts, the tags, the
acknowledgments and the order per destination are checked in two Murphi
models before the RTL of the units that carry them. The message model
(model/mrb_messages.m) treats every transfer as one atomic step and covers
every kind of message, acknowledgment and the core reset. The pipeline model
(model/mrb_pipeline.m) fires one rule per core_clk cycle and follows the
pipeline registers, tables, stalls and bypasses of the specification exactly.
Both are checked by ``make model`` with rumur, which fails when a model
reports an error, runs past five minutes or cannot be built.

Pipeline model
--------------

The model contains the skid and ingress registers with the tag hold, the
queue-full hold and the prefetch hold, the allocator with its even and odd
prefetch registers and alternating parity (a line is taken only at commit),
the reference counts with one set and two decrements per cycle and release
into the bitmap in the same cycle, the replica queues, the scheduler with its
per-port flit position and credit counters, the four bank command, SRAM
output and read registers, the two descriptor macros with their own command
and read registers, the egress pipeline from grant to port, the credit and
acknowledgment input registers, and the completion table with its output
register. A grant in cycle t puts the beat on the port in cycle t + 4, as in
the pipeline table of the specification.

Each cycle the environment chooses one ingress beat or none, a returned credit
on each port whose adapter holds a beat, and at most one acknowledgment of a
copy that its adapter has received.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - egress ports
     - 2
   * - banks, descriptor macros
     - 4, 2
   * - buffer lines
     - 4 (two of each parity)
   * - tags
     - 2
   * - sequence numbers
     - modulo 4 (64 of 128 in the RTL corresponds to 2 of 4 here)
   * - queue depth
     - 2
   * - adapter depth (credits per port)
     - 2
   * - messages between quiescent points
     - 3

Message model
-------------

The network-on-chip source sends beats into a channel of two. The bridge
takes one beat per step and handles it in each state of its ingress machine
(HEAD, FLIT1, DROP_BAD, DROP_EXTRA), so a beat that a state does not expect
fails an assertion. A valid header takes the lowest free line at commit,
pushes an entry for each port of its mask, sets the count and the pending
bits, and writes data flit 0; flit 1 is written by the second beat. A port
sends the beats of its head entry one at a time into its adapter's channel
of two, each with a credit, and never flit 1 of the line that ingress is
still filling. The adapter checks each beat, returns credits and
acknowledges each copy it has received. The completion table presents one
complete tag at a time and the source accepts it.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - egress ports
     - 2
   * - buffer lines
     - 3
   * - tags
     - 2, used in turn
   * - queue depth, channel depth
     - 2, 2
   * - adapter depth
     - 1
   * - messages between quiescent points
     - 3
   * - core resets, spurious acknowledgments per run
     - 1, 1

The source sends writes, snoops, reserved opcodes (alone, or without
ing_last and followed by one more beat), snoops without ing_last, writes with
ing_last on the header, and writes whose second beat lacks ing_last followed
by one extra beat. A spurious acknowledgment is one that arrives while its
tag is not outstanding, for a port outside the mask, before the copy has
left the port, or after that port's acknowledgment. The core reset clears
the bridge, the source, the adapters and every channel, leaves the credit
counters at 0 until the first write of the depth register, and may leave one
acknowledgment from before the reset, which arrives before the port sends
its first copy after the reset.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - pipeline
     - messages
   * - a line is allocated only with a count of zero, and every queued or
       in-flight line is owned (count above zero, not free, not prefetched)
     - yes
     - yes
   * - every beat carries the data and header written for its message and
       flit (data is a token of tag and flit, and in the message model also
       of a generation bit per tag, erased when the line is released)
     - yes
     - yes
   * - each port sends the copies of its mask in ingress order, two beats
       for a write and one for a snoop, with egN_last on the last
     - yes
     - yes
   * - one completion per issued message, with the expected cpl_error, and
       only after every port of the mask has acknowledged
     - yes
     - yes
   * - no beat without a credit, and credits conserved per port
     - yes
     - yes
   * - one (line, flit) per bank and no read in a bank or descriptor macro
       that ingress writes in the same cycle
     - yes
     -
   * - every acknowledgment of a received copy is taken, every spurious or
       stale one is refused
     - received copies only
     - yes
   * - no deadlock
     - yes
     - yes

Deadlock is found by rumur's stuttering check: a state is reported when
every rule leaves it unchanged. After the last message of a burst the source
starts a new burst once the bridge is quiescent, so an idle bridge is not
reported. A livelock that keeps changing state would not be found. Rumur's
liveness pass was tried on the pipeline model and had not finished a few
minutes after the states were explored, so it is not used. Idle fields
(empty queue entries, idle command and read registers, egress registers
between copies, the egress header after a copy's last beat) are undefined,
which keeps the state count down, and the verifier fails on any read of an
undefined value, so the models also check that no idle register is read.

Results
-------

The figures below are from ``make model`` (rumur v2025.02.02, four threads,
verifier compiled with ``cc -O2 -mcx16``).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - mrb_pipeline
     - 2,749,723
     - 16,900,879
     - 120 s
     - no error
   * - mrb_messages
     - 22,826,276
     - 146,718,340
     - 190 s
     - no error

Both models pass only with the two corrections below in place. Each
correction is a constant at the top of the pipeline model, and setting it to
true reproduces the counterexample.

Counterexamples
---------------

Write slot reserved by a held header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If slot_valid is asserted for a header in the ingress register whether or
not it commits, a header held on its tag keeps the scheduler off bank
{parity, 0} for as long as it is held. When that bank holds flit 0 of the
message that owns the tag, the message is never read, never acknowledged
and the header is never issued. Found with SLOT_WHILE_HELD true and port 0
starting without credits, in 5 cycles and 4,796 states:

#. write, tag 0, mask port 0, line 0, while port 0 has no credit;
#. snoop, tag 1, mask port 0, line 1;
#. write, tag 0, held on its tag with parity 0, so bank 0 is left out;
#. credits return, and the port 0 head (line 0, flit 0, bank 0) is never
   granted.

This is a fault in the unit behaviour of mrb_ingress, not in the plan, which
leaves out only the bank that ingress writes in that cycle. The model asserts
slot_valid only in a cycle in which a write command is issued (a commit or
the second beat of a write). slot_valid then depends on the registered tag
busy bit, queue full bits and prefetch valid bit, which are all registers.
The bench test: with EG0_DEPTH not yet written, send a write with tag 0 to
port 0, a snoop with tag 1 to port 0 and another write with tag 0, then write
EG0_DEPTH and expect all three completions.

Sequence numbers compared modulo 128
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant rule "no other wanting port is strictly older, by the difference
of sequence numbers modulo 128" is not an order once a queue head lags more
than 64 commits behind another, which a slow destination allows because
tags of other ports complete and are reused. With heads exactly 64 apart on
one bank, each is older than the other and neither is granted again. Found
with GRANT_BY_SEQ_DIFFERENCE true, tags chosen freely, port 0 starting with
no credit and port 1 with one, in 14 cycles and 139,579 states:

#. snoop, tag 0, mask port 0, line 0 (even), waits for a credit;
#. snoop, tag 1, mask port 1, line 1, sent, acknowledged and completed;
#. snoop, tag 1, mask port 1, line 2 (even), two commits after the first;
#. a credit returns on both ports in the same cycle; both heads want bank 0,
   each is older than the other, and neither port is ever granted.

With heads exactly 128 apart the sequence numbers are equal and both ports
are granted on one bank with different lines, so one port receives the
other's data. This second case follows from the same rule and was not run.
The fault is in the unit behaviour of mrb_fanout_sched and in the comparison
stated with decision D2. The model keeps the oldest-first choice but ages
every head against the next sequence number to be assigned, which is a
total order, picks one winner per bank (the lower port on equal age) and
grants only the ports whose head is the winner's (line, flit), as the plan's
rule 3 states. A head that lags by 128 commits or more then looks young,
which can cost rate but never a grant. The bench test: keep port 0 without
credit, send a snoop to port 0, then 63 messages to port 1 that complete,
stop port 1's credits, send the 64th message after the first to port 1, and
return a credit on both ports in the same cycle; both copies must leave.

Acknowledgment from before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With STALE_ACK_ANY_TIME true in the message model, an acknowledgment from
before a core reset that arrives after the reused tag's new copy has left
is taken, and the tag completes before the copy is delivered (17 steps,
29,073 states). This is the window that decision D4 leaves to the
integration rule, under which the adapters are reset with the core and drop
acknowledgments of copies sent before the reset. It is not a fault of the
plan, and the model assumes the rule. A stale acknowledgment that arrives
before the copy leaves is refused and counted, which the model checks. The
mid-traffic core reset run covers it with adapter models that drop such
acknowledgments, plus one stale acknowledgment injected before the first
copy after the reset, which must raise EGN_SPURIOUS_ACK by one.

Decisions taken in the models
-----------------------------

* The scheduler and the write slot follow the two corrections above.
* A queue entry keeps its age in commits instead of its sequence number.
  Both grant rules depend only on differences of sequence numbers, so this
  is exact.
* The completion register is loaded, when empty, with the lowest complete
  tag. The order of completions is not specified, so any choice is allowed.
* A released line's data and header are replaced by an empty token, so a
  read of a freed line cannot pass the data check by chance.
* In the pipeline model the credit counters start at the adapter depth, as
  after the first write of EGN_DEPTH. The message model includes the load.
* In the message model ingress holds a header in the channel while its tag
  is busy, and checks the queue-full and free-line holds when it takes it.

What the models leave out
-------------------------

The pipeline model leaves out malformed messages and framing errors (the
constant MALFORMED adds reserved opcodes and a second beat without
ing_last, at a state count that does not finish in five minutes), the core
reset, spurious acknowledgments, back-pressure on the completion channel
(cpl_ready is always high, and acknowledgment delay stands for it), more
than one acknowledgment per cycle, and a third egress port. Tags are used in
turn and every burst starts from a quiescent bridge with full credits,
because free tags or credits held across bursts do not finish in five
minutes. The sequence-number counterexample needs free tags and a held
credit, so it was found only from the directed start described above. At
this size, as at a queue depth of 64, the queue-full hold cannot occur, and
neither can the prefetch hold. The throughput claim of decision D2, the
latency figures and the register ring are not modelled.

The message model has no cycle timing, so it says nothing about the
open-line rule's cycle or the bank schedule. It uses one core reset and one
spurious acknowledgment per run, tags in turn, and never sends an empty
mask, whose path is the same as that of a reserved opcode.
