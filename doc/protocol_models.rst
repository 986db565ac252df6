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

The bank rule and the age order are those of mrb_ingress and
mrb_fanout_sched. Reads have a bank before the ingress write. A port wants
the bank of its head when the head is valid, the port has a credit and the
head is not flit 1 of the line being filled. The write of a header uses bank
{parity, 0} and that of flit 1 bank {fill_line[0], 1} (slot_bank), and the
write waits in every cycle in which a port wants that bank (slot_wanted). A
header therefore issues in the first cycle in which it is free of the tag,
queue and prefetch holds and slot_wanted is low. A malformed header writes
nothing and does not wait. While the write waits, the beat behind it fills
the skid register and the source stops, as it does when ing_ready falls.

Every write command of the ingress writes the data bank. The commands of a
write carry the tokens of its two flits, and that of a snoop writes a zero
token into flit 0 of its line, which every beat of the snoop must carry.

Each queue entry carries its sequence number, and the scheduler orders the
heads by that number measured from the base register (a head below the base
has wrapped and is younger than every head that has not, the lower number is
older on the same side, and the port index breaks a tie). A head loses its
bank only to an older head of another line, and the base register is loaded
every cycle with the number of the oldest valid head, or kept when no head is
valid. The formula is the RTL's with the sequence width cut from 7 bits to 2.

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
   * - a snoop's beat carries zero data, written into flit 0 by its command
     - yes
     -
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
   * - one (line, flit) per bank, and never a read and a write in one bank
       or descriptor command register
     - yes
     -
   * - an ingress write waits only in a cycle in which a read is granted on
       its bank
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
verifier compiled with ``cc -O2 -mcx16``). The pipeline models use the RTL's
bank and age rules.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - mrb_pipeline
     - 2,769,575
     - 16,994,424
     - 128 s
     - no error
   * - mrb_pipeline_wrap
     - 1,864,691
     - 11,459,442
     - 91 s
     - no error
   * - mrb_messages
     - 22,826,276
     - 146,718,340
     - 195 s
     - no error

From the directed start no deadlock is found and two lines are never
granted on one bank. Cover properties show that the run reaches the cases
that broke the draft rules. The heads of two lines with credit on one bank
with equal numbers (128 apart in the RTL) were seen in 468 states, the same
heads 2 apart (64 in the RTL) in 1,660 states, and heads on both sides of the
base in 9,424 states. A header free of every hold waits for a read on its
bank in 2,720 states. The covers are written to hold trivially outside the
start that reaches them, because rumur fails on a cover that is not hit, so
their counts elsewhere mean nothing. A run of the normal start with the
covers unguarded (same state count) hit none of them. With tags in turn, the
only earlier line of a header's parity that can still be queued belongs to
the previous message with the same tag, and the header is held on that tag
until the message has completed. Only the directed start therefore checks the
age rule across the wrap and the wait of a header.

The directed start sends only snoops, so flit 1 never waits in ``make
model``. With WRAP_WRITES set as well, the directed start also sends writes to
one port, four messages in all. That run (``make model-trace
MODEL_SET="DIRECTED_WRAP WRAP_WRITES"``) finds no error in 3,450,587 states, and
flit 1 waits for a read on its bank in 1,314 states and a header in 1,360.

Counterexamples
---------------

Each draft rule is a constant at the top of its model. The
counterexamples are reproduced with ``make model-trace MODEL_SET="..."``,
which sets the named constants to true and writes the trace to
build/model/trace. The figures below are from one thread
(MODEL_THREADS=1), with which the search is breadth first and the trace is
a shortest one. With four threads the trace and the state count vary from
run to run. A step is one cycle in the pipeline model and one rule in the
message model.

.. list-table::
   :header-rows: 1

   * - draft rule
     - MODEL_SET
     - steps
     - states
     - bench run
   * - write bank kept for a held header
     - WRITE_KEEPS_BANK DIRECTED_WRAP
     - 4
     - 8,296
     - tag_reuse
   * - sequence numbers compared modulo 128
     - GRANT_BY_SEQ_DIFFERENCE DIRECTED_WRAP
     - 14
     - 241,025
     - stagger
   * - acknowledgment from before a core reset (message model, with
       MODEL_TRACE=mrb_messages)
     - STALE_ACK_ANY_TIME
     - 6
     - 36,052
     - core_reset

Write bank kept for a held header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the write keeps slot_bank whenever the ingress register holds a header or
flit 1, and the scheduler leaves that bank out, a header held on its tag keeps
the scheduler off bank {parity, 0} for as long as it is held. When that bank
holds flit 0 of the message that owns the tag, the message is never read,
never acknowledged and the header is never issued. The trace starts with
port 0 without credit:

#. snoop, tag 0, port 0, line 0;
#. snoop, tag 1, port 0, line 1, while credits return on port 0;
#. snoop, tag 0, port 0, held on its tag with parity 0, so bank 0 is left
   out, and the port 0 head (line 0, bank 0) is never granted. A fourth
   snoop fills the skid register.

From the full-credit start with tags in turn the draft rule passes
(2,769,575 states), because the head is sent before the third header arrives.
Under the RTL's rule no bank is ever left out for the write. The write waits
while a head wants its bank, and in every cycle in which it waits a read is
granted on that bank, which the model asserts. Both starts then pass
(section Results). A rule in which the write keeps its bank except while a
header is held, giving it up after the first held cycle and taking it back in
the cycle after the holds clear, also passes both starts (3,826,529 and
2,468,131 states). Its loss of rate after a credit stall is not visible to
the model. The tag_reuse run covers the case (a write with tag 0 and a snoop
with tag 1 to port 0, another write with tag 0, then the EG0_DEPTH write,
after which all three completions must arrive).

Sequence numbers compared modulo 128
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the draft rule a wanting port loses its bank to any other wanting port
that is strictly older by the difference of sequence numbers modulo 128. Once
one head lags 64 commits behind another, each is older than the other, and
when they lag 128 the numbers are equal and both ports are granted with
different lines. The trace starts from base 0:

#. snoop, tag 0, port 0, line 0, sequence 0, which port 0 cannot send
   without credit;
#. snoop, tag 1, port 1, line 1, sequence 1, which is sent with port 1's
   credit, acknowledged and completed;
#. tag 1 is reused by a snoop to port 1 (line 2, sequence 2, bank 0);
#. credits return on both ports; both heads want bank 0, 0 and 2 lie exactly
   half the sequence space apart, each is older than the other, and neither
   port is granted again. Two snoops with tag 0 wait in the ingress and skid
   registers.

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
EGN_SPURIOUS_ACK by one.

Decisions taken in the models
-----------------------------

* At each quiescent point the pipeline model shifts the sequence counter and
  the base register together so that the counter is 0. The age rule orders
  the heads by their distance from the base modulo the sequence size, so the
  shift changes no grant.
* The bank and descriptor command registers keep the scheduler's read
  request beside the ingress write. In the RTL a write overrules a read in
  the same register, so the model keeps both to check that they never meet.
* The completion register is loaded, when empty, with the lowest complete
  tag. The order of completions is not specified, so any choice is allowed.
* A released line's data and header are replaced by an empty token, so a
  read of a freed line cannot pass the data check by chance. The zero data
  of a snoop is a token of its own for the same reason.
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
minutes at five messages, nor with writes and two-port masks at six, nor
with single-port writes at seven, so WRAP_WRITES runs four messages and is
left out of ``make model``. Eight single-port snoops were not tried. At this
size the queue depth equals the number of tags, as a depth of 64 would in
the RTL, so the queue-full hold cannot occur, although it can at the RTL's
depth of 32. The prefetch hold cannot occur either, so the write's wait for a
read is checked together with the tag hold only. The throughput claim of
decision D2, with the return to full rate after a credit stall, the latency
figures and the register ring are not modelled.

The message model has no cycle timing, so it says nothing about the
open-line rule's cycle, the bank schedule or the age order. It uses one core
reset and one spurious acknowledgment per run, tags in turn, and never sends
an empty mask, whose path is the same as that of a reserved opcode.
