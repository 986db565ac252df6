Bench tests for the surviving mutants
=====================================

The first full sign-off run caught 20 of the 30 mutants drawn over all modules,
against a bar of 26, and 16 of 20 in control logic (run record "First full pass
to GDS and sign-off"). Each survivor that traffic could reach was rebuilt by
hand in a copy of the RTL with the change that the mutant list describes, and
the bench was run on it with Verilator. The RTL is the frozen RTL of commit
dd8db58, unchanged. Two survivors of the draw over all modules and one of the
control draw are now caught. The other eight of the first draw and four of the
second cannot be caught by a test of specified behaviour.

Causes and fixes
----------------

Line 83's count (mutant 26) was aimed at by the parity fill of the
slow_destination run, which held the messages at one parity of its own loop
position on ports 2 and 3. The loop position is not the line's parity, which
follows the number of messages since the core reset, and both fills held even
lines. No odd line above 35 was ever taken. The fill now holds the messages
whose count of earlier messages has the wanted parity, so the second fill
takes odd lines up to 93, and line 83 carries a message to all four ports.
The mutant releases the line after two copies, the next odd message is
written over it, and port 2 sends the wrong header::

    ERROR at 5153.7 ns: port 2 beat 0 of message 1643: header 72ed92a9d7a2831f, expected deba800159e6025f

The age base (mutant 8) keeps port 0's head out of the base, so while port 0
holds the oldest head the base stays at the last head of another port. In the
earlier tests port 0's head became the oldest only right after a head one
message older, so the stale base lagged by one message, which reorders only
heads 127 messages younger than port 0's, and no test had such a pair. The
stagger run now has port 1 hold a head while 64 messages
complete on port 2, then gives port 0 a message that it keeps. When port 1's
head leaves, the base must move 65 messages up to port 0's head. Heads 61 and
63 messages younger than it then contend for one bank on ports 2 and 3, within
the 64 messages of the base where the order must be exactly oldest-first
(specification, section Pipeline). The mutant leaves the base 65 behind, the
younger head counts as the oldest, and it leaves first::

    base after a gap of 65 on port 0: flit 0 left port 2 in cycle 3149 and port 3 in cycle 3148
    ERROR at 2966.8 ns: with the oldest head on port 0, ports 2 and 3 got a credit in the same cycle and the message 2 commits younger left first

The same sequence also runs with the oldest head on port 2. In the control
draw, mutant 93 is port 0's copy of the filling-line compare, and the test of a
port that catches up behind a filling write let only port 3 lag. It now runs
for port 3 and for port 0, and the mutant holds port 0 behind the filling
write::

    ERROR at 3975.7 ns: a write did not complete on port 0 while ingress held the second beat of the next write

Occupancy check
---------------

The reference model now follows the line allocator from the ports alone. A
message takes the prefetched line of its parity when it issues, in ingress
order and after the completion of an older message of its tag, and the
prefetch register refills a cycle later with the lowest free line of that
parity. A line returns when its last copy leaves. The bench fails when more
than 64 lines hold data, when a tag completes while its line still holds data,
or when a line above 129 is taken, and every run prints the highest line
taken as FIGURE highest_line. To reach the bound, slow_destination now also
gives all 64 tags to writes on odd lines held on ports 2 and 3, so the odd
prefetch register loads line 129, which a message queued behind the first
held tag then takes.

The model sees issue times only through the ports, so after a hold it can
take another line than the allocator does. A diagnostic copy of the bench,
which reads the allocator's commit line and is not part of the bench, found
the same line for every message in nine runs, differences after holds in
random (755 of 3,312 messages), stagger (376 of 8,115) and ring_reset (6 of
1,151), and the same highest line in all twelve runs.

The check was seen to fail on a broken model, with
``make line-check-bad``, which builds the bench against the
kit's models and runs broadcast three times (true model, lines that never
return to the bitmap, lines that return only at the completion)::

    FIGURE highest_line 5
    ERROR at 847.8 ns: 65 lines hold data after message 64 took line 64, more than the 64 tags
    ERROR at 972.1 ns: message 130 took line 130, above line 129 that the lowest free line of a parity can reach
    ERROR at 441.8 ns: completion of tag 0 (message 0) while its line 0 still holds data
    line-check-bad: both faults caught

.. list-table::
   :header-rows: 1

   * - run
     - lines taken
     - most holding data at once
     - highest line
   * - slow_destination
     - 1,818
     - 64
     - 129
   * - random, seed 7
     - 3,312
     - 50
     - 52
   * - stagger
     - 8,115
     - 36
     - 37
   * - the other nine
     - 90 to 4,400
     - 4 to 7
     - 5 to 7

Survivors
---------

A line's count reaches zero when its last copy has left, and its tag is freed
only by a completion, which needs an acknowledgment of every copy after the
copy has left. Every line that holds data therefore belongs to a busy tag, so
at most 64 lines hold data, and this holds for any input sequence, spurious
and early acknowledgments included. A prefetch register loads the lowest free
line of its parity while at most 64 lines of that parity are taken, so it
never loads a line above 129. Logic that acts only on lines 130 to 511 cannot
change an output. Sign-off's proof does not finish on a design of this size,
so these mutants stay survivors.

Mutant 29 drops bit 3 from the claim compare of even line 78, so loading index
47 (line 94) also claims line 78. Index 47 is loaded only while even lines 0
to 92 are all taken, so the claim changes something only when line 78 is
released in exactly that cycle. Line 78 then stays out of the bitmap until the
next core reset, and later messages take other even lines. The block treats
lines alike apart from their parity, since the scheduler, the counts and the
egress ports compare lines only with each other. The one output that shows
which line was taken is egN_data on a snoop's beat, which carries the stale
flit 0 word of the line and which the interface manual leaves unspecified
(section Ports).

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - tests
     - result
   * - 8, all
     - age base, port 0's head never sets it (mrb_fanout_sched.sv:121)
     - stagger, the base after a gap of 65 with the oldest head on port 0 and on port 2
     - caught by stagger
   * - 26, all
     - line 83's count, bit 1 of the remainder stuck at 0 (mrb_refcount.sv:59)
     - slow_destination, parity fill by line parity
     - caught by slow_destination
   * - 93, control
     - port 0's filling-line compare stuck at 1 (mrb_fanout_sched.sv:64)
     - stagger, a port behind a filling write, for port 0 as well as port 3
     - caught by stagger
   * - 27, all
     - search term of odd lines 169 to 175 (mrb_line_alloc.sv:16)
     - fill to line 129, the highest that can be taken
     - survives, read only when every odd line below 169 is taken
   * - 29, all
     - claim of even line 78 on loading line 94 (mrb_line_alloc.sv:86)
     - none, only unspecified snoop data shows it
     - survives, changes only which free line is taken
   * - 0, 20, 21, 24, 28, all
     - counts and releases of lines 158, 160, 177, 412 and 511 (mrb_refcount.sv)
     - fill to line 129
     - survive, the lines never hold data
   * - 7, all
     - bit 8 of the commit line stuck at 0 (mrb_ingress.sv:124)
     - fill to line 129
     - survives, no line above 255 is taken
   * - 105 and 111, control
     - releases of lines 284 and 313 (mrb_refcount.sv:52)
     - fill to line 129
     - survive, the lines never hold data
   * - 104, control
     - port 3's spurious-acknowledgment counter counts during reset (mrb_csr.sv:172)
     - none
     - survives, the second cycle of a reset clears it, and a core reset lasts at least 40 ns (interface manual, section Resets)
   * - 109, control
     - tag 34's pending bits kept on a malformed header (mrb_completion.sv:96)
     - none
     - survives, a header issues only on a free tag, whose pending bits are already zero, and the first run had set it aside

Figures
-------

The sign-off run was ``signoff run signoff/trowel_mrb.toml --only
lock,design,bench,mutants -j 4``, and coverage ran with ``--only coverage``.

.. list-table::
   :header-rows: 1

   * - figure
     - first full run
     - this run
   * - mutants caught, all
     - 20 of 30
     - 22 of 30 (73.3%, bar 85%)
   * - mutants caught, control
     - 16 of 20
     - 16 of 20 (bar 70%)
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 99.681% and 99.145%
     - 99.681% and 99.145%
   * - bench_max_highest_line
     - not printed
     - 129
   * - core cycles over the 12 runs
     - 134,511
     - 135,795
   * - time of the mutants check
     - not compared
     - 495 s at four jobs

The mutants check stays open at 22 of 30, since the bar of 26 needs three of
the eight survivors above, which no legal input and no specified output
reaches. The gate-level runs were not repeated with the new bench, and the
argument that lines above 129 never hold data is a reasoned one, not a proof.
