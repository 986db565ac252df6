First full pass to GDS and sign-off
===================================

This is the first whole ``make signoff`` run from a clean checkout. Commit
57e0272 was cloned into an empty folder, and synthesis, the floorplan at the
derived outline (220 x 187.92 um), placement with scan insertion, the clock
tree, global route with repair, detailed route, the final report and GDS were
built from it (four threads up to placement, eight after). When GDS existed,
make was stopped at the start of its sign-off step (08:04, 2 h 23 min after
the clone), the checkout was moved on
to commit 546b451 and ``make signoff MRB_SIGNOFF_RECORD=1`` was started again.
The commits between the two change only the sign-off configuration (crossing
schemes, lockup latches, inserted scan, patience, the shift variant's name),
the sign-off step's recipe (eight cores, recording the figures) and
documents, so the second make found every layout stage up to date and reran
only the constraint and timing read-backs before the sign-off runs. The
restarted make took 38 minutes in all. make ended with an error because the sign-off verdict was
FAIL. The RTL is the frozen RTL of commit 37c334d.

Stage figures
-------------

Timing in this table is the flow's own reading with each mode's constraints,
func setup at SS and func hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - placement and repair
     - -1.0 ps
     - +0.1 ps
     - 21,156 um2, 53.0% of the core less the keep-out; 32 chains of 302 to 303 flops, 2 lockup latches
   * - clock tree and repair (placement parasitics)
     - +2.5 ps
     - +5.9 ps
     - 2,663 hold buffers; core group means 539.6 to 553.5 ps at SS, 311.9 to 315.4 ps at FF; no port register outside the 47.1 ps window
   * - global route and repair (global-route parasitics)
     - +2.4 ps
     - -3.9 ps, TNS -192.6 ps
     - 0 overflow, 923,570 um; 1,247 more hold buffers; shift hold +9.9 ps
   * - detailed route and final report (extracted)
     - -18.9 ps, TNS -162.2 ps
     - -6.7 ps, TNS -58.6 ps
     - 1 router marker after 57 iterations (1 h 5 min, 30 GB); core group means 501.4 to 552.9 ps at SS; shift setup +820.3 ps, hold +3.5 ps

Sign-off run
------------

``signoff run signoff/trowel_mrb.toml``: SIGNOFF FAIL, 22 checks passed,
failed routing, ir, slack, clocks and electrical, mutants open, not
applicable frozen, antenna, rebuilt, levels, faults and record (figures
written to runs/signoff.csv by this run). Every failed item now stands in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, gatesim, equiv, rtl, structure, crossings
     - pass (coverage 99.7% of lines, 99.1% of branches; gatesim 24 of 24)
   * - placement, macros, grid, drc, lvs, parasitics, corners, power, goals
     - pass (utilization 54.1% of the core, 67,274 placed cells, 9,075 um2 of cells; drc no marker beyond the stock ones; power 94.5 mW on the broadcast run)
   * - constrained, exceptions, sdc
     - pass (17 exceptions over 2,595 endpoints)
   * - slack
     - fail: func setup -14.8 ps (24 endpoints) and output setup -16.6 ps (3, eg1_data) at SS; func hold -1.3 ps at SS and -8.1 ps at FF (64 endpoints); shift hold -5.7 ps at FF (5)
   * - clocks
     - fail: clock-pin slew 241.8 ps at TT against 60 ps (196 pins); port registers up to 78.7 ps from the mean against 47.1 ps (18 at SS)
   * - electrical
     - fail: 118 data pins over the 320 ps slew limit at SS, worst 456.7 ps
   * - routing
     - fail: one M4 spacing marker between descriptor macro 0's obstruction and a pin of descriptor macro 1
   * - ir
     - fail: VSS 22.0 mV, 3.146% against 2.4%; VDD 16.0 mV, 2.29%
   * - mutants
     - open: 20 of 30 against 26, control 16 of 20 against 14

Lines from the sign-off log::

    FAIL  slack        31 of 36 items passed, 222 s
        fail hold/func/FF: -0.008078 ns (at least 0), eg2_ack_tag[0] to g_egress[2].u_egress.ack_tag[0]$_DFF_P_/D; 64 of 20633 endpoints miss, by 0.1129 ns in all
    FAIL  clocks       20 of 25 items passed, 930 s
        fail slew/func/TT: 241.8 ps (at most 60), g_egress[1].u_egress.eg_data[171]$_DFF_P_/CLK; 196 of 9699 pins over
    FAIL  ir           1 of 2 items passed, 813 s
        fail drop/VSS: 3.146 % (at most 2.4), 22 mV at place13793 (38.907, 75.6)

The project's own steps of the same make run:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - shift power case, ``signoff run signoff/trowel_mrb_shift.toml --only power,ir``
     - pass: 38.7 mW over 2,000 test_clk edges of random scan data, drop 1.37% (VSS 9.6 mV, VDD 7.1 mV)
   * - scan shift simulation, ``make scan-sim``
     - pass: 32 of 32 chains flushed at their described length and parity (302 to 303), first test_clk edge on group 0 only (2,425 registers), no edge on two groups; 9 s to compile, 47 s to run
   * - ``make scan-sim-bad``
     - pass: a swapped chain link, the first edge on group 1 and one edge on two groups were each caught
   * - ``make check-final``
     - pass: utilization 54.9% of the core less the keep-out (window 50% to 60%), keep-out empty, pins, macro row and routing layers as planned, 32 chains of 302 to 303 (0.33%) with 2 lockup latches, SLVT 5.1% of 67,274 cells, 4,886 hold buffers of 384.6 um2 (4.24% of the cell area)
   * - ``make check-final-bad``
     - pass: SLVT at 33.3% and hold buffers at 19.7% of the cell area were each caught

Diagnosis
---------

Every timing miss leads back to the clock tree after routing. The tree was
built and balanced on placement estimates with clock wires taken as M5, and
those estimates held at the tree (group means within 13.9 ps). After routing,
some leaf nets are long and resistive. The worst clock-pin slew, 241.8 ps at
TT, is at the egress 1 data registers, a leaf of bank 3's command registers
already showed 116 ps at SS on global-route parasitics, and core group 2's
skew grew from 53.8 to 150.7 ps at SS. The worst leaf, a leaf of egress 1's
gated data clock, drives 7 registers spread over 46 x 30 um from a BUFx8 at
one end of the spread. The registers
behind those leaves are clocked late, so the eg1_data outputs lose their port
budget and the eg2 acknowledgment inputs gain hold misses at FF. The data
slew misses sit on the bank and descriptor command registers, whose nets
repair_design last saw at global route.

The single router marker comes from stacking the two descriptor macros with
no gap, so that a pin of the upper macro meets the lower macro's obstruction.
The VSS drop peaks at the west end, between VSS bumps, at the broadcast
workload's 94.5 mW, which is above the specification's estimate of about 57
mW because the SRAMs alone take 57.9 mW here.

Next steps: build the leaf clusters smaller and route clock nets with a
non-default rule on the upper layers, rebalance the groups after global route,
repair slew and timing on the routed database as a scripted ECO stage, leave a
gap between the descriptor macros, and add VSS feed on the west side or widen
the M8 and M9 straps there.

.. image:: img/first-pass.png

The picture (flow/layout_image.tcl on 6_final.odb) shows the placement of the
final database: the macro row along the south edge, the channels filled by
the command and read registers, and the logic above the row.

Not run: an ECO on the routed database, and a check of the abstract or other
hand-off views beyond the GDS, the netlist, the constraints and the chain
description.
