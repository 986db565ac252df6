Design review
=============

The plan was reviewed twice by working concrete cases through it, step by
step. Each row gives a failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Rows O, L and B are the first review (ordinary operation, limits and mode
changes, budgets), and rows R are the second. Decisions D1 to D8 are listed
in the specification, section Decisions. Rows S are a review of the
snoop-zero change, worked from the statement of work, the changed sections
of the interface manual (Ports and Egress framing) and the RTL diff. Rows P
are a review of the bank rule (specification, section Pipeline, rule 1),
worked from the same kinds of source with its own runs. Every case that
these two reviews worked has a row, including those that hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The descriptor output had no register. With writes to lines 0 and 2 back to back, the header write of line 2 changes the output of descriptor 0 before line 0 leaves, and in an idle bridge the macro model drives X while it is not enabled.
     - serious
     - A 64-bit read register per descriptor macro, loaded in c4.
     - broadcast run (first message into an idle bridge) and mixed run, header checked on every beat
   * - O2
     - With find-first-free over all lines, a snoop and the next flit 0 can share a bank and descriptor macro, so a full-rate alternation of snoops and writes loses a cycle per pair.
     - serious
     - Lines are handed out with alternating parity from an even and an odd prefetch register.
     - mixed run, rate measured
   * - O3
     - A read that lost its bank to a write was granted again and charged a second credit, so each collision lost one credit until the port hung.
     - serious
     - The scheduler leaves out the bank that ingress writes in the same SRAM cycle (pipeline rule 1).
     - credits taken equal beats sent on every port, in the mixed and random runs
   * - O4
     - The 64 tags, not the queue depth, limit how far a destination lags, so depths above 64 add entries that never fill.
     - serious
     - Depth chosen within 32 to 64 at the first synthesis. At 64 the queue-full hold is unreachable, and at most 64 of the 512 lines are in use.
     - slow_destination run, which reaches the hold that binds at the chosen depth
   * - O5
     - A header with the tag of a snoop still in the ingress register passed the tag check.
     - minor
     - Holds are checked in c1, as for L3.
     - tag_reuse run
   * - L1
     - A framing error on flit 1 is seen after commit. Dropping flit 1 leaves four ports in mid-message, and storing it completes the tag twice.
     - serious
     - Only header-beat errors are never stored. A write without ing_last on flit 1 is delivered whole, later beats up to ing_last are dropped and counted, and its one completion carries cpl_error.
     - malformed run
   * - L2
     - A core reset alone in mid-traffic left the credit counters wrong whatever their reset value, because the adapters kept running.
     - serious
     - The top resets the network-on-chip port and the adapters with the core, and no neighbour sends until three cycles after release (likewise for the ring). Credits restart from zero and are loaded by decision D3.
     - core_reset run with the adapter models reset alongside
   * - L3
     - The tag hold was decided at accept, before the previous header's commit had set the tag, so two snoops with one tag in consecutive cycles shared one completion.
     - serious
     - Holds are checked in c1 on the registered header, and a skid register keeps ing_ready registered.
     - tag_reuse run, headers in consecutive cycles
   * - L4
     - A core reset during a ring read cleared the held read data before the ring side sampled it, and the frame returned 0 as a good read.
     - serious
     - The core side's read-data hold register has no reset.
     - core_reset run, reset in each cycle of a ring read
   * - L5
     - The shift clock phase was undefined when shift started, so the first edge could clock any group and a four-state simulation stayed X.
     - serious
     - A two-bit phase counter cleared asynchronously while scan_mode is low, kept out of scan replacement and regrouping by name.
     - shift run and scan shift simulation
   * - B1
     - The stacked descriptor pair stood between banks 1 and 2 with its pins facing a macro, and the row fitted only if the cell area came within 6% of its estimate.
     - serious
     - The pair sits at the east end, mirrored to face a 15 um channel, and channels have no halo. The row then fits for cell areas above about 5,700 um2.
     - floorplan and scan check (macro orientation, pins facing a channel)
   * - B2
     - ing_ready taken from ing_hdr in the same cycle needed about 257 ps at SS against 161 ps.
     - serious
     - Fixed with L3.
     - placed timing on the west ports
   * - B3
     - VDD and VSS bumps in a checkerboard put bumps of one rail 70.7 um apart, about 2.8 times the drop of a grid per rail, which misses 2.4% at about 1.3 W/mm2.
     - serious
     - Each rail on its own 50 um grid, VSS offset by 25 um, 16 um pads, and the M8 and M9 mesh sized from a drop estimate.
     - ir check of sign-off and the shift-mode drop script
   * - B4
     - Group clock muxes at the south edge put the east port registers 55 ps and the west ones 52 ps from the mean arrival, against a window of 47 ps.
     - serious
     - The four muxes sit together at the centre on one trunk, with subtree latencies matched within 20 ps at SS and FF.
     - clocks check of sign-off and the post-tree latency report per group
   * - B5
     - The farthest crossbar path is about 340 um, not 250 um.
     - minor
     - Corrected. The path still fits with about 446 ps of slack (estimate).
     - placed timing to the east and north egress registers
   * - B6
     - Hold buffers on about 1,250 SRAM inputs and on the scan stitches came close to the limit of 8% of cell area.
     - minor
     - The budget is kept by source, and SRAM clock pins hang on their bank's register subtree.
     - hold-buffer area script
   * - B7
     - The register estimate was about 11% low.
     - minor
     - Re-estimated, now about 12,300 at depth 64 with the decisions, and the synthesized cell count is compared with 50,000.
     - size check of sign-off and the run records
   * - R1
     - A line taken from the prefetch at accept leaks when the header proves malformed in c1, since no count is set and it never frees. Malformed messages between valid ones all take lines of one parity, so after 256 of them that parity is gone and ingress hangs.
     - serious
     - Decision D1: a line is taken only at the commit of a header that is not malformed.
     - malformed run, more than 512 malformed messages followed by normal traffic
   * - R2
     - After one credit stall, port 0 wants a different line from ports 1 to 3. Snoops then need one write and two reads on the two flit-0 banks, so the rate stays near two beats in three cycles, and write broadcasts on four different lines need five accesses on four banks.
     - serious
     - Decision D2: each bank serves the oldest (line, flit), and a read has its bank before the ingress write, which waits (specification, section Pipeline, rules 1 and 3). Oldest-first alone did not restore full rate while ingress stayed busy, because the write after each gap took the bank that the lagging stream wanted next.
     - stagger run, staggered stalls and cases A to C
   * - R3
     - With counters restarting from the depth register's reset value, a configured depth can never reach them, because software can write only after the reset. An adapter shallower than the reset value overflows.
     - serious
     - Decision D3: counters are zero after reset and are loaded by the first EGN_DEPTH write.
     - ring run with a depth other than the default, and every run loads the depths after reset
   * - R4
     - An acknowledgment from before a core reset can complete a new transaction that reuses its tag.
     - serious
     - Decision D4 and the integration rule that adapters discard acknowledgments from before the reset. A stale acknowledgment that arrives after the new copy has left remains a stated limitation.
     - core_reset run with remote models that answer late
   * - R5
     - The shift phase depends on an untimed release of scan_mode and cannot be seen at the boundary.
     - serious
     - Decision D5: the scan_phase port, and test_clk stopped for 10 ns on each side of a scan_mode change.
     - shift run and scan shift simulation
   * - S1
     - A snoop on a line that no write has reached since the last core reset holds. Its commit in c1 loads the even bank's command register with a write of zeros, and the SRAM write at the end of c2 comes before the read of the earliest grant at the end of c3, so the read register in c4 and the egress register in c5 hold zeros. The select comes from wr_data_en, a decode of reset registers, so it is known after reset while the ingress data register is still unknown.
     - none
     - None needed. The snoop already had the flit 0 slot for its header, so bank use, credits, rate and the six-cycle latency do not change. Each snoop now writes the two macros of one bank, as a write's flit 0 does, so a full-rate snoop stream uses no more banks per cycle than the broadcast power case.
     - snoop_reset run (four snoops on lines 0 to 3, written before a core reset, 16 zero beats, 16 errors on the Release 1.1 RTL), four-state snoop run with unknown ingress data (8 zero beats, X on the Release 1.1 RTL), and the twelve sign-off runs with random initial values
   * - S2
     - A write and a snoop on one line, as close as the allocator allows, hold. The line is released in the cycle in which its last copy's last beat is on the port, and the earliest commit that takes it again is two cycles later, when the prefetch register of that parity was emptied in the release cycle. The zero write reaches the SRAM at the end of the third cycle, at least seven cycles after the last read of the old flit 0. Consecutive commits alternate parity, so a write and a snoop back to back at ingress use different banks.
     - none
     - None needed. A write that takes a snoop's line writes its own flit 0 over the zeros.
     - snoop_reuse run (3,000 messages at full rate, 56 snoops on a write's line and 47 writes on a snoop's line two cycles after the release, none sooner), snoop_zero cases of the core_reset run, mixed run
   * - S3
     - A snoop whose port waits for credits holds. Its zero flit 0 sits at word L[8:1] of bank {L[0], 0}, which only a commit of line L writes, and line L stays taken until the waiting port's copy has left. Reads of other lines change only the bank's read register, which the waiting port loads again in c4 of its own grant.
     - none
     - None needed. The port still takes one credit at the grant of the beat.
     - snoop_credit run (ports 2 and 3 without credit, 110 writes into the snoop's bank during the wait and none into its word, zero beats on ports 2 and 3 about 380 and 410 cycles after ports 0 and 1)
   * - S4
     - Snoops to all four ports hold. Mask 1111 gives one commit, one zero write and a count of four. Heads on the same line share one grant and one bank read, and all four crossbar selects point at the same read register. Ports that read in different cycles get separate reads of the unchanged word, and a bank is not granted two different lines in one cycle, because it serves the oldest (line, flit).
     - none
     - None needed.
     - snoop_zero cases (mask 1111 on a new line and on the broadcast write's line, read by all four ports in one cycle), snoop_credit run (ports 0 and 1 in one cycle, ports 2 and 3 later and apart), stagger run (18,376 snoop beats checked)
   * - S5
     - Shift mode through the change holds. The change adds no register and no clock gate. The bank write gates existed before, and scan_en still holds them open in shift. The new logic is a 256-bit select of zeros on the functional input of the command data registers, which scan_en deselects once the registers are scan flops, so chain lengths, groups, shift clocks and the test-mode holds are unchanged.
     - none
     - None needed. The scan shift simulation was not run by the review. It passed 32 of 32 chains on the trial layout of the ECO (run record "Release 1.2 ECO trial"), whose patch differs from the mended one only in the enables of cloned clock gates.
     - elaboration of both RTL versions in Yosys (the same 22,867 cells and register and clock gate counts, one 256-bit mux more and one AND gate less), shift run of the bench (800 zero snoop beats after shift and reset)
   * - S6
     - The bench's snoop on a line never written since power-up passes on the Release 1.1 RTL, because Verilator starts the SRAM arrays at zero unless a run asks for random initial values. Of the five snoops in the snoop_zero cases, only the two on written lines fail there.
     - minor
     - Take the case from lines written before a core reset, as the snoop_reset run does, or give the runs random initial values (+verilator+rand+reset+2).
     - +test=snoop_zero on the Release 1.1 RTL (5 errors, 11 with random initial values)
   * - S7
     - The kit's simulation model of the SRAM macros ORs each write into the old word, so with it a snoop's zero write changes nothing. A four-state run of the changed RTL with that model shows X on all 8 snoop beats of never-written lines. The bench and ``make line-check-bad`` use a copy that writes the new word alone, and ``make xcheck`` copies the kit model unchanged but sends no traffic.
     - minor
     - None in the design. A simulation that sends snoops must use the corrected model, as the line check does.
     - four-state snoop run with the kit model (8 errors) and with the corrected one (pass)

   * - P1
     - Deadlock under the bank rule: flit 1 of a line with that line at the heads, a header held on a tag whose earlier message reads the bank it would write, four ports at heads of one bank, credits returned only after beats leave.
     - none
     - Holds. A head of the line being filled never wants its odd bank, a held header reserves nothing, a head without credit wants nothing, and every cycle in which the write waits grants a read on its bank while no commit adds one.
     - tag_reuse run (held header on its own bank); a pipeline model run with the rule
   * - P2
     - Uncontended latency with the write waiting for reads: flit 1 after 0 to 8 idle cycles, snoop then write, write then snoop, a snoop on port 0 then a write to ports 1 to 3.
     - none
     - Holds. Every such beat left every port six cycles after acceptance, since only an earlier message's read can hold a write.
     - broadcast run (uncontended_latency_cycles 6) and directed latency runs of the review
   * - P3
     - A write and a read meet in one bank or descriptor command register, or slot_wanted is formed from other terms than the grants.
     - none
     - Holds. slot_wanted uses the grants' own want terms, and the age order is strict and total, so a wanted bank always has a grant and the write is gated by exactly that. A descriptor macro is written only with bank 2k of its parity and read only with it.
     - a monitor of bank commands over 315 bench runs of the review (no meeting); the pipeline model's command-register assertion
   * - P4
     - Ingress starvation. Port 0 builds a backlog of 32 single-port snoops on even lines while port 1 runs; when its credits return, the next even header waits for all of them.
     - minor
     - The write waited 32 consecutive cycles at depth 32 and 56 at depth 64, against 14 and 51 before the change, with ing_ready low one cycle after the held beat as the interface manual states. The wait is bounded by the reads queued on that bank, so by the 64 tags. No change: the beats behind are contended.
     - starvation run of the review
   * - P5
     - Malformed headers, extra beats of a write, the error set and the counters while flit 1 waits on the bank hold.
     - none
     - Holds. The error is set once, when flit 1 is written, the extra beats always issue and are counted once, and a malformed header writes nothing.
     - malformed run and its seeds 4 to 7
   * - P6
     - Core reset during a bank hold, and shift mode.
     - none
     - Holds. The change removes a flop and adds combinational logic only, and slot_wanted is low in reset because no head is valid. No clock gate or scan path is new.
     - core_reset run and seeds 4 to 7, shift run, make xcheck
   * - P7
     - Full rate after a credit stall: writes, snoops and mixes, broadcast, stalls of 126 to 250 cycles on port 0 or 2, acknowledgments 1 or 57 cycles after the last beat, depth 32 and 64.
     - none
     - Holds. All reach 1,000 beats per 1,000 cycles on ingress and every port. Snoops with 57-cycle acknowledgments give 970 without any stall, because the 64 tags then bound the rate, which the statement of work allows.
     - stagger run cases A and B, make stagger-deep (case C), a matrix of 96 recovery runs of the review
   * - P8
     - The pipeline model and its chapter still modelled the held register and the scheduler's slot exclusion, so make model no longer checked the RTL's rule.
     - minor
     - The pipeline model follows the bank rule (Protocol models, section Pipeline model).
     - make model
   * - P9
     - The specification's section Scheduler and credits still said that wanted banks equal to slot_bank are left out.
     - minor
     - Corrected.
     - this review

The bench runs named in rows O to R exist and pass. The runs snoop_reset,
snoop_reuse and snoop_credit and the four-state snoop run of rows S pass on
the changed RTL but are not part of the ECO's testbench change. They are kept
as eco/snoop_zero_review.patch, for ``patch -p1`` on the sources that ``make
snoop-zero-sources`` writes. They probe signals inside the RTL, which the
netlist simulations of sign-off do not have, and make does not run them. Row
S6 stays open until the bench's case on a never-written line fails on the
Release 1.1 RTL. The scan shift simulation,
the shift-mode drop and the hold-buffer area are run by ``make signoff`` on
the final layout, and the run records give their results.

Clock tree and port bands
-------------------------

The clock tree of section Clock tree and the port bands of section Port
registers of the specification changed the clocking plan after Release 1.0,
so they were reviewed in the same way, from the statement of work and those
sections alone. Rows C are that review. Its figures are estimates from the
ASAP7 Liberty and the extraction values.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The budget took a 20 ps input slew at every stage. At the slews each stage sees (35 to 65 ps), and with the halfway buffer that every port tap needs (taps 86 to 118 um from their root), a far egress 3 tap reaches about 472 ps at SS and 275 ps at FF, over the 420 and 260 ps set, and port taps come about 34 ps after core taps before the balance.
     - serious
     - The budget is recomputed at the real slews with the halfway buffer as a row, and the limits are 490 ps at SS and 290 ps at FF.
     - tree report of the tree stage and of global route, tap means at SS and FF
   * - C2
     - One root BUFx16f over the whole star drives about 70 fF, about 65 ps of slew at SS against the SDC's 60 ps.
     - serious
     - Two root buffers for each group, one for the core taps and one for the port taps, each at about 40 fF.
     - ``make check-clock-slew`` and the tree report's worst tree-pin slew
   * - C3
     - An ingress register at the mean less 30 ps and an egress register at the mean plus 30 ps are 60 ps apart, more than the 47.1 ps window if the window is read as a span.
     - moderate
     - None in the design. The window bounds each port register's distance from the mean, which is how sign-off's clocks check and both SDCs use it, and the section now says so.
     - sign-off clocks (port skew)
   * - C4
     - With the port delays counted from the clock at the port, a far egress 3 output misses setup by about 120 ps at SS.
     - serious
     - None in the design, since both SDCs count the functional port delays from the mean register arrival (the scan ports count from the test_clk edge at the port). The section now states it.
     - sign-off slack, output setup at SS
   * - C5
     - An SRAM's BUFx12 on the same net as the lifted gate is clocked no earlier than the gate, so its inputs miss hold at FF by about 17 ps and need about 1,250 hold cells.
     - moderate
     - The SRAM clock buffer is fed from the net above the gate's feed, a stage ahead.
     - sign-off slack, hold at FF on the macro inputs, and the hold-buffer count of ``make check-final``
   * - C6
     - The gate wrapper is an ICGx1, and a copy of it into 12 clock pins gives about 140 ps of slew at SS.
     - moderate
     - Every gate and copy is an ICGx4.
     - tree report's worst tree-pin slew and ``make check-clock-slew``
   * - C7
     - In a bank channel the write gate's 22 copies fall into two leaves, and lifting 11 gates onto one net above loads it with about 55 fF, 67 ps of slew at SS, and their registers run 16 ps late.
     - moderate
     - The gates of a leaf move onto a copy of the leaf buffer fed from the net above, so no net gains their load, and a leaf buffer left without loads is removed.
     - tree stage log (FLW-0805) and the tree report
   * - C8
     - The macro row fills the south edge up to 84 um, so the trunk from a channel pin is 136 um or more, about 23 ps of wire delay and 56 to 62 ps of slew at the muxes.
     - serious
     - A BUFx16f where the pin's channel opens above the row, for every clock port, as a budget row.
     - tree report and ``make check-clock-slew``
   * - C9
     - The text gave about 100 ps for the mux and trunk where the table gave 140 ps.
     - minor
     - Corrected with the new table.
     - the specification

The review's other cases showed no fault. The crossbar path from bank 0's
read register to a north-band egress 3 register is about 285 um, with about
370 ps of setup slack at SS. A scan hop between taps of one group misses FF
hold by about 37 ps at the full skew budget, which two small hold buffers
mend. The bands hold their registers at 24% to 38% of their rows, and the
east edge has 822 M4 pin slots for its 660 pins.
