Trowel-MRB interface
====================

Trowel-MRB is seen from outside through seven groups of ports: the ingress
channel and the completion channel toward the local network-on-chip, four
egress ports toward the die-to-die adapters, the register ring, and the test
and clock ports. This manual gives everything that is visible at those ports
and in the registers. The internal pipeline is described in the specification, and nothing here
depends on it except the latency figures.

All ports of the core interfaces are synchronous to the rising edge of
``core_clk``. The ring ports are synchronous to ``ring_clk``. The scan ports are
synchronous to the shift clock of their chain's group.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     -
     - south
     - core clock, 941.17 ps
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - south
     - register ring clock, 5.0 ns, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - south
     - register ring reset, active low
   * - ing_valid
     - in
     - 1
     - core_clk
     - west
     - ingress beat valid
   * - ing_ready
     - out
     - 1
     - core_clk
     - west
     - ingress beat accepted when high with ing_valid
   * - ing_hdr
     - in
     - 64
     - core_clk
     - west
     - message header, read on the first beat of a message
   * - ing_data
     - in
     - 256
     - core_clk
     - west
     - data flit, read on the beats of a write
   * - ing_last
     - in
     - 1
     - core_clk
     - west
     - last beat of a message
   * - cpl_valid
     - out
     - 1
     - core_clk
     - west
     - completion valid
   * - cpl_ready
     - in
     - 1
     - core_clk
     - west
     - completion accepted when high with cpl_valid
   * - cpl_tag
     - out
     - 6
     - core_clk
     - west
     - tag of the completed transaction
   * - cpl_error
     - out
     - 1
     - core_clk
     - west
     - the transaction was malformed or had a framing error
   * - egN_valid
     - out
     - 1
     - core_clk
     - east (N = 0, 1), north (N = 2, 3)
     - egress beat valid, one cycle per beat, no ready
   * - egN_last
     - out
     - 1
     - core_clk
     - as above
     - last beat of a message copy
   * - egN_hdr
     - out
     - 64
     - core_clk
     - as above
     - message header, on every beat of a copy
   * - egN_data
     - out
     - 256
     - core_clk
     - as above
     - data flit on the beats of a write, all zeros on the beat of a snoop
   * - egN_credit
     - in
     - 1
     - core_clk
     - as above
     - one returned beat credit per cycle in which it is high
   * - egN_ack_valid
     - in
     - 1
     - core_clk
     - as above
     - acknowledgment of one delivered copy
   * - egN_ack_tag
     - in
     - 6
     - core_clk
     - as above
     - tag of the acknowledged copy
   * - ring_rx_valid
     - in
     - 1
     - ring_clk
     - south
     - ring byte valid from the previous node
   * - ring_rx_data
     - in
     - 8
     - ring_clk
     - south
     - ring byte from the previous node
   * - ring_tx_valid
     - out
     - 1
     - ring_clk
     - south
     - ring byte valid to the next node
   * - ring_tx_data
     - out
     - 8
     - ring_clk
     - south
     - ring byte to the next node
   * - test_clk
     - in
     - 1
     -
     - south
     - test clock, 2.5 ns, toggles in shift mode only
   * - scan_mode
     - in
     - 1
     - static
     - south
     - selects the shift clocks for every register
   * - scan_en
     - in
     - 1
     - static
     - south
     - shift enable of the scan flops and test enable of the clock gates
   * - scan_in
     - in
     - 32
     - shift clock of the chain's group
     - south
     - chain inputs, chain c in group c / 8
   * - scan_out
     - out
     - 32
     - shift clock of the chain's group
     - south
     - chain outputs, tied low in the RTL and connected by the scan insertion
   * - scan_phase
     - out
     - 2
     - test_clk
     - south
     - the group that the next test_clk rising edge clocks, 0 while scan_mode is low

Messages
--------

A message is a header and either two data flits (a write) or none (a snoop).
The header is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - dest_mask
     - bit N requests a copy on egress port N
   * - 9:4
     - tag
     - transaction tag, at most 64 outstanding
   * - 11:10
     - opcode
     - 0 write, 1 snoop, 2 and 3 reserved
   * - 63:12
     - attributes
     - address and attributes, carried unchanged

Ingress framing
~~~~~~~~~~~~~~~

A beat is transferred in each cycle in which ``ing_valid`` and ``ing_ready``
are both high. A write is two beats: the first carries the header on
``ing_hdr`` and data flit 0 on ``ing_data``, the second carries data flit 1
and has ``ing_last`` high. ``ing_hdr`` is ignored on the second beat. A snoop
is one beat with ``ing_last`` high, and its ``ing_data`` is ignored. Beats of
one message need not be in consecutive cycles. Before a beat is accepted, the
source may lower ``ing_valid`` or change the beat.

``ing_ready`` is driven from a register and does not depend on any input in
the same cycle. It is low while the core is in reset, and after ``core_rst_n``
rises at the pin it stays low for four or five core cycles (two or three for
the synchronizer and two more while the allocator fills its prefetch
registers), and it falls when the one-entry skid register is
occupied. A beat that cannot be written is held inside the block (see
Holds), and the beats behind it fill the skid register, so ``ing_ready``
falls one cycle later.

Malformed messages
~~~~~~~~~~~~~~~~~~

A header beat is malformed in any of these cases:

.. list-table::
   :header-rows: 1

   * - kind
     - condition
   * - reserved opcode
     - opcode is 2 or 3
   * - empty mask
     - dest_mask is 0
   * - open snoop
     - opcode is 1 and ing_last is low
   * - short write
     - opcode is 0 and ing_last is high

A malformed message is accepted beat by beat up to and including the beat
with ``ing_last``. It is never stored, no copy is sent and no buffer line is
taken. ``MALFORMED_COUNT`` is incremented once for it, and a completion with
its tag and ``cpl_error`` high follows. The tag rule below applies to it as to
any other message, so it is completed only once its tag is free.

A write whose second beat has ``ing_last`` low has already been committed
when this is seen. It is delivered as a normal write of two beats, the beats
that follow up to and including the next beat with ``ing_last`` are dropped
and each is counted in ``DROPPED_FLIT_COUNT``, and its one completion carries
``cpl_error`` high.

Holds
~~~~~

A header is issued in the cycle after it is accepted unless one of these
holds it, and a held header is issued in the first cycle in which none holds
it:

* its tag is outstanding, that is, a message with the same tag has been issued
  and its completion has not yet been accepted on the completion channel;
* a replica queue of a port in its dest_mask is full;
* the bank that it would write is wanted by the read of an earlier message
  (bank hold).

The bank hold also holds the second beat of a write. A read has its bank
before a write, so a port that lags after a credit stall keeps every cycle
that it gains on ingress, and full rate returns. The bank hold lasts only
while reads of earlier messages want that bank, so it never holds an
uncontended beat (see Latency).

The tag hold applies to malformed messages too, and the queue and bank holds
do not, since they take no queue entry and write no bank. The queues hold 32
entries, so a destination that withholds credits fills its queue, and the
queue hold then stops ingress before the 64 tags run out. Two messages with one tag in consecutive
cycles therefore produce two completions, the second only after the first
has been accepted.

Egress framing
~~~~~~~~~~~~~~

Each egress port sends the copies of the messages in its mask in ingress
order. A write copy is two beats, data flit 0 then data flit 1 with
``egN_last`` high, and both beats carry the header on ``egN_hdr``. A snoop
copy is one beat with ``egN_last`` high, and ``egN_data`` is all zeros on
that beat on every port. The beats of one copy need not be in consecutive
cycles. ``egN_valid`` is high for exactly one cycle per beat
and there is no ready signal, so each beat needs one credit.

Credits
~~~~~~~

Each egress port has an eight-bit credit counter, one credit per beat.
A credit is taken when a beat is scheduled, which is four cycles before the
beat appears on the port, and a cycle in which ``egN_credit`` is high returns
one credit. No beat is scheduled without a credit, and the counter never
exceeds 255, so an adapter must offer at most 255 beats of space.

After a core reset every counter is 0 and the port sends nothing. The first
write of ``EGN_DEPTH`` after the core reset loads the counter of port N with
the written value. Later writes of ``EGN_DEPTH`` change the register only,
since the counter then also holds the credits of beats in flight. The adapter
is reset with the core and returns no credit for beats from before the reset.

Acknowledgments and completions
-------------------------------

The adapter of port N pulses ``egN_ack_valid`` with ``egN_ack_tag`` once for
each copy that has been delivered at the far end. Acknowledgments are always
accepted. An acknowledgment is taken when the tag is outstanding, port N is in
the tag's dest_mask, the copy's last beat has already left port N, and port N
has not yet acknowledged it. Any other acknowledgment is spurious: it is
ignored and counted in ``EGN_SPURIOUS_ACK``. A duplicate acknowledgment is
spurious by this rule, and so is an acknowledgment that arrives before the
copy has left, which is how an acknowledgment from before a core reset shows
when the tag has been used again. An acknowledgment in the cycle in which the
copy's last beat is on the port is taken.

When every port of the dest_mask has acknowledged, the transaction is
complete. A malformed message is complete as soon as it is issued. Complete
transactions are offered on the completion channel one at a time, with
``cpl_valid``, ``cpl_tag`` and ``cpl_error``, which stay unchanged until
``cpl_ready`` is high. The order in which complete transactions are offered
is not specified. The tag becomes free in the cycle after its completion is
accepted.

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests in one cycle
     - outcome
   * - buffer line
     - allocation, and any reference
     - a line is allocated only while no port still has to send it, and it is free again in the cycle after the last copy's last beat leaves
   * - reference count
     - up to four decrements of one line
     - all are applied in the same cycle
   * - bank and descriptor macro
     - an ingress write and reads
     - the read has the bank; the write waits (bank hold)
   * - bank
     - reads of different (line, flit)
     - the oldest message is read, and every port whose next beat is that (line, flit) gets it
   * - tag
     - a header with an outstanding tag
     - the header is held until the tag is free
   * - tag
     - acknowledgments on several ports in one cycle
     - all are taken
   * - replica queue
     - a push and a pop
     - both take effect
   * - credit counter
     - a returned credit and a scheduled beat
     - both take effect
   * - completion channel
     - several transactions complete in one cycle
     - all are offered, one at a time, in an unspecified order
   * - egress port
     - copies of different messages
     - they leave in ingress order
   * - egress ports
     - copies of one message
     - they may leave in different cycles; the order between ports is not specified

Latency
~~~~~~~

A beat is uncontended when neither its header nor an earlier one is held (see
Holds) and, from its
acceptance until it has left, every port in its mask has a credit and no
older message still has a beat to send on any port. An uncontended beat leaves every port in its mask six cycles
after it was accepted on the ingress channel, within the limit of eight
cycles. The second beat of a write follows one cycle after the first under
the same condition.

A beat that is not uncontended has no bound beyond the order rules. A bank
serves the oldest message that wants it, so a beat waits while older messages
are read from its bank, for example while a port that was short of credits
catches up.

Register ring
-------------

The block is one node of a daisy-chained ring of 8-bit links on ``ring_clk``.
A frame is six bytes, sent with ``ring_rx_valid`` high in six consecutive
cycles. A cycle with ``ring_rx_valid`` low in the middle of a frame discards
the partial frame.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
     - meaning
   * - 0
     - 7
     - RESP
     - 0 request, 1 response
   * - 0
     - 6
     - ERR
     - in a response, the access was refused
   * - 0
     - 5
     - WRITE
     - 1 write, 0 read
   * - 0
     - 4:0
     - HOP
     - number of nodes still to pass before the target
   * - 1
     - 7:0
     - ADDR
     - register word address
   * - 2 to 5
     - 7:0 each
     - DATA
     - 32-bit data, least significant byte first

A request with HOP not 0 is forwarded with HOP decremented. A response is
forwarded unchanged. Forwarded bytes leave on ``ring_tx_data`` one cycle
after they arrive. A request with HOP equal to 0 is taken by this node and
not forwarded. The node performs the access and then sends a response frame
in six consecutive cycles, with RESP set, WRITE, HOP and ADDR as in the
request, DATA holding the read data for a read and the request's DATA for a
write, refused or not, and ERR set when the access was refused. The response starts at most
16 ``ring_clk`` cycles after the last byte of the request.

An access is refused, with no effect on any register, when the core is in
reset or the last core reset has not yet been seen to end by the ring side,
when ADDR is not in the register map, or when a read-only register is
written. A refused read returns DATA of 0. The ring side sees the end of a
core reset within four ring cycles of ``core_rst_n`` rising, and a request
whose last byte arrives later is served.

Only one frame may be on the ring at a time: the ring's master sends a
request only after the response of the previous one has come back. A frame
that arrives while this node is still performing an access or sending a
response is lost.

Registers
---------

All registers are 32 bits wide. Unused bits read as 0 and ignore writes.
Counters wrap, and all registers return to their reset values at a core
reset. A ring reset changes no register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - read
     - 0x4D524230
     - block identifier
   * - 0x01
     - SCRATCH
     - read, write
     - 0
     - no function; for ring tests
   * - 0x04 + N
     - EGN_DEPTH
     - read, write
     - 0
     - bits 7:0, the beat capacity of adapter N; the first write after a core reset loads the credit counter
   * - 0x08 + N
     - EGN_CREDIT
     - read
     - 0
     - bits 7:0, the credit counter of port N
   * - 0x10
     - MSG_COUNT
     - read
     - 0
     - messages issued that were not malformed
   * - 0x11
     - MALFORMED_COUNT
     - read
     - 0
     - malformed messages
   * - 0x12
     - DROPPED_FLIT_COUNT
     - read
     - 0
     - beats dropped after a write whose second beat lacked ing_last
   * - 0x14 + N
     - EGN_SPURIOUS_ACK
     - read
     - 0
     - spurious acknowledgments on port N
   * - 0x18 + N
     - EGN_BEAT_COUNT
     - read
     - 0
     - beats sent on port N

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the ports and are
synchronized inside the block, each in its own domain. Each must be held low
for at least 40 ns. The core reset is also the reset of the block's
neighbours on the core side: the top resets the network-on-chip port and the
four adapters with it, and none of them sends a beat, a credit or an
acknowledgment until three core cycles after ``core_rst_n`` rises. The ring's
master sends no byte until three ring cycles after ``ring_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core_rst_n low
     - ing_ready, cpl_valid and every egN_valid are low from at most three core cycles after core_rst_n falls at the pin until at least four core cycles after it rises; credits and acknowledgments are ignored; every line, tag, queue, credit counter and register is cleared; a ring request to the block is answered with ERR
   * - ring_rst_n low
     - the ring node drops any frame in progress and ring_tx_valid is low within three ring cycles; an access already passed to the core completes or is not performed, and no other access is performed; the core and its registers keep running
   * - both
     - both effects

An access in the first cycle after a reset ends is handled normally: a beat
in the first core cycle in which ``ing_ready`` is high is accepted, and a
request frame whose first byte comes in the first ring cycle after the
three-cycle quiet time is answered.

Test
----

In shift mode (``scan_mode`` and ``scan_en`` high) every register is clocked
by one of four shift clocks derived from ``test_clk``. The 32 chains are in
four groups of eight: chains 0 to 7 in group 0, 8 to 15 in group 1, and so on.
Group g is clocked on test_clk rising edges 4k + g, counted from 0 at the first
rising edge after ``scan_mode`` rises, so each group shifts at 100 MHz and no
test_clk edge clocks two groups. ``scan_phase`` shows the group that the next
rising edge will clock.

``test_clk`` must be held low from 10 ns before until 10 ns after each change
of ``scan_mode``, because the phase counter is cleared asynchronously while
``scan_mode`` is low.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input delay
     - output delay
   * - scan_in of group g
     - shift_clk g at the test_clk port
     - 0.2 to 2.0 ns
     -
   * - scan_out of group g
     - shift_clk g at the test_clk port
     -
     - 0 to 2.0 ns
   * - scan_phase
     - test_clk
     -
     - 0 to 1.0 ns
   * - scan_mode, scan_en
     - static
     - held for the whole mode
     -
