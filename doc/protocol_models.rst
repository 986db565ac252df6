Protocol models
===============

The ownership of buffer lines, the reference counts, the tags, the
acknowledgments and the order per destination are checked in two Murphi
models before the RTL of the units that carry them. The message model
(model/mrb_messages.m) treats every transfer as one atomic step and covers
every kind of message, acknowledgment and the core reset. The pipeline model
(model/mrb_pipeline.m) fires one rule per core_clk cycle and follows the
pipeline registers, tables, stalls and bypasses of the specification exactly.
``make model`` checks both with rumur, the pipeline model from its normal
start and from a directed start, and fails when a run reports an error, runs
past five minutes or cannot be built.

Pipeline model
--------------

The model contains the skid and ingress registers with the tag hold, the
queue-full hold and the prefetch hold, the allocator with its even and odd
prefetch registers and alternating parity (a line is taken only at commit),
the reference counts with one set and two decrements per cycle and release
into the bitmap in the same cycle, the replica queues with the sequence number
of each entry, the scheduler with its per-port flit position, credit counters
and age base register, the four bank command, SRAM
output and read registers, the two descriptor macros with their own command
and read registers, the egress pipeline from grant to port, the credit and
acknowledgment input registers, and the completion table with its output
register. A grant in cycle t puts the beat on the port in cycle t + 4, as in
the pipeline table of the specification.

The bank slot and the age order follow rules 1 and 3 of the specification
(section Pipeline) as mrb_ingress and mrb_fanout_sched implement them. The
ingress register has the held register of mrb_ingress. A header claims the
slot of bank {parity, 0} in its first held cycle, gives it up while the held
register is set, and claims it again in the cycle in which it issues, which
is the cycle after the holds clear. The slot is formed from registers only
(the valid bit of the ingress register, the ingress state, the parity, the
line being filled and the held register). Each queue entry carries its sequence
number, and the scheduler orders the heads by that number measured from the
base register (a head below the base has wrapped and is younger than every
head that has not, the lower number is older on the same side, and the port
index breaks a tie). A head loses its bank only to an older head of another
line, and the base register is loaded every cycle with the number of the
oldest valid head, or kept when no head is valid. The formula is the RTL's with the sequence width cut from
7 bits to 2.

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
     - 2 bits (64 of 128 outstanding in the RTL corresponds to 2 of 4 here)
   * - queue depth
     - 2
   * - adapter depth (credits per port)
     - 2
   * - messages between quiescent points
     - 3

The directed start (constant DIRECTED_WRAP, run as mrb_pipeline_wrap) is the
start of the sequence-wrap counterexample. Port 0 begins with no credit and
its adapter holding both, port 1 with one credit, and the source sends seven
snoops, each to one port and with either tag, so a header may also be held on
its tag. One start state is taken for each of the four base values. After the
seventh message has completed the model returns to the directed start. Port 0
can keep a head while port 1's messages complete and reuse the tags, so the
sequence numbers wrap behind the stalled head, and heads land 2 and 4
numbers apart on one bank (64 and 128 in the RTL). The make file generates
this model from the pipeline model with sed.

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
   * - a write command only in the slot claimed for it, and no hold in the
       cycle between the clearing of the holds and the issue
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
verifier compiled with ``cc -O2 -mcx16``). All three use the RTL's slot and
age rules.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - mrb_pipeline
     - 3,826,529
     - 22,893,774
     - 162 s
     - no error
   * - mrb_pipeline_wrap
     - 2,468,131
     - 16,961,218
     - 114 s
     - no error
   * - mrb_messages
     - 22,826,276
     - 146,718,340
     - 183 s
     - no error

From the directed start no deadlock is found and two lines are never
granted on one bank. Cover properties show that the run reaches the cases
that broke the draft rule. The heads of two lines with credit on one bank
with equal numbers (128 apart in the RTL) were seen in 666 states, the same
heads 2 apart (64 in the RTL) in 2,254 states, and heads on both sides of the
base in 12,540 states. A header released from a hold was seen in 85,230
states of the normal run and 140,460 of the directed one. The first three
covers are written to hold trivially outside the directed start, because
rumur fails on a cover that is not hit, so their counts in the normal run
mean nothing. A run of the normal start with the covers unguarded (same
state count) hit none of the three, so only the directed start checks the age
rule across the wrap.

Counterexamples
---------------

Each draft rule is a constant at the top of its model. The
counterexamples are reproduced with ``make model-trace MODEL_SET="..."``,
which sets the named constants to true and writes the trace to
build/model/trace.

.. list-table::
   :header-rows: 1

   * - draft rule
     - MODEL_SET
     - cycles
     - states
     - bench run
   * - write slot reserved by a held header
     - SLOT_WHILE_HELD DIRECTED_WRAP
     - 5
     - 3,631
     - tag_reuse
   * - sequence numbers compared modulo 128
     - GRANT_BY_SEQ_DIFFERENCE DIRECTED_WRAP
     - 25
     - 258,989
     - stagger
   * - acknowledgment from before a core reset (message model, with
       MODEL_TRACE=mrb_messages)
     - STALE_ACK_ANY_TIME
     - 17
     - 29,073
     - core_reset

Write slot reserved by a held header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If slot_valid is asserted for every header in the ingress register, a header
held on its tag keeps the scheduler off bank {parity, 0} for as long as it is
held. When that bank holds flit 0 of the message that owns the tag, the
message is never read, never acknowledged and the header is never issued.
The trace starts with port 0 without credit:

#. snoop, tag 0, port 0, line 0;
#. snoop, tag 1, port 0, line 1;
#. credits return on port 0;
#. snoop, tag 0, port 0, held on its tag with parity 0, so bank 0 is left
   out, and the port 0 head (line 0, bank 0) is never granted.

From the full-credit start with tags in turn the draft rule passes
(2,769,575 states), because the head is sent before the third header
arrives. The RTL keeps the slot only in the first held cycle and in the
issue cycle. The tag_reuse run covers the case (a write with tag 0 and a
snoop with tag 1 to port 0, another write with tag 0, then the EG0_DEPTH
write, after which all three completions must arrive).

Sequence numbers compared modulo 128
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the draft rule a wanting port loses its bank to any other wanting port
that is strictly older by the difference of sequence numbers modulo 128. Once
one head lags 64 commits behind another, each is older than the other, and
when they lag 128 the numbers are equal and both ports are granted with
different lines. The trace starts from base 2:

#. snoop, tag 0, port 0, line 0, sequence 0, and snoop, tag 1, port 0,
   line 1, sequence 1;
#. one credit returns on port 0 and line 0 is sent, after which port 0 has
   no credit and its head is line 1 (bank 2);
#. tag 0 is acknowledged and reused by a snoop to port 1 (line 2, sequence
   2), which is sent, acknowledged and completed;
#. tag 0 is reused again by a snoop to port 1 (line 3, sequence 3, bank 2);
#. credits return on port 0; both heads want bank 2, 1 and 3 lie exactly
   half the sequence space apart, each is older than the other, and neither
   port is granted again.

The stagger run covers the case with heads 64 and 128 commits apart on one
bank, in both port orders, and the oldest-first order across the wrap of the
sequence number.

Acknowledgment from before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With STALE_ACK_ANY_TIME true in the message model, an acknowledgment from
before a core reset that arrives after the reused tag's new copy has left
is taken, and the tag completes before the copy is delivered. This is the
window that decision D4 leaves to the integration rule, under which the
adapters are reset with the core and drop acknowledgments of copies sent
before the reset. It is not a fault of the design, and the model assumes the
rule. A stale acknowledgment that arrives before the copy leaves is refused
and counted, which the model checks. The core_reset run covers it with
adapter models that drop such acknowledgments, plus one stale acknowledgment
injected before the first copy after the reset, which must raise
EGN_SPURIOUS_ACK by one. This trace was not rerun, and its figures are from
the earlier run.

Decisions taken in the models
-----------------------------

* At each quiescent point the pipeline model shifts the sequence counter and
  the base register together so that the counter is 0. The age rule orders
  the heads by their distance from the base modulo the sequence size, so the
  shift changes no grant.
* A ghost bit records the cycle in which the holds of a held header clear,
  and the next cycle asserts that no hold has returned.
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
than one acknowledgment per cycle, and a third egress port. In the default
run tags are used in turn and every burst starts from a quiescent bridge with
full credits. The directed start has free tags and held credits but sends
only snoops, each to one port. With two-port masks it did not finish in five
minutes at five messages, nor with writes and two-port masks at six. Eight
single-port snoops were not tried. At this size, as at a queue depth of 64, the queue-full hold
cannot occur, and neither can the prefetch hold, so the slot rule is checked
against the tag hold only. The throughput claim of decision D2, the latency
figures and the register ring are not modelled.

The message model has no cycle timing, so it says nothing about the
open-line rule's cycle, the bank schedule or the age order. It uses one core
reset and one spurious acknowledgment per run, tags in turn, and never sends
an empty mask, whose path is the same as that of a reserved opcode.
