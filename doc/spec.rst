Trowel-MRB specification
========================

Trowel-MRB is the multicast replication bridge of one compute die. It takes
write and snoop messages from the local network-on-chip on the west edge,
stores each payload once in a banked SRAM buffer, and sends one copy to every
die in the message's destination mask through four credit-based egress ports
on the east and north edges. The acknowledgments of the copies are merged
into one completion per transaction. The bridge accepts one flit per cycle
and sends it on all four ports in the same cycle when credits allow, so a
64-byte broadcast leaves every two cycles.

The block is the single flat level ``trowel_mrb`` in ASAP7, with about 57,500
standard cells and ten SRAM macros, clocked at 1.0625 GHz. The statement of
work estimated about 50,000 cells. The planned size is now the measured one,
57,526 cells at a replica queue depth of 32 (sign-off's synth_cells in the
Release 1.2 run), 15% over that estimate with the sizing parameter at the
floor of its range. Sign-off's cell ceiling stays as locked. Everything that is
visible at the ports and in the registers is defined in the interface manual,
and this specification does not repeat it. Decisions D1 to D8 below are part
of the design and are cited where they apply.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - contents
   * - ingress
     - mrb_ingress
     - skid and ingress registers, header checks, tag and queue holds, commit, write commands
   * - allocator
     - mrb_line_alloc
     - 512-bit free-line bitmap and two prefetch registers, one even line and one odd line
   * - payload buffer
     - mrb_payload_buffer
     - four banks of two 256x128 macros (bits 127:0 and 255:128), bank command registers, four 256-bit read registers
   * - descriptor store
     - mrb_descriptor_store
     - two 256x64 macros, one per line parity, command registers and two 64-bit read registers
   * - reference counts
     - mrb_refcount
     - 512 counts of up to four in two-bit flops, one set and up to four decrements per cycle
   * - replica queues
     - mrb_replica_queue (four)
     - FIFO of (line, last flit, sequence number), REPLICA_QUEUE_DEPTH entries
   * - scheduler
     - mrb_fanout_sched
     - read-once fan-out, per-bank grant, credit counters
   * - crossbar
     - mrb_crossbar
     - 4x4 selection of bank and descriptor read data
   * - egress
     - mrb_egress_port (four)
     - grant pipeline, egress registers, credit and acknowledgment input registers
   * - completions
     - mrb_completion
     - 64-entry table of busy, pending, sent and error bits, completion output
   * - register ring
     - mrb_ring_node, mrb_csr
     - ring node on ring_clk, registers and counters on core_clk, handshake crossing
   * - test clocks
     - mrb_shift_clock
     - phase counter on test_clk and four shift clock gates
   * - wrappers
     - mrb_sram_256x128, mrb_sram_256x64, mrb_clock_gate, mrb_clock_mux, mrb_sync, mrb_reset_sync
     - one wrapper for every kind of macro, clock cell and synchronizer

Data flow
~~~~~~~~~

A header beat enters the ingress register and is checked and committed in
the next cycle. Commit takes a line from the allocator, sets the line's
reference count to the number of ports in the mask, pushes one queue entry
for each of those ports and opens the tag's entry in the completion table.
The flits are written into the payload buffer and the header into the
descriptor store. The scheduler reads each (line, flit) once for every port
whose queue head wants it, and the crossbar steers the registered read data
to the egress registers. When the last beat of a copy leaves a port, the
line's count is decremented and the tag's sent bit for that port is set. The
line returns to the bitmap when its count reaches zero, and the transaction
completes when every port in its mask has acknowledged.

Pipeline
--------

The table follows flit 0 of a message accepted in cycle c0. Flit 1 follows
one cycle behind it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - cycle
     - stage
     - action
   * - c0
     - accept
     - handshake, beat into the ingress register (or the skid register behind it)
   * - c1
     - issue
     - holds checked on the registered header, commit (line from the prefetch register, queue pushes, count set, completion entry, sequence number), write command into the bank and descriptor command registers
   * - c2
     - write
     - SRAM write edge at the end of c2, queue head visible, the scheduler may grant the read of flit 0
   * - c3
     - read
     - read command in the bank command register, SRAM read edge at the end of c3
   * - c4
     - bank register
     - SRAM output into the bank read register and the descriptor read register
   * - c5
     - crossbar
     - selected data into the egress register
   * - c6
     - egress
     - beat valid on the port for one cycle

A grant in cycle t therefore gives a beat on the port in cycle t + 4. An
uncontended beat leaves six cycles after it was accepted, and a beat that
loses a bank to an older message's read leaves later. The limit for an
uncontended beat is eight.

These rules hold the pipeline together:

1. A bank and its descriptor macro take one access per cycle, and a read
   has them before the ingress write. The beat in the ingress register
   writes bank slot_bank ({parity, 0} for a header, the odd bank of the line
   being filled for flit 1), and it waits in every cycle in which a queue
   head wants that bank (slot_wanted). The scheduler grants from the heads
   alone, so a grant is never overruled and a credit is never taken twice,
   and a write and a read never meet in a bank command register. The write
   data register of a bank or descriptor macro loads in every cycle in which
   the beat asks for it, written or not, so that slot_wanted stays off its
   clock gate's enable, and only the write command writes the SRAM. A held
   header reserves no bank, so it cannot block the read of the line whose
   completion its hold waits for, and it issues in the first cycle in which
   no hold remains and its bank is not wanted. Because consecutive writes
   alternate between banks, a read stream one position behind the write
   stream never wants the bank being written.
2. Flit 1 of a line that ingress is still filling is not granted before its
   write command has been issued.
3. For each bank, the scheduler grants the oldest (line, flit) among the
   ports whose queue head wants that bank, and every port whose head is the
   same (line, flit) is granted with it (decision D2). Age is the 7-bit
   ingress sequence number held in each queue entry, measured from a base
   register that holds the sequence number of the oldest head of the previous
   cycle. A port is granted only with a credit, which is taken at grant, so the egress
   register never waits.
4. A port decrements the count of a line when the line's last beat leaves
   the port. A line whose count reaches zero can be allocated again in the
   next cycle.
5. A port pops its queue when it is granted the line's last flit.

After a credit stall the read streams lag the write stream, and a port can
send no faster than ingress accepts, so a lag closes only in cycles in which
the read advances and the write does not. Such cycles come from the holds,
from an idle source and from rule 1 itself. When ingress wrote nothing in the
previous cycle, or its write waited for a read, the next write may fall on the
bank that the lagging stream wants next, and rule 1 gives that bank to the
read, so every cycle gained is kept. Had the write kept its bank, each gap
would be taken back in the following cycle, the streams would stay at a
fixed offset, and the queue or tag hold would keep firing below full rate.
The lag therefore shrinks while a hold fires, until the holds stop firing.
From then on ingress and every port run at full rate, with the lagging port
either level with the others, where its stream shares each (line, flit)
with theirs, or a fixed distance behind them that the queues and tags can
carry. Between the read streams, rule 3 gives the lagging port a contested
bank over younger reads. Round-robin between ports would not recover,
because it can keep two read streams apart indefinitely.

The live queue heads can lie more than 64 messages apart, although at most 64
messages are outstanding. A port that is long without credit keeps an old
head while other messages complete and free their tags, so ingress keeps
issuing. A plain modulo-128 compare of two heads can then make each older than
the other, and three heads can form a loop in which no bank is granted. Age
is therefore measured from the base register. A head whose number lies below
the base has wrapped and counts as younger than every head that has not. The
order is exactly oldest-first while the heads lie within 64 messages of the
base, and beyond that it stays a strict total order, with the port index
breaking ties, so no two heads hold each other off. Ports share a grant only
when their heads name the same line and flit.

Bank and descriptor mapping
---------------------------

Line L, flit f is stored in bank {L[0], f} at word L[8:1]. Flit 0 is always
in an even bank and flit 1 in an odd bank. The header of line L is stored in
descriptor macro L[0] at word L[8:1], written with flit 0 and read with flit
0, so descriptor macro 0 follows bank 0 and descriptor macro 1 follows bank 2
and needs no arbitration of its own. A snoop uses the flit 0 slot of its line
for its header and a flit 0 of zeros, which its beat carries on every port
(decision D8). The egress register keeps the header of flit 0 and
repeats it on flit 1.

Snoop data
----------

A snoop copy's beat carries zero data on every port (interface manual,
section Egress framing). The egress port reads flit 0 of the snoop's line like
that of a write, so the zero is written there: every write command of the
ingress now writes the data bank, and the payload buffer's write data is zero
when the ingress has no flit to write (``wr_data_en`` low), which is the case
exactly for a snoop's command (decision D8). That command already takes the
bank and descriptor macro for the snoop's header, so reads, credits and the
rate are unchanged. Without the zero, a snoop beat carried the flit 0 of the last write
that had used the line, which need not have gone to that port.

The zero could also be made at the crossbar, by a select that drives no bank,
or at the egress data registers. The table compares the three on the Release
1.1 layout at SS in func mode. Cells are those that the ECO script copies from
the resynthesized netlist into that layout (section Release), against the
cells that it then removes, and the slack is the worst of the paths that the
new logic joins.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - where
     - cells copied, removed
     - path joined
     - slack on Release 1.1
   * - ingress write data (chosen)
     - 323, 285
     - ``u_ingress.state`` and ``beat_write`` to the command registers of the banks
     - +58.3 ps
   * - ingress write data (chosen)
     - (same cells)
     - beat data (``u_ingress.wr_data``) to ``command_data``
     - +339.9 ps
   * - crossbar select
     - 3,848, 4,173
     - ``stage_bank`` and ``stage_last`` through the select to ``eg_data``
     - +24.5 ps
   * - egress data registers
     - 4,359, 4,718
     - every path to ``eg_data`` (worst through the select)
     - +24.5 ps

The crossbar and egress variants change the function of all 1,024 egress data
registers, and synthesis maps each bit's 4:1 multiplexer anew with the zero
term, so the script copies every bit's cone; even a hand patch would need one
gate per bit. The ingress variant changes 256 bits once, ahead of the four
banks' command registers, where the old inverter of each bit becomes a NOR2.
The repair then adds buffers for the new enable, which drives 256 gates (40
cells added and 5 resized in the trial, run record "Release 1.2 ECO
trial").

Line allocator
--------------

The bitmap marks all 512 lines free after reset. Find-first-free over the 256
lines of one parity fills that parity's prefetch register and clears the
line's bit. Commits take lines with alternating parity, so two consecutive
write slots never use the same bank or descriptor macro, whatever the mix of
writes and snoops. With find-first-free over all lines a snoop could be
followed by a flit 0 in the same bank, and each such pair cost a cycle that a
full-rate mix never recovers.

A line is taken only when a header that is not malformed commits in c1, never
at accept (decision D1). Taking it at accept lost one line for every
malformed message, because no count is ever set for it and the line never
returns. The emptied prefetch register refills in the following cycle, which
is always soon enough since the parity alternates. A header would also be
held while its parity's prefetch register is empty, but that cannot happen in
operation, because at most 64 lines hold data at once and each parity has
256.

Replica queues and depth
------------------------

Each port has a FIFO of (line, last flit, sequence number) with
REPLICA_QUEUE_DEPTH entries. Commit pushes one entry into the queue of each
port in the mask, the head is visible in the next cycle, and a push and a pop
may happen in the same cycle. A header is held while any queue of its mask is
full.

Every queue entry belongs to a message whose tag is outstanding, since a tag
is freed only after all its acknowledgments, and those follow the sends. No
queue can therefore hold more than 64 entries, and no more than 64 lines hold
data. At a depth of 64 the tag hold always binds first and the queue-full
hold is unreachable. Depths above 64 would add entries that never fill.

The statement of work accepts a replica queue depth of 32 to 96 once trial
synthesis gives the area. This specification narrows the range to 32 to 64,
because above 64 the tag hold always binds first and the extra entries never
fill. REPLICA_QUEUE_DEPTH is chosen within 32 to 64 from the first synthesis,
as the value that brings the synthesized cell count nearest the estimate of
50,000. The first
synthesis gave 73,560 cells at 64 and 57,969 at 32 (run record "First
synthesis and the replica queue depth"), so the depth is 32. Each entry of depth costs 68
registers over the four queues. The depth sets how far a slow destination can
lag before ingress stalls and does not change the peak rate. Below 64 the
queue-full hold binds before the tag hold for a destination that withholds
credits.

Scheduler and credits
---------------------

A port wants a read when its queue head is valid, its credit counter is not
zero, and the head is not flit 1 of the line still being filled. The bank it
wants is {line[0], flit position}, where the flit position is 0 after a pop
and 1 after the grant of a write's flit 0. The grants follow rule 3 from
the heads alone, and slot_wanted tells ingress that a head wants slot_bank. Each granted bank gets a
read command with the word of the granted line, and the grant travels with
the beat down the egress port's pipeline to select the crossbar input in c5.

Each port has an 8-bit credit counter that is zero after a core reset. The
first write of EGN_DEPTH after the core reset loads the counter with the
written value, and later writes change only the register (decision D3). A
returned credit and a grant in the same cycle both take effect. If the
counter restarted from the depth register's reset value, a configured depth
could never reach it, because software can write only after the reset has
ended. An adapter shallower than the reset value would then overflow. The
adapters return no credit for beats sent before a core reset, as the
interface manual states in section Credits.

Reference counts
----------------

Each line has a count of up to four, kept in two bits. Commit sets it to the
number of ports in the mask, and a count of four is stored as zero. This is
unambiguous because a free line never receives a decrement, so a stored zero
is read only when it stands for four. It saves 512 registers against a
3-bit count. Each egress port can decrement one count per cycle, in the cycle in
which the last beat of a copy is in its egress register, and all four
decrements are applied in that cycle even when they hit the same line. The
release of a line to the bitmap is decoded in the same cycle from the count
and the decrements, so the line is free in the next cycle. A set and a
decrement never meet on one line, because a line is set only while it is
free.

Tags and completions
--------------------

The completion table has one entry per tag with a busy bit, four pending
bits, four sent bits and an error bit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - effect on the tag's entry
   * - commit
     - busy, pending = mask, sent = 0, error = 0
   * - malformed header issued
     - busy, pending = 0, error = 1
   * - second beat of a write without ing_last
     - error = 1
   * - last beat of the copy leaves port p
     - sent[p] = 1
   * - acknowledgment on port p taken
     - pending[p] = 0
   * - completion accepted (cpl_valid and cpl_ready)
     - busy = 0, the tag is free in the next cycle

An acknowledgment on port p is taken only if the tag is busy and both
pending[p] and sent[p] are set (decision D4). Every other acknowledgment is
spurious. It is counted in the port's spurious counter and has no other
effect. Duplicates, unknown tags, ports outside the mask and acknowledgments
that arrive before the copy has left are all spurious by this rule. A busy
entry with no pending bit is complete. The completion output holds one
complete tag at a time in registers until it is accepted, and a tag is never
presented twice.

The sent bits reject an acknowledgment from before a core reset that arrives
after the tag has been reused but before the new copy has left. An old
acknowledgment arriving after the new copy has left cannot be told apart.
That window is closed only by an integration rule. The top resets the
adapters with the core, and an adapter discards acknowledgments for copies
sent before the reset. The window is a stated limitation of the block.

Error handling
--------------

The malformed kinds and their visible handling are defined in the interface
manual, section Malformed messages. Inside the block a malformed header is
held by the tag hold like any other (decision D6). When its tag is free it is
issued as a bad entry in the completion table, MALFORMED_COUNT is counted,
and ingress drops its remaining beats up to ing_last. It takes no line, no
queue entry and no count (decision D1), so it completes as soon as it is
issued.

A write whose second beat lacks ing_last has been committed before this is
seen. Its two beats are stored and delivered as usual, the tag's error bit is
set, and ingress drops and counts every further beat up to the next ing_last.
The only other error is a spurious acknowledgment, described above.

Register ring crossing
----------------------

The ring node forwards frames cut-through with one register stage and
consumes requests whose HOP field is 0 (decision D7). The frame format and
the register map are in the interface manual, section Register ring.

The node passes an access to the core through a four-phase handshake. The
ring side raises csr_req and holds csr_write, csr_addr and csr_wdata stable.
The core side takes csr_req through a two-flop synchronizer, performs the
access once, captures the read data and the error flag into hold registers
and raises csr_ack. The ring side takes csr_ack through its own
synchronizer, samples the held data and drops csr_req, and the core side then
drops csr_ack. The held address and data need no synchronizer because they
are stable for the whole handshake.

A second synchronizer brings the core reset into the ring domain. While it
shows the core in reset the ring side answers with ERR without starting a
handshake, and when it falls during an access the ring side aborts that
access with ERR. Either side's reset returns the handshake to idle without a
spurious access.

The core side's read-data hold register has no reset. If it had one, a core
reset during a ring read could clear the data after csr_ack had risen and
before the ring side sampled it, and the frame would return 0 as a good read.
Without a reset, the frame returns either the captured data or ERR. The
register is unknown after power-up until the first access, and only a read
response shows it.

Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 6 58 36

   * - id
     - decision
     - section
   * - D1
     - A line is taken only at the commit of a header that is not malformed, in c1.
     - Line allocator
   * - D2
     - Each bank serves the oldest (line, flit) wanted by any port, by sequence number measured from the oldest head of the previous cycle, and a read has the bank before the ingress write, which waits.
     - Pipeline, rules 1 and 3
   * - D3
     - Credit counters are zero after a core reset and are loaded by the first EGN_DEPTH write.
     - Scheduler and credits
   * - D4
     - An acknowledgment is taken only after the copy's last beat has left its port.
     - Tags and completions
   * - D5
     - scan_phase shows the phase counter, and test_clk is stopped around each scan_mode change.
     - Scan
   * - D6
     - The tag hold applies to malformed messages.
     - Error handling
   * - D7
     - The ring node forwards cut-through with one register stage and consumes requests with HOP 0.
     - Register ring crossing
   * - D8
     - A snoop's write command writes a zero flit 0 into the even bank of its line.
     - Snoop data

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - clock
     - source
     - period
     - use
   * - core_clk
     - port, south edge
     - 941.17 ps
     - func
   * - ring_clk
     - port, south edge
     - 5.0 ns, asynchronous to core_clk
     - func
   * - test_clk
     - port, south edge
     - 2.5 ns
     - shift
   * - shift_clk0 to shift_clk3
     - clock gates in mrb_shift_clock
     - 10 ns, shift_clk g rises on test_clk edges 4k + g
     - shift

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock. Timing
is signed off at SS (0.63 V, 100 C) and at FF, with 5% derates on cells and
nets and 10% on the SRAMs' delays and on their setup and hold times, since
their Liberty is typical only. Figures that rest
on the SRAM views are estimates.

Two modes are signed off. In func the group clock muxes pass core_clk and
ring_clk. In shift (scan_mode and scan_en high) every register is clocked by
one of the four shift clocks, and the functional clock gates are held open by
scan_en. scan_mode and scan_en are constant within a mode.

Resets
~~~~~~

core_rst_n and ring_rst_n are asynchronous at the ports. Each passes through
its own domain's two-flop synchronizer, and every register has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. The exceptions are
the read-data hold register, which has no reset, and the phase counter of
mrb_shift_clock, which is cleared while scan_mode is low. Both clocks run
during a reset. The visible effects of each reset are tabulated in the
interface manual, section Resets.

A core reset clears every line, tag, queue, count, credit counter and
register. ing_ready is low in reset and for two cycles after it, no egress or
completion output is valid, and credits and acknowledgments are ignored, so
no port accepts a transfer while the logic behind it is in reset. The top
resets the network-on-chip port and the four adapters with core_rst_n, and
none of them sends anything until three core cycles after release. The ring
node keeps forwarding during a core reset and answers frames addressed to it
with ERR.

A ring reset alone drops the ring node's frame in progress and returns the
ring side of the handshake to idle. The core, its registers and its traffic
keep running. The ring's master sends nothing until three ring cycles after
release. When both resets are asserted together, both effects apply and no
register access is performed.

Each reset must be held low for at least 40 ns, which is eight ring_clk
cycles and 42 whole core_clk cycles (42 x 0.941 = 39.5 ns). The longest chain
that a reset must clear is the handshake, shown here for the worst starting
cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 22 18

   * - step
     - cycles
     - ns
   * - core reset sampled and synchronized in the ring domain
     - 3 ring
     - 15.0
   * - ring side aborts the access and drops csr_req
     - 1 ring
     - 5.0
   * - csr_req low through the core-side synchronizer
     - 3 core
     - 2.8
   * - total for a core reset
     -
     - 22.8
   * - ring reset synchronized and csr_req cleared
     - 3 ring
     - 15.0
   * - core side sees csr_req low and drops csr_ack
     - 4 core
     - 3.8
   * - csr_ack low through the ring-side synchronizer
     - 3 ring
     - 15.0
   * - total for a ring reset
     -
     - 33.8

Both totals are within 40 ns, and the core pipeline needs only one cycle of
its synchronized reset. The testbench applies every reset at exactly 40 ns.

Scan
----

Full scan applies throughout. Registers are replaced by SDFH scan flops of
the same drive and stitched into 32 chains, eight per group, chain c in
group c / 8.

The four groups are regions of equal register count, formed after global
placement. The project's scan script connects each register and each clock
gate to its group's clock root, clones a clock gate whose registers fall in
two groups, replaces the registers by scan flops and stitches eight
placement-ordered chains per group. Chain lengths are within 1% of each
other (at about 12,300 registers, about 384 per chain and a spread of at most
three). A lockup latch (DLLx1, transparent while the launching clock is low)
is inserted wherever a chain passes between the core and ring trees of its
group. Scan ports are present in the RTL with scan_out tied low until the
scan script connects them.

Each group has one clock mux at the root of its core_clk subtree and one at
the root of its ring_clk subtree, selecting the group's shift clock while
scan_mode is high. The four core muxes sit together at the centre of the
register area and are fed by one trunk from the core_clk port. The four
subtree latencies are matched within 20 ps at SS and FF, so the port
registers stay within the clock window of 5% of the period (47 ps). The
clock tree, with the SRAM clock pins, is described in section Clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - kept out of the chains
     - reason
   * - mrb_shift_clock (phase counter and gates), excluded by name from regrouping and scan replacement
     - it makes the shift clocks and must not be clocked by them, and its counter has an asynchronous clear that no scan flop offers
   * - first stage of every synchronizer (mrb_reset_sync, mrb_sync)
     - its input is asynchronous and it may go metastable, so no chain may pass through it or end on it (the second stage is scanned)

mrb_shift_clock counts test_clk rising edges with a two-bit counter that is
cleared asynchronously while scan_mode is low. Shift clock g is one gated
pulse of test_clk when the counter equals g. The first test_clk edge after
scan_mode rises therefore clocks group 0, and no test_clk edge clocks two
groups. The counter is visible on scan_phase, so a tester can check the phase
at the boundary (decision D5).

scan_mode is constant within each mode and its changes are not timed. To make
the counter's release from clear and the mux switch independent of timing,
test_clk must be held low from 10 ns before until 10 ns after each change of
scan_mode (decision D5). If core_clk or ring_clk runs during the change, a
group clock can see a short pulse, so register contents are not defined
after a return to func and both resets are applied before functional
operation.

Clock tree
----------

core_clk enters at the south edge and is buffered at its pin by a BUFx12. A
BUFx16f where the pin's channel opens above the macro row drives the trunk
to the eight group clock muxes at the centre of the register area. Each core
group mux drives two root buffers beside it, one for the group's core taps
and one for its port taps, and each root drives its taps over star wires. A tap is a BUFx16f at the centre of the registers it clocks.
Every group has four core taps, formed by cutting its registers outside the
port bands into four clusters of equal count, and one tap for each port band
that reaches into the group (section Port registers). A root wire longer
than 60 um gets one BUFx12 halfway. The tree builder is given the tap nets
and the ring roots and nothing else, and builds a leaf tree below each with
clusters of at most 12 sinks within 20 um. ring_clk and test_clk get the
same pin and trunk buffers as core_clk.

Clock gates are cloned before the tree is built, so that no gated net is
larger than one leaf. Each gate's registers are cut into clusters of at most
12 within 20 um, and every cluster after the first gets a copy of the gate,
with the same enable and test enable, placed at the centre of the cluster.
Every gate and copy is an ICGx4, since an ICGx1 into 12 clock pins reaches
about 140 ps of slew at SS. Once the tree is built, the gates of each leaf
are moved onto a copy of that leaf's buffer, fed from the net above the one
that feeds the leaf. The copy and the gate then take two stages, as a leaf's
buffer and register clock pin do. One or two gates in a leaf of registers
move up to the leaf buffer's input instead, where they add little load. A
leaf buffer left without loads is removed.

The gates are balanced within their taps after the tree is built. A gate
whose registers' mean arrival at SS lies more than half a delay buffer (9 ps)
before its tap's mean gets delay buffers at its clock input. A gate more than
25 ps after its tap's mean, behind a buffer that drives nothing else, has that
buffer fed from the net above its driver, which takes one stage out of its
path. The taps are balanced next. Each tap whose registers'
mean arrival at SS lies more than half a delay buffer before the
latest tap's gets delay buffers at its input, so that the core groups and the
port bands share one mean. They are balanced once more on the global routes.
The ring roots keep their delay chains to their core group's mean. Each SRAM
clock pin has its own BUFx16f, three quarters of the way from its feed to the
pin (the pin takes 25 fF), fed from the net above the feed of the clock
gate of the registers that launch the macro's inputs, so the macro is
clocked a stage ahead of them and its 50 ps hold needs few buffers (section
Scan).

A clock-path slew repair after the tree may size a tree cell or give a net
one buffer, never a second on the same net, and the taps are balanced after
it.

The port delays of both SDCs count from the mean arrival of the core_clk
registers (the pin nearest it is their reference), so an insertion delay
common to every register costs no port budget. What the ports see is each
port register's distance from the mean, which sign-off's clocks check holds
to 5% of the period (47.1 ps) at SS, TT and FF.

Budget
~~~~~~

The budget is derived from the Liberty delays at SS (0.63 V) and FF at the
input slew that each stage sees (35 to 65 ps), and from the extraction values
of M5 to M7 (12 to 19 ohm/um and 0.15 to 0.18 fF/um).

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - stage
     - SS delay (ps)
     - basis
   * - port BUFx12 into 85 um of channel wire
     - 50
     - 37 ps at 18 fF and 13 ps of wire
   * - trunk BUFx16f into 70 um to the muxes
     - 45
     - 44 ps at 20 fF
   * - group mux (AO22x2) into two root buffers
     - 45
     - 43 ps at 8 fF
   * - root BUFx16f over the star to its taps
     - 50
     - 40 ps at 40 fF and 10 ps of wire
   * - halfway BUFx12 on a root wire over 60 um
     - 40
     - port taps and far core taps only
   * - tap BUFx16f
     - 47
     - 44 ps at 46 fF
   * - leaf tree, three levels of BUFx12
     - 130
     - 41 to 44 ps each
   * - leaf buffer, or copy and clock gate, into 12 clock pins
     - 48
     - 43 ps for a BUFx4 at 12 fF, 41 ps for an ICGx4
   * - total, far tap
     - 455
     -

A core tap within 60 um of its root has no halfway buffer and comes about
35 ps earlier, and the tap balance delays it to the far taps' mean. At FF
every stage is about 0.58 of its SS delay.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (core_clk registers)
     - SS
     - FF
   * - mean insertion delay
     - at most 490 ps
     - at most 290 ps
   * - global skew (latest less earliest register)
     - at most 60 ps
     - at most 40 ps
   * - port registers from the mean (window 47.1 ps)
     - within 30 ps
     - within 20 ps
   * - group means apart, after the tree
     - at most 10 ps
     - at most 10 ps
   * - group means apart, after routing (limit 20 ps)
     - at most 15 ps
     - at most 15 ps
   * - clock slew at every tree pin (SDC limit 60 ps)
     - at most 45 ps
     - at most 30 ps

The insertion exceeds the roughly 300 ps of a plain BUFx12 tree of this size
by the trunk from the south edge, the group mux and the halfway buffers,
about 180 ps together. Skew is paid twice as derated skew, 5% on each side of
the uncommon branches, so the 60 ps of global skew at SS costs a path between
taps up to about 30 ps more, which the hold repair meets with buffers. The
tree may add at most 4,000 hold buffers (about 3.5% of the cell area),
against 6,464 in Release 1.0. The 15 ps of slew margin at SS covers the
longer routed wires, since the tree is built on M5 estimates. A root buffer
drives at most about 40 fF, at which a BUFx16f gives 40 ps of slew at SS.

Clock nets are global-routed on M4 to M7, and M2 and M3 carry only the short
pieces that reach the register clock pins on M1. The trunk and root wires
keep the default rule, since a double-width rule on every clock net was
dropped by the router on 143 nets (run record "Clock tree for the routed
result"), and the budget above assumes none. Both SDCs limit the
clock-path slew to 60 ps, which sign-off judges at TT, and ``make
check-clock-slew`` measures every pin that a clock reaches on the final
layout, each mode at SS, TT and FF.

The tree report of the tree stage and of global route gives, for each group
and for each port interface, the insertion minimum, mean and maximum at SS
and FF, the worst tree pin slew and the longest leaf net. Detailed routing
starts only when the global-route figures meet this budget.

Floorplan
---------

The outline is a rectangle of aspect ratio at most 1.2, with a core margin of
1.08 um (four rows) and a 25 um square keep-out at the northeast corner of the
die. The keep-out holds no cell, pin, signal wire or supply wire. The size of
the outline is derived in section Area and outline.

The ten macros form one row along the south edge of the core, pushed against
the east edge. West to east the row holds bank 0 to bank 3 and then the two
descriptor macros stacked, the upper one 1.08 um clear of the lower one so
that its lowest pin keeps M4 spacing from the lower macro's obstruction.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - macros
     - orientation
     - placement
   * - bank b, west macro
     - MY
     - pins face east into the bank channel
   * - bank b, east macro
     - R0
     - pins face west into the same channel
   * - descriptor 0 (below) and 1 (above)
     - MY
     - pins face east into a 15 um channel at the east edge

The two macros of a bank face each other across a 10 um channel without halo,
which holds the bank's command and read registers. Neighbouring banks stand
back to back. The row is 4 x (2 x 16.72 + 10) + 16.72 + 15 = 205.5 um long
and 84 um high. The spare width at the west end holds the ring node and the
shift clock generator.

The macros block M1 to M4 only, so signals and the M5 to M7 straps pass over
them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - pins
     - edge
     - span
     - count
   * - ing_*, cpl_*
     - west
     - full height
     - 332
   * - eg0_*, eg1_*
     - east
     - from 2 um above the row to 2 um below the keep-out
     - 660
   * - eg2_*, eg3_*
     - north
     - from the west corner to 2 um west of the keep-out
     - 660
   * - clocks, resets, ring, scan, test_clk
     - south
     - where the edge is not behind a macro (west end and channels)
     - 91

Register regions follow the data flow. Ingress registers sit along the west
edge and the completion table near it. Egress registers of ports 0 and 1 sit
along the east edge above the row and below the keep-out, and those of ports
2 and 3 along the north edge west of it. The crossbar lies in a band above
the row, and the queues, counts and scheduler in the middle, around the
group clock muxes. The crossbar's 1,024 bank bits and four 256-bit outputs
set the routing load, and the floorplan is judged at global route by the
congestion map around the keep-out.

Port registers
~~~~~~~~~~~~~~

A port register is a register whose data input an input port reaches, or
whose output reaches an output port, through at most three combinational
cells other than buffers and inverters. Clock, reset, scan enable, scan mode and the chains' scan ports have
none. The chain ends are left where the placement-ordered stitch puts them,
because their ports are timed only in shift mode, with 2 ns of the 10 ns
shift period on each side. Each edge's port registers stand in a band along
that edge.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 14 30

   * - band
     - interfaces
     - registers
     - depth
     - extent
   * - west
     - ing, cpl
     - 783
     - 7.2 um
     - full height
   * - east
     - eg0, eg1
     - 660
     - 8.64 um
     - from the macro row to the keep-out
   * - north
     - eg2, eg3
     - 660
     - 5.4 um
     - from the west band to the keep-out
   * - south
     - ring, scan_phase
     - 33
     - 10.8 um
     - from the west band to the macro row

After the placement that ignores the pins, each band's registers are set
out along it where that placement left them, and the pins are placed after
them and follow them. Before the full placement each register moves to the
free place in its band nearest its own pin, the one of its pins that reaches
the fewest port registers, so that a shared valid or ready pin does not pull
a whole bus to itself. The registers are held there while the rest of the
logic is placed around them, and are free to move in legalization and repair
after that. The ring's data pins and scan_phase are placed west of the macro
row. Every port register must lie within its band and within 50 um of the
nearest of its pins, and the floorplan check holds both on the placed and on
the final layout.

The west band holds three registers a row. At two a row it filled 108 um of
the edge once the completion table's tag_busy and above registers (115 in
all) fell within three cells of cpl_ready, and the last of them sat up to
52 um from that pin.

The move lengthens the crossbar's paths to the egress registers. The
farthest, from bank 0's read register to an egress 3 register near the
keep-out, is about 190 um across and 95 um up, which the timing estimate of
section Timing covers at 0.9 ps/um (crossbar row, 340 um).

Power grid and bumps
--------------------

Signals use M1 to M7, and supplies alone use M8 and M9. The standard-cell
rails are M1 and M2. Straps run on M5 (0.12 um at 5.4 um), M6 (0.288 um at
5.4 um) and M7 (0.544 um at 10.8 um), and each SRAM's M4 supply bars are joined
to M5 straps.

VDD bumps lie on a 50 um grid at (25 + 50i, 25 + 50j) um from the die origin,
and VSS bumps on their own 50 um grid offset by 25 um in x and y. Each bump
lands on a 16 um square pad. M8 is an even mesh of both rails, 1.6 um straps
with one VDD and one VSS strap in every 8 um. In M9, each rail has three
1.6 um straps, 6.4 um apart, centred on each of its bump columns, so that a
pad covers M9 straps of its own net only. A bump feeds those straps inside
its pad, and the block pins are those strap segments. No supply wire and no
bump lies over the keep-out.

Release
-------

This specification describes Release 1.2 of Trowel-MRB, commit e660504.
Its layout comes from the release run of commit 3e8be5c, one ``make
signoff`` from a clean checkout, whose ECO stage got a third pass at commit
7250420 on the same build (run records "Release 1.2 run" and "Release 1.2
run, third ECO pass"). ``make signoff`` at e660504 runs the same stages
and then that third pass, since the first two passes keep their settings; a
rebuild from an empty build folder at e660504 has not been run. Sign-off, ``make handoff`` and the
verdict of ``signoff run signoff/trowel_mrb.toml -D layout=eco --release``
ran on that layout. The hand-off views and the integration manual describe
it. Release 1.2 is laid out anew from synthesis, not as an ECO on Release
1.1's layout, because the bank rule changes logic from the queue heads to
the write commands and the constraints add hold buffers on every scan input
and SRAM input.

Release 1.1 (commit 8beca17, run record "Release 1.1 run") had the RTL frozen
at commit 37c334d and the constraints before the changes of sections Clocks,
resets and modes and Hold buffers; Release 1.0 (commit 78a91f5, run record
"Release 1.0 run") had the same RTL and constraints as Release 1.1, with the
stock clock tree and its repair, the port registers where the placer left
them, and the ECO stage of that commit. The snoop-zero ECO that was tried on
Release 1.1's layout (run record "Release 1.2 ECO trial") runs at commit
f5293fb, and its make files, scripts, patches and sign-off configuration stay
in eco/ and eco/snoop_zero/, outside the build.

RTL freeze
----------

The RTL of Release 1.1 is frozen at commit 37c334d. Every run from the trial
placement to Release 1.1 was made from it. A later RTL change needs a reason
from a report, a review finding or a failing test, and is listed here with
its reason. The changes below are laid out together in a new run from
synthesis, since the bank rule changes the scheduler's and the ingress's
logic on the paths between the queue heads and the write commands.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - change
     - reason
     - made as
   * - snoop zero data
     - A snoop beat carried the stale flit 0 of the line that the snoop took, the data of an earlier write whose mask need not include the port, so one die's data could reach another and 256 link wires toggled on every snoop. The failing case is a write with mask 0001 on even line L, then a snoop with mask 0010 that takes L after it returns.
     - rtl/trowel_mrb.sv, decision D8, section Snoop data
   * - bank rule
     - Full rate did not return after a credit stall while ingress stayed busy. The read streams followed the write stream's bank order at a fixed offset, and the write after each cycle without one took the bank that the lagging stream wanted next, so every cycle gained was lost again. The stagger run's case A (writes and snoops, a 126-cycle stall on port 2) gives 912 beats per 1,000 cycles on the earlier RTL and 1,000 after the change. Its cases B and C (writes only, at depths 32 and 64) give 1,000 on both RTLs in the bench's set-up, so they do not show the fault.
     - rtl/mrb_fanout_sched.sv and rtl/mrb_ingress.sv, decision D2, section Pipeline, rule 1
   * - write data gate
     - With the bank rule, the bank hold reached the enables of the write data registers' clock gates, the worst setup endpoints after the clock tree in the first trial of the layout (-56.8 ps before repair). The gates now open whenever the ingress beat asks for the bank, and the SRAM is written only with the write command.
     - rtl/mrb_payload_buffer.sv, rtl/mrb_descriptor_store.sv, rtl/mrb_ingress.sv

The RTL is frozen again at commit 7ab39ed.

Sizes and margins
-----------------

Figures marked (estimate) rest on assumed stage delays, an assumed average
cell area or the typical-only SRAM views. They are replaced by measured
figures in the run records.

Area and outline
~~~~~~~~~~~~~~~~

The macros take 8 x 16.72 x 84 = 11,235.8 um2 and 2 x 16.72 x 42 = 1,404.5 um2,
12,640.3 um2 in all. The register count follows from the widths in the unit
list.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - registers
     - depth 64
     - depth 32
     - basis
   * - replica queues
     - 4,430
     - 2,240
     - 4 x depth x 17 bits, pointers
   * - reference counts
     - 1,536
     - 1,536
     - 512 x 3
   * - egress
     - 1,476
     - 1,476
     - 4 x (322 output, 39 grant pipeline, 8 input)
   * - bank command
     - 1,064
     - 1,064
     - 4 x (256 data, 8 word, 2 enables)
   * - bank read
     - 1,024
     - 1,024
     - 4 x 256
   * - ingress
     - 670
     - 670
     - skid and ingress registers of 321 bits, state
   * - completions
     - 650
     - 650
     - 64 x 10, output
   * - register ring and counters
     - 580
     - 580
     - eleven 32-bit counters, registers, ring node
   * - free bitmap
     - 532
     - 532
     - 512 and two prefetch registers
   * - descriptor store
     - 276
     - 276
     - commands and two 64-bit read registers
   * - scheduler, clocks, resets
     - 50
     - 50
     - credits, flit positions, counter, synchronizers
   * - total
     - 12,300
     - 10,100
     -

The sequence numbers of decision D2 (1,792 registers at depth 64), the sent
bits and the full skid register raise the first estimate of about 9,300
registers. Taking the synthesized count near 50,000 cells, the standard-cell
area at depth 64 is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - um2
   * - 12,300 scan flops x 0.3645 um2 (SDFHx1)
     - 4,480
   * - 37,700 other cells x 0.09 um2 (estimate)
     - 3,390
   * - clock gates, clock tree and repair (estimate)
     - 400
   * - hold buffers (see Hold buffers)
     - 590
   * - standard cells
     - 8,860
   * - taps and end caps, about 9,800 x 0.029 um2 (estimate)
     - 300

At depth 32 the same sum gives 8,260 um2 of standard cells. With the macros,
depth 64 places 12,640 + 8,860 + 300 = 21,800 um2. At 53% of the core less the
keep-out (572 um2 inside the core), the core needs 21,800 / 0.53 + 572 =
41,700 um2. At aspect ratio 1.2 that is a core of 223.9 x 186.2 um and a die of
226.1 x 188.4 um (estimate). At depth 32 the die is 223.0 x 185.8 um. The first
outline estimate of 220 x 184 um is therefore about 3% small at depth 64, where it
would run at 55.8%.

The outline was set at RTL freeze from the measured area. The placed and
repaired design of the trial placement at depth 32 (run record "Trial
placement") has 21,139 um2 of cells and macros, taps included. At 53% of the
core less the keep-out that needs 21,139 / 0.53 = 39,885 um2 plus the 572 um2
of the keep-out inside the core, a core of 40,457 um2. The core keeps the
width that the macro row and its channels fill, 217.84 um, and takes 688 rows
of 0.27 um, 185.76 um, for 40,466 um2 and an aspect ratio of 1.17.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - die
     - 220.00 x 187.92 um
   * - core
     - 1.08 to 218.92 um by 1.08 to 186.84 um
   * - core less the keep-out
     - 39,894 um2
   * - utilization at the measured area
     - 53.0%

The clock tree and hold repair add cells after this point, so the routed
design runs a few points higher. The run records give the utilization of each
stage.

The row of 205.5 um fits the core width for any standard-cell and tap area
above about 5,700 um2, which is the area at which the core at aspect ratio 1.2
is 205.5 um wide. At the depth 64 estimate the west end of the row has about
18 um to spare. The east pin span is about 188.4 - 85.1 - 25 - 4 = 74 um for
660 pins, which need 32 um on M4 at one track (0.048 um) per pin.

Timing
~~~~~~

The period is 941.17 ps. Less 28 ps of uncertainty and 25 ps of setup for an
SDFHx1 at SS, 888 ps remain, and at 5% derate a register-to-register path can
have about 846 ps of nominal delay, clock-to-Q included. The estimates below
take 65 ps clock-to-Q, 22 to 25 ps per gate stage at SS and 0.9 ps/um of
buffered wire (all estimates).

.. list-table::
   :header-rows: 1
   :widths: 40 34 13 13

   * - path
     - nominal delay (ps)
     - with derate, setup and uncertainty
     - slack
   * - SRAM read into the bank read register
     - 218 x 1.10 for the SRAM, 20 channel wire
     - 314
     - 627
   * - crossbar to the far egress register, about 340 um
     - 65 + 50 selection + 306 wire = 421
     - 495
     - 446
   * - four decrements into one count and the release into the bitmap
     - 65 + 108 wire from the egress edge + 150 decode + 75 match + 50 compare + 54 wire + 25 set = 527
     - 606
     - 335
   * - find-first-free over 256 lines of one parity and the bitmap clear
     - 65 + 352 priority tree + 75 clear = 492
     - 570
     - 372
   * - commit fan-out to about 2,000 loads
     - 65 + 150 tag_busy select + 50 hold + 125 buffer tree + 135 wire + 25 load select = 550
     - 631
     - 311

The SRAM row rests on the typical-only SRAM view. Placed timing at SS, with
scan flops, clock gates, derates and uncertainty, must come within about 5%
of the period (47 ps) before routing starts.

Port budgets
~~~~~~~~~~~~

The west ports have 376 ps outside the block and the egress ports 470 ps, so
941.17 - 376 - 28 = 537 ps and 941.17 - 470 - 28 = 443 ps remain inside. Every
port is registered at the block edge. An output path carries the clock
insertion delay of its register, estimated at 200 ps at SS from the core_clk
port through the trunk and the group mux, while an input path is helped by
it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 20

   * - ports
     - inside budget
     - estimated path at SS with derate
     - margin
   * - ing_ready, cpl_* out
     - 537
     - 210 insertion + 1.05 x (65 + 40 buffer and wire) = 320
     - 217
   * - eg*_valid, _last, _hdr, _data out
     - 443
     - 320 as above
     - 123
   * - ing_* in
     - 537
     - 1.05 x (20 buffer + 18 wire + 50 skid select) + 25 setup, less 190 capture insertion
     - 610
   * - eg*_credit, _ack_* in
     - 443
     - 1.05 x (20 + 18) + 25, less 190
     - 568

The egress outputs have the least margin, and it rests on the insertion
delay (estimate). The ring ports have 5,000 - 1,750 - 28 = 3,222 ps inside.

Hold buffers
~~~~~~~~~~~~

Hold is checked at FF, where clock-to-Q of a scan flop is about 29 ps and
HB4xp67 gives about 28.5 ps and HB1xp67 about 10 ps. The budget is kept by
source.

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 10 10

   * - source
     - endpoints
     - need
     - um2
     - share
   * - SRAM inputs
     - 1,252 (8 x 138, 2 x 74)
     - 50 ps SRAM hold x 1.10 + 8 ps, less 27.5 ps clock-to-Q, plus 5 ps skew, about 41 ps, met by one HB4xp67 and one HB1xp67
     - 200
     - 2.3%
   * - scan stitches
     - about 12,300
     - a stitch that leaves its leaf cluster, taken as one in four, gets one HB1xp67
     - 180
     - 2.0%
   * - ports
     - 364 inputs with zero minimum input delay
     - FF insertion delay of about 110 ps, four HB4xp67
     - 150
     - 1.7%
   * - group crossings
     - about 1,000
     - up to 20 ps between group subtrees, one HB1xp67
     - 60
     - 0.7%
   * - scan inputs
     - 32
     - shift clock insertion from the test_clk port of up to 690 ps at SS plus 8 ps, less the 0.2 ns minimum input delay and the port buffer, about 470 ps, met by eight HB4xp67 that the scan stitch places on each input (about 520 ps at SS and 280 ps at FF)
     - 26
     - 0.3%
   * - total
     -
     -
     - 616
     - 7.0%

The total is under the limit of 8% of cell area (about 710 um2) with 94 um2
to spare (estimate). The scan inputs are timed from the test_clk edge at the
port, and their minimum input delay of 0.2 ns is less than the shift clock
insertion delay (374 to 406 ps at FF, 598 to 690 ps at SS), so each needs hold
delay. The scan stitch puts it in before the clock tree, because the hold
repair after the tree did not converge on these 32 single-load nets (about
380 ps short at SS after 1,330 rounds), and the later repairs add any rest.

IR drop
~~~~~~~

Static drop is linear in current, so the limit of 3% at 1.25 times the power
is 3% / 1.25 = 2.4% at the power itself, 16.8 mV of 0.70 V at the typical
corner. The broadcast workload sets the power, and the shift case is held to
the same 2.4% at its own power.

The sign-off power at the broadcast workload is 94.5 mW, of which 57.9 mW is
in the macros (run record "First full pass to GDS and sign-off"). It counts
each SRAM's own Liberty power and the specified per-macro figure on top of
it, where the estimate of this section took the specified figure alone
(about 57 mW in all). The double count is on the safe side and is kept, so
the mesh is sized for 94.5 mW.

The mesh was sized with ``flow/drop_estimate.py``, a 1 um grid model of each
rail. It rasterises the straps of M5 to M9 as drawn, takes the cell rails and
the SRAM supply bars as sheets, lumps the vias at strap crossings, spreads
the cell power evenly over the standard-cell area and gives each macro its
share of the macro power on one node, and feeds each rail at the M9 feed
points of ``signoff/bumps.toml``. M8 and M9 take 0.401 ohm/sq, the value that
sign-off's ir check uses. On the first pass's mesh the model came within
0.2 mV of sign-off's VDD drop and read VSS 3.5 mV low, so that gap is added to
its VSS figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mesh (broadcast workload)
     - VDD
     - VSS
     - limit
   * - first pass: two 1.6 um straps a rail under each bump line in M8 and M9 (sign-off)
     - 16.0 mV
     - 22.0 mV (3.15%)
     - 16.8 mV
   * - even M8 mesh, three M9 straps a bump column (model, VSS with the gap)
     - 7.4 mV
     - 11.0 mV (1.57%)
     - 16.8 mV
   * - the same with 2.0 um M8 straps at a 6 um pitch (model)
     - 5.7 mV
     - 9.6 mV
     - 16.8 mV

The first pass's worst point lay at the west end between VSS bump rows, where
the current reached the nearest VSS bump line over M7 and two narrow M8
straps. The even M8 mesh shortens that path and gives each rail about 20% of
M8, and M9 is not the limit (wider M9 straps gain 0.2 mV). The 2.0 um M8
straps would sit at the wide-metal spacing minimum of 1.0 um and are kept in
reserve.

Protocol model check
--------------------

The replication protocol (line ownership by reference counts, tags and
acknowledgments, the per-port order of copies) and the pipeline that reads
and writes its state are model-checked in Murphi before the RTL of those
units. The protocol models chapter gives both models, the smallest sizes at
which requests collide, what each leaves out, the properties (ownership,
data, order and deadlock) and the results. ``make model`` runs them outside
CI. Each counterexample becomes a testbench case.

Verification
------------

The self-checking testbench is written from this specification and the
interface manual and compares every port against a transaction-level
reference model. Each run below is one ``+test=`` selection, and every run
loads the EGN_DEPTH registers through the ring after reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - covers
   * - broadcast
     - sustained full-rate broadcast of writes, printing FIGURE broadcast_flits_per_kcycle (at least 1,000) and FIGURE uncontended_latency_cycles (at most 8), and giving the activity for power
   * - mixed
     - full-rate mix of writes and snoops, with the rate measured and the header checked on every beat
   * - random
     - random messages, masks and credit stalls, with credits taken equal to beats sent on every port
   * - slow_destination
     - a destination that holds its credits and acknowledgments until ingress stalls on the hold that binds at the chosen depth
   * - tag_reuse
     - two headers with one tag in consecutive cycles, for each message kind
   * - malformed
     - each malformed kind and the missing ing_last on flit 1, then more than 512 malformed messages followed by normal traffic
   * - acks
     - duplicate, early, unknown-tag and wrong-port acknowledgments
   * - ring
     - every register through the ring, forwarding, refused accesses, a frame broken by a gap, frames that start while the node performs an access or sends its response (a request for this node, a request for a node further on and a response, each of which must be neither performed nor forwarded while the first request's response leaves unchanged), and a depth other than the default
   * - core_reset
     - first the snoop cases (a snoop to every port on a line never written since power-up, then a snoop with mask 0010 on the even line that a write with mask 0001 left on port 0, and a snoop to every port on the line of a broadcast write), then core reset alone and with the ring reset, in mid-traffic, in each cycle of a ring access, with remote models that answer late, and an access in the first cycle after
   * - ring_reset
     - ring reset alone in each cycle of a ring access while core traffic continues, and a request right after the quiet time
   * - stagger
     - one port held back by credits so that the read streams separate, for writes and for snoops, and the rate after recovery, then the long-stall cases below
   * - shift
     - scan_mode entry with test_clk stopped, the first edge on group 0, no edge on two groups, and scan_phase

Each long-stall case of the stagger run starts from a core reset with
EGN_DEPTH 64 on every port. Every adapter returns a credit 2 cycles after each
beat, ``cpl_ready`` stays high and ingress offers a beat in every cycle, all
with dest_mask 1111. A header takes the next tag in round-robin order among
the tags whose completion was accepted at least 2 cycles earlier, or the next
tag in plain order when none is free, and then waits on the tag hold. After
1,000 cycles at full rate one adapter holds its credits for the stated time
and then returns them as before. The rate on ingress and on every port is
measured from 2,000 to 3,000 cycles after the stall and must be 1,000 beats per
1,000 cycles. FIGURE stagger_flits_per_kcycle gives the worst rate of the
whole run.

.. list-table::
   :header-rows: 1

   * - case
     - REPLICA_QUEUE_DEPTH
     - messages
     - acknowledgment after the copy's last beat
     - stall
   * - A
     - 32
     - writes and snoops at random, 3 to 1
     - 1 cycle
     - 126 cycles on port 2
   * - B
     - 32
     - writes
     - 57 cycles
     - 210 cycles on port 1
   * - C
     - 64
     - writes
     - 1 cycle
     - 250 cycles on port 0

The bench cannot override the depth, and the netlist has no parameter, so the
sign-off runs on the RTL and in gatesim take cases A and B. Case C runs in
``make stagger-deep`` on a copy of the RTL whose default depth is 64, with
``+queue_depth=64`` for the reference model. The stalled port's backlog shows
whether the queue-full hold or the tag hold bound the stall, and a backlog
that does not fit the stated depth fails the run. On the RTL before the bank
rule (section RTL freeze) case A gives 912, while cases B and C give 1,000,
because there each hold cost the lagging port less than it cost ingress and
the holds died out, so only case A shows that fault.

Every run also checks that ``egN_data`` is all zeros on every snoop beat,
which the reference model marks, and prints the number of snoop beats
checked. The snoop cases also run alone as ``+test=snoop_zero``, since
sign-off takes at most twelve runs.

Sign-off of the block is ``signoff run signoff/trowel_mrb.toml``. The project's
own scripts cover what sign-off does not measure. These exist and run in CI:

* a four-state reset simulation (Icarus, ``make xcheck``), in which no
  control output is unknown after both resets
* the stagger run at a replica queue depth of 64 (Verilator,
  ``make stagger-deep``), which takes case C
* the ring run on copies of the RTL with one-line faults (Verilator,
  ``make rtl-faults``), which passes when the run passes on the RTL as it is
  and fails on each copy. The one fault so far lets a frame that starts while
  the ring node is busy take the previous frame's mode instead of being
  dropped
* a floorplan and scan check on the placed design (``make check-floorplan``)
  of utilization against the core less the keep-out, the keep-out, pin edges,
  macro orientation and channels, routing layers and the chains, with a
  bad-input run (``make check-floorplan-bad``) that shows it failing

``make signoff`` runs the rest on the final layout after the sign-off run:

* the staggered scan shift simulation (``make scan-sim``, below), with a
  bad-input run (``make scan-sim-bad``)
* the floorplan and scan check again and a cell check (``make check-final``)
  that holds SLVT to 28% of the standard cells and the hold buffers
  (hold repair's ``hold<N>`` cells) to under 8% of their area, with a
  bad-input run (``make check-final-bad``)
* the shift power case, ``signoff run signoff/trowel_mrb_shift.toml
  --only power,ir``, whose power comes from the shift run between FIGURE
  shift_start_ns and shift_end_ns, 2,000 test_clk edges of random scan data

* the clock-path slew check (``make check-clock-slew``), which reads the
  slew at every pin that a clock reaches, each mode at SS, TT and FF in a
  session of its own, against the SDC's clock-path limit of 60 ps, with a
  bad-input run (``make check-clock-slew-bad``) of a 20 ps limit and of
  constraints without a limit. In shift mode OpenSTA passes no rising edge
  through a functional clock gate whose SE is held high, so that mode's run
  misses the registers behind those gates; the func run reads the same tree
  cells and wires below the group muxes.

The bench's occupancy assertion (at most 64 lines hold data, no tag completes
while its line holds data, no line above 129 is taken, FIGURE highest_line)
runs in every bench run, and ``make line-check-bad`` shows it failing on two
injected faults of its line model.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The shift simulation runs the gate-level netlist in Icarus with the kit's
behavioural cell models, the LVT and SLVT cells taking the RVT models under
their own names. Shift mode is entered with scan_en high and test_clk held
low for 12.5 ns on either side of the rising edge of scan_mode. test_clk then
runs at 2.5 ns for the longest chain length plus 64 shifts of each group.

The testbench watches the clock pin of every register and lockup latch in the
chains, grouped as the chain description gives them. Each test_clk edge must
clock every element of group n mod 4 and nothing else, and the first edge
must clock group 0. Registers, clock gates and macros outside the chains must
be clocked on every edge of one phase, and scan_phase must show the group of
the next edge. Every chain is shifted with its own pseudo-random pattern. Its
length and output polarity are measured as the delay at which scan_out
repeats scan_in, and must equal the length and output parity in the chain
description. scan_out must never be unknown once the chain is full.

The simulation has no delays, so each flop and latch output is delayed by
20 ps in the testbench's cell models. This keeps a register at the end of a
long clock branch from taking the new value of a register on a shorter
branch. The netlist is not changed. Both trees of a group switch at once in
this simulation, so a missing lockup latch or a hold miss between the trees
is left to timing analysis, and leaving shift mode and capture are not
simulated.
