Release 1.1 attempt at 7e7c660
==============================

Commit 7e7c660 was meant to be Release 1.1. Its release run was one
``make signoff MRB_SIGNOFF_RECORD=1`` from a clean clone of that commit with
an empty build folder, started on 2026-12-27 at 08:31 and run through without
a stop to 13:42 (5 h 10 min of wall time). It is the first run of the tree from taps (specification,
section Clock tree), of the port registers in bands (section Port registers)
and of the ECO stage in one corner a session past global route; no trial of
this flow had been routed before. The flow's stages ran on twelve threads
from the clock tree on. Beside them ran a check of the new ECO stage's steps
on trial 5's routed layout (its two repair sessions, then a route of every
net on three threads from 09:00 to 09:57, stopped before the release run's
router started, and the extraction, timing and GDS steps on the unchanged
routed database), ``make eco-bad`` on that layout, single-session reads of
trial 5's and the release run's routed base layouts on two threads, the
pictures, and from 12:45 the second-pass trial and a trial placement
(sections "Second ECO pass, trial" and "Scan chains that end on the core
tree").

Sign-off gave SIGNOFF FAIL: 23 checks pass, mutants is open on its pending
row, and three checks fail on items that no pending row lists: setup at SS
(-14.9 ps, 12 endpoints), data slew at SS and FF (11 and 25 pins, at most
9.7 ps over 320 ps) and one crossing (scan_out[1] takes a ring_clk register).
Each has a traced cause (sections "ECO stage" and "Sign-off"), so 7e7c660 is
not Release 1.1: the release verdict, ``make handoff`` and the integration
tables were not made from it, and the README's tables stay Release 1.0's.
The clocks check passes in full for the first time (port skew 21.8 ps at SS
against 47.1 ps, register clock-pin slew 45.6 ps at TT against 60 ps), and
hold is met at every corner in both modes.

Stages
------

Times from the logs' time stamps, threads as pinned in ``mk/flow.mk``, peak
memory from each stage's ``Elapsed time ... Peak memory`` line or, in the
ECO stage, from ``/usr/bin/time``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (threads), peak memory
     - result
   * - synthesis
     - 4 min (1), 0.6 GB
     - 57,969 cells in the synthesis report
   * - floorplan
     - 5 min (1), 1.7 GB
     - outline, macros, taps and supply mesh as in Release 1.0
   * - placement, port bands, scan stitch, repair and constraint checks
     - 24 min (up to 2), 1.7 GB
     - func setup +2.4 ps, hold 0.0 ps (flow constraints), 1,138 hold buffers; the constraint checks pass in all three modes
   * - clock tree
     - 36 min (12), 5.0 GB
     - section "Clock tree at the tree stage and at global route"; hold repair 2,543 buffers, setup repair 7
   * - global route
     - 36 min (12), 5.9 GB
     - 0 overflow, 857,925 um; 36 tap delay buffers; after the repair setup -4.6 ps and hold +7.6 ps (flow constraints), 486 hold buffers
   * - detailed route
     - 51 min (12), 30.4 GB
     - 0 markers, 735,607 um
   * - final report and timing
     - 15 min (12), 5.3 GB
     - func setup +1.3 ps at SS, hold +2.4 ps at FF and +9.2 ps at SS; shift setup +798.2 ps, hold +2.4 ps at FF
   * - ECO stage
     - 1 h 16 min (12): timing 6 min, setup session 6 min at 4.0 GB, hold session 4 min at 3.5 GB, route of every net 47 min at 29.5 GB, extraction 6 min, timing 5 min, GDS 1 min
     - section "ECO stage"
   * - sign-off
     - 43 min (8 jobs)
     - section "Sign-off"
   * - shift power and drop
     - 11 min (8 jobs)
     - 38.3 mW, VDD 0.59% and VSS 0.58% against 2.4%
   * - eco-bad, scan-sim, check-final and check-clock-slew with their bad-input targets
     - 7 min, to 13:42
     - section "Final-layout checks"
   * - ``make handoff`` and the release sign-off
     - not run
     - sections "Hand-off views" and "Release verdict"

The whole run took 5 h 10 min against six hours for Release 1.0. The router
on twelve threads in place of eight took 51 min against 1 h 26 min for
Release 1.0's detailed route (735,607 um against 786,993 um of wire) at
30.4 GB against 30.0 GB, and the ECO route 47 min at 29.5 GB against 1 h 21 min at 30.4 GB.

Clock tree at the tree stage and at global route
------------------------------------------------

From ``clock_groups.rpt`` (end of the tree stage, placement estimates),
``clock_groups_grt.rpt`` (after the global route's repair, global-route
parasitics) and ``clock_groups_final_func.rpt`` (routed base layout,
extracted parasitics) of the release run, against the specification's
section Clock tree, Budget. The flow does not stop on a budget miss, and the
run went on to detailed routing with the misses below standing.

.. list-table::
   :header-rows: 1

   * - figure (core_clk registers)
     - budget SS / FF
     - tree stage SS / FF
     - global route SS / FF
     - routed base layout SS / FF
   * - mean insertion delay (ps)
     - at most 490 / 290
     - 425.4 / 257.8
     - 471.2 / 285.1
     - 456.8 / 277.6
   * - global skew, latest less earliest register (ps)
     - at most 60 / 40
     - 80.4 / 33.2 (missed at SS)
     - 85.6 / 34.2 (missed at SS)
     - 82.4 / 33.0 (missed at SS); 49.6 at SS without the lockup latches
   * - port registers from the mean (ps), 2,103 registers
     - within 30 / 20
     - -24.5 to +26.0 / -14.3 to +13.2
     - -18.8 to +14.2 / -11.5 to +6.5
     - -21.8 to +21.1 / -11.9 to +11.7
   * - port registers outside the 47.1 ps window
     - none
     - none
     - none
     - none
   * - group means apart (ps)
     - at most 10 after the tree, 15 after routing
     - 2.0 / 3.9
     - 3.2 / 4.5
     - 9.0 / 7.9
   * - worst tree-pin slew (ps), pins over 45 ps
     - at most 45 / 30
     - 56.8, 6 of 11,461 (missed)
     - 69.2, 49 of 11,497 (missed)
     - 54.4, 3 of 11,467 (missed)
   * - worst register clock-pin slew at SS (ps)
     - at most 45
     - 56.7 at u_shift_clock.count[1]
     - 69.0 at u_shift_clock.count[1]
     - 47.8 at u_shift_clock.count[1]
   * - hold buffers added by the tree stage and global route
     - at most 4,000
     - 2,543
     - 486 more, 3,029 together
     - 3,029 (1,138 more at placement)
   * - longest leaf net (half perimeter)
     -
     - 84.6 um, one register
     - the same
     - the same

The worst tree pin at the tree stage and at global route is the clock input
of a gate of the shift clock generator (u_shift_clock.g_gate[3]), and the
worst register clock pin is that generator's counter; on the routed layout
the worst tree pin is a bank 1 read-gate clone's clock input (54.4 ps).

The global skew at SS is set by the four scan lockup latches. On the routed
base layout (one-corner session on the extracted parasitics, listing the
earliest and latest core_clk register clock pins with the clock cells above
them), the two latest are scan_lockup_4_3 and scan_lockup_2_1 at 512.1 and
509.5 ps, both on tap clock_tap_0_1, 33 ps after the latest flip-flop; the
latest flip-flops are bank 1 and bank 3 read registers behind their read-gate
clones and a clock-path slew buffer at 478.5 to 479.3 ps, and the earliest
are queue 2 tail registers at 429.7 ps on tap clock_tap_2_0. Over flip-flops
alone the spread is 49.6 ps at SS, inside the budget's 60 ps. A late
lockup clock costs hold time on the hop into the latch, which the hold
repair meets with buffers.

The ring subtree's delay chain (FLW-0806) took 10 delay buffers and ended
30.0 ps after core group 0's mean at SS (16.8 ps at FF) at the tree stage,
against 4.3 ps before it on trial 8: the chain's first buffer, a BUFx12 in
this commit so as to drive the root's wire, is faster than the BUFx2 steps
after it, so the step that the second pass estimated from the first
(12.3 ps a buffer) was short and the second pass put in five buffers where
three would have done. The ring registers are asynchronous to core_clk in
functional mode; in shift mode they share shift_clk0 with core group 0
(616.5 ps against 580.8 ps at SS at the tree stage), and hold repair and the
lockup latches between core and ring chains take the difference. The
specification's section Clock tree says that the ring roots keep their
chains to their core group's mean; on this run they are 30 ps off it.

.. image:: img/release-1.1-grt-clock.png
   :alt: core_clk, ring_clk and test clock trees by group at global route of the release run

ECO stage
---------

From ``mrb_eco_before_*.figures`` and ``mrb_eco_after_*.figures`` (one mode
and one corner a session, on the SPEF of each layout), ``mrb_eco.summary``
and the logs of the ECO stage. The stage ran one pass (``MRB_ECO_PASSES``
is 1): setup and slew repair at SS, then hold repair at FF, each alone on
the extracted parasitics of the routed base layout, then a route of every
signal net and the extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - routed base layout
     - repair sessions (SS, then FF)
     - after the route of every net (extracted)
   * - func setup at SS (ps)
     - +1.3 (+0.5 in the setup session's own reading)
     - +21.0
     - -14.9 (TNS -72.5), three endpoints into g_queue[1].u_queue.tail[28] from u_ingress.state[0]
   * - func hold at FF (ps)
     - +2.4
     - +10.0
     - +7.3
   * - func hold at SS, setup at FF (ps)
     - +9.2, +177.6
     - not read
     - +12.7, +179.3
   * - shift setup and hold at SS (ps)
     - +798.2, +9.2
     - not read
     - +797.8, +12.7
   * - shift setup and hold at FF (ps)
     - +858.3, +2.4
     - not read
     - +858.2, +7.3
   * - data pins over the slew limit, SS and FF
     - 36 and 46
     - 0 at SS after the setup session
     - 11 and 25, worst 321.6 ps at SS (1.6 ps over)
   * - cells added and resized
     -
     - 45 added and 3 resized at SS, 92 hold buffers at FF
     -
   * - time, peak memory
     -
     - 6 min, 4.0 GB; 4 min, 3.5 GB
     - route 47 min (12 threads), 29.5 GB, 0 markers, 735,131 um; extraction 6 min

The route of every net undid the repair on one path. The worst endpoint's
path runs from u_ingress.state[0] through 13 cells to a NAND2x2 whose output
net (_092329_, 17 loads, 21.2 fF) reaches 189 ps of slew at SS and takes
215.8 ps; among its loads are the AOI21 gates ahead of the D pins of queue 1's tail registers. The repair
session read +21.0 ps on the base layout's wires; the route of every net
gave that net and its neighbours new wires, and the same path now misses by
14.9 ps. The 11 data pins over the slew limit at SS are 0.7 to 1.6 ps over
on pins that the base layout had under it.

A second pass on this route (``MRB_ECO_PASSES=2`` with the route of the
touched nets, run beside the release run's sign-off on a copy of its ECO layout) is in
section "Second ECO pass, trial".

Second ECO pass, trial
----------------------

Once the release run's ECO stage had ended, the second pass of the ECO stage (``MRB_ECO_PASSES=2``,
the same code as 7e7c660) was run on a copy of the release run's ECO layout,
with the route of the touched nets in place of every net
(``MRB_ECO_ROUTE=touched`` for that pass, eight threads, beside the release
run's sign-off from 12:45 to 13:56): the setup session at SS and the hold
session at FF on the extracted parasitics of the first pass's route, a route
of the touched nets and of every net with a pin within 1.5 um of a changed
cell, the extraction and the timing by mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, routed (release run)
     - second pass, repair sessions
     - second pass, routed and extracted
   * - func setup at SS (ps)
     - -14.9 (-15.7 in the setup session's own reading)
     - +14.5
     - +4.8 (TNS 0); shift setup +797.8
   * - func hold at FF (ps)
     - +7.3
     - +7.3 (nothing to repair)
     - +6.5 (+12.5 at SS); shift hold +6.5
   * - data pins over the slew limit, SS / FF
     - 11 / 25
     - 0 at SS
     - 0 / 0
   * - cells
     -
     - 4 buffers added at SS, none at FF; 9 nets touched
     - 252 nets routed (9 touched, 243 within 1.5 um), 0 markers
   * - time, peak memory
     -
     - 6 min, 4.0 GB; 4 min, 3.5 GB
     - route 46 min (8 threads, beside sign-off), 29.1 GB; extraction 7 min

The route of 252 nets took as long as the route of every net (its first two
iterations 17.5 and 16.0 min on eight threads beside sign-off, against 13 min
for the first iteration of the full route on twelve), so it saves no time;
what it keeps is the wire of every net that the repair read. The commit after
this record sets ``MRB_ECO_PASSES`` to 2 and routes the touched nets in the
second pass (``MRB_ECO_LAST_ROUTE``), the first pass still routing every net.
That adds about an hour to the run. Sign-off's slack and electrical checks alone
(``--only slack,electrical -D flow=<copy> -D layout=eco``, 14:00) pass on
the second pass's layout: 36 of 36 and 13 of 13 items, setup +4.8 ps and
hold +6.5 ps. Its other checks were not run there, and its scan chains are
still those of 7e7c660, which fail the crossing check.

Sign-off
--------

``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8 --record`` of
``make signoff`` ran from 12:42 to 13:25 (43 min, eight jobs, with the
second-pass trial and the trial placement beside it from 12:45) and ended
with SIGNOFF FAIL: 23 checks passed, mutants is open on its pending row
(22 of 30 caught, unchanged), and crossings, slack and electrical failed on
items that no pending row lists. From ``report.json``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - slack setup/func/SS
     - -14.9 ps, 12 of 21,116 endpoints, 72.5 ps in all; u_ingress.state[0] to g_queue[1].u_queue.tail[28][15]
     - the ECO stage's route of every net, section "ECO stage"
   * - electrical slew/func/SS and slew/shift/SS
     - 11 pins over 320 ps, worst 321.6 ps at _067059_/A2
     - the same route; these pins were under the limit on the base layout
   * - electrical slew/func/FF and slew/shift/FF
     - 25 pins over, worst 329.7 ps at the same pin
     - the same
   * - crossings qualified/u_ring_node.csr_addr
     - scan_out[1] takes u_ring_node.csr_addr[0] with no select
     - the scan stitch put each strip's ring flops last, so chains 1 to 4 ended on ring registers; section "Scan chains that end on the core tree"
   * - mutants all
     - 22 of 30 caught against 26
     - pending row, unchanged (run record "Bench tests for the surviving mutants")

Everything else passed. Hold is met at every corner in both modes: +7.3 ps
at FF (g_egress[1].u_egress.stage_valid[2] into the scan input of
g_egress[0].u_egress.eg_hdr[20]), +10.1 ps at TT and +12.7 ps at SS. Output
setup at SS is +31.8 ps, setup at TT +175.3 ps, shift setup at SS +797.8 ps.
The clocks check passed all 25 items: core_clk port registers at most
21.8 ps from the mean at SS (15.2 at TT, 11.9 at FF) against 47.1 ps, none
of 2,104 outside; ring_clk port registers at most 27.5 ps against 250 ps;
register clock-pin slew at TT at most 36.5 ps in func mode and 45.6 ps in
shift mode (u_shift_clock.count[1]) against 60 ps. Sign-off's clock figures:
mean core_clk arrival 457.9 ps at SS and 278.4 ps at FF, clock skew
82.6 ps. The static drop on the broadcast workload is 1.31% on VDD and
1.68% on VSS against 2.4%, at 92.1 mW; the shift variant
(``--only power,ir``, 8 min) gave 38.3 mW with 0.59% on VDD and 0.58% on
VSS. Routing, DRC, LVS, equivalence, gate-level simulation and the bench
pass. ``--record`` wrote the run's figures to the clone's
``runs/signoff.csv``; they are not copied into the repository, whose file
stays Release 1.0's, since 7e7c660 is not a release.

Excerpt of ``make signoff``'s log (the failed and open checks and the
verdict):

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 226 s
           fail qualified/u_ring_node.csr_addr: scan_out[1] takes u_ring_node.csr_addr with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk (data that is only flagged valid is of the scheme other)
   FAIL  electrical   9 of 13 items passed, 334 s
           fail slew/func/SS: 11 pins over; worst _067059_/A2 0.3216 ns (at most 0.32), _067058_/B 0.3216 ns (at most 0.32)
           fail slew/func/FF: 25 pins over; worst _067059_/A2 0.3297 ns (at most 0.32), _067058_/B 0.3296 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 342 s
           fail setup/func/SS: -0.014896 ns (at least 0), u_ingress.state[0]$_SDFFE_PN0P_/QN to g_queue[1].u_queue.tail[28][15]$_DFFE_PP_/D; 12 of 21116 endpoints miss, by 0.0725 ns in all
   OPEN  mutants      1 of 2 items passed, 1720 s
   PASS  clocks       25 of 25 items passed, 2555 s
   SIGNOFF FAIL trowel_mrb (not signed off): 23 passed; failed: crossings, slack, electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Scan chains that end on the core tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch walks each strip of a group and puts the strip's ring flops after
its core flops, so that a chain changes tree once. In group 0 the ring flops
fall into strips 1 to 4, so chains 1 to 4 ended on ring registers
(u_ring_node.csr_addr[0], resp_data[16], u_ring_rst_sync.rst_out_n,
resp_data[4]). In func mode scan_out then takes a ring_clk register. The
configuration's crossing entry of scheme other covers chains that end on
ring node registers or the ring reset synchronizer, but csr_addr is a qualified crossing, and
scan_out has no select that follows its synchroniser, so the check failed
(the same check passed on Release 1.0's layout, whose chains were stitched
before the full placement). A commit after 7e7c660 put the ring flops first, so that every chain
ended on the core tree, and removed the entry of scheme other, which then
matched no crossing. On a trial placement of it no chain ended on a ring flop
(4 lockup latches, on the ring-to-core hop, 32 chains of 302 to 303), the
constraint checks passed in every mode, and sign-off's crossings check on the
placed database passed 7 of 7 items; with the old entry still in, the same
check failed on it as matching no crossing. The CI rehearsal of that commit
then failed in ``signoff run --early``: constrained found no bound on the
paths core_clk to ring_clk into u_ring_node.csr_wdata[1]/SI,
csr_wdata[8]/SI and two more, the first ring flops of chains 1 to 4, whose
SI now takes the scan_in port (timed against core_clk and false in func
mode, and a false path is no bound). The change was taken back, so main
stitches as 7e7c660 did and the crossing at scan_out[1] stays open. The
order that should serve both checks, not yet tried: one core flop first,
then the strip's ring flops, then its other core flops, so that scan_in
meets a core flop, the core-to-ring and ring-to-core hops fall under the
SDC's register-to-register bounds, and each chain ends on the core tree, at
the cost of a second lockup latch in each of the four chains.

Release verdict
---------------

Not run. With three checks failing outside the pending list, ``--release``
can only fail, and 7e7c660 is not a release.

Final-layout checks
-------------------

The steps of ``make signoff`` after both sign-off runs, on the ECO layout
(``make signoff-checks``, which ended with ``failed: scan-sim scan-sim-bad``,
so ``make signoff`` returned 2):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make eco-bad``
     - every fault caught (timing session: two corners refused with FLW-0850, an unreadable before-figure with FLW-0851; repair session: two corners refused with FLW-0855, a SPEF that ends inside a dropped net with FLW-0853)
   * - ``make scan-sim``, ``make scan-sim-bad``
     - fail: ``MISS no simulation model for ICGx4_ASAP7_75t_L`` and ``MISS netlist and chain description do not match``. The tree's gate clones are ICGx4, and the simulation's cell models (``tests/cases/scan_cells.v``) wrapped only ICGx1. The bad-input target failed with it, since the simulation stops before it can see a planted fault. With ICGx1 to ICGx5 wrapped (the commit after this record's run), ``make scan-sim`` run by hand in the release clone on the same ECO netlist at 13:44 gave SCANSIM PASS, 32 of 32 chains of 302 to 303, and ``make scan-sim-bad`` caught all three planted faults
   * - ``make check-final``, ``make check-final-bad``
     - all targets met: 54.7% of the core less the keep-out, keep-out empty, 1,743 signal pins on their sides, 2,136 port registers in their bands (farthest 46.8 um from its pins against 50 um), routing layers M2 to M7, 32 chains of 302 to 303 (0.33%) with 4 lockup latches, SLVT 5.0% of 65,928 cells, 4,259 hold buffers at 3.82% of the cell area; both planted faults caught
   * - ``make check-clock-slew``, ``make check-clock-slew-bad``
     - pass: no pin over 60 ps in either mode at SS, TT or FF (13,223 pins in func mode, 13,253 in shift mode), worst 54.2 ps at SS at the clock input of bank 1's read-gate clone u_cell_leaf1; both bad inputs caught. The project's pending row clock-path-slew is removed, since nothing fails under it.

Hand-off views
--------------

Not run on this layout, since 7e7c660 is not a release; the hand-off views
and the integration manual stay Release 1.0's.

Against Release 1.0
-------------------

Figures of Release 1.0's release run (run record "Release 1.0 run" and the
integration manual's tables of it) against this attempt's, both on the ECO
layout unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 (78a91f5)
     - attempt at 7e7c660
   * - mean core_clk insertion at SS / FF (ps)
     - 535.4 / 318.8 (integration table)
     - 457.9 / 278.4 (sign-off's mean arrival)
   * - core_clk registers, latest less earliest at SS (ps)
     - 201.2, 480.5 to 681.7 (integration table)
     - 82.6 (sign-off's clock skew); 82.4 on the routed base layout, 49.6 without the four lockup latches
   * - core group means apart at SS / FF (ps)
     - 28.0 / 21.7
     - 9.0 / 7.9 (routed base layout)
   * - port registers outside the 47.1 ps window at SS, worst offset
     - 199 of 2,104, +104.0 ps
     - 0 of 2,104, 21.8 ps
   * - register clock-pin slew at TT, sign-off (limit 60 ps)
     - 65.9 ps, 12 pins over
     - 45.6 ps, none over
   * - clock pins over the SDC's 60 ps at SS, own check
     - 51, worst 170.8 ps
     - 0, worst 54.2 ps
   * - hold buffers, share of the cell area
     - 6,464, 5.47%
     - 4,259, 3.82%
   * - setup WNS / TNS at SS, func (ps)
     - -2.0 / -2.0 (output eg1_data[143]; register to register +1.1)
     - -14.9 / -72.5 (12 endpoints into queue 1's tail registers); output +31.8
   * - hold WNS / TNS at FF (ps)
     - -2.0 / -2.0 in both modes
     - +7.3 / 0 in both modes
   * - data pins over 320 ps at SS / FF
     - 0 / 0
     - 11 / 25, worst 321.6 / 329.7 ps
   * - cells, utilization, wire
     - 68,185, 55.0%, 784,698 um
     - 65,928, 54.7%, 735,132 um
   * - power and static drop, broadcast workload
     - 93.0 mW, VDD 1.31%, VSS 1.38%
     - 92.1 mW, VDD 1.31%, VSS 1.68%
   * - sign-off verdict
     - OPEN (25 pass; slack, clocks, mutants open on pending rows)
     - FAIL (23 pass; crossings, slack, electrical fail; mutants open)
   * - ``make signoff``, wall time
     - about 6 h
     - 5 h 10 min

.. image:: img/release-1.1-attempt-units.png
   :alt: standard cells by unit on the ECO layout of the attempt at 7e7c660

.. image:: img/release-1.1-attempt-clock.png
   :alt: clock trees by group on the ECO layout of the attempt at 7e7c660

.. image:: img/release-1.1-attempt-drop.png
   :alt: static drop map of the broadcast workload on the ECO layout of the attempt at 7e7c660

Items of the release
--------------------

How each item of the release job stands after this attempt:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - 1, the clock budget written first and reviewed
     - done before the run (specification, section Clock tree, Budget; design review rows C1 to C9). On the routed layout the insertion, the port window, the group means and the hold buffers meet it; global skew at SS (82.4 ps against 60, 49.6 ps over flip-flops alone) and tree-pin slew (54.4 ps against 45, under the SDC's 60) do not
   * - 2, port registers at their pins
     - met: all 2,136 in their bands, farthest 46.8 um from its pins, none outside the 47.1 ps window at any stage or corner (sign-off: worst 21.8 ps at SS)
   * - 3, the tree as a structure
     - built as specified; its report gives the figures per group and port interface at the tree stage, global route and the routed base layout. The run went on to detailed routing with the global-route skew and slew misses above standing, since the flow does not stop on them
   * - 4, ECO stage
     - repair one corner a session: done. The last pass on the route's parasitics is in the flow (``MRB_ECO_PASSES=2``) but was not the default at 7e7c660; its single pass left -14.9 ps and 11 slew misses after the route of every net (section "ECO stage"). The route of the touched nets: section "Second ECO pass, trial"
   * - 5, shift-mode timing in the flow
     - done earlier; in this run the flow's shift hold (+7.3 ps at FF) equals sign-off's
   * - 6, smaller items
     - integration tables name files by build path and checksum (earlier commit); the mutant row unchanged (22 of 30); stage times and peak memory above; the run cut from six hours to 5 h 10 min by twelve router threads
   * - done when: one ``make signoff`` gives PASS or OPEN
     - not met: SIGNOFF FAIL on setup, data slew and one crossing, and ``make signoff`` returned 2 on the scan simulation's missing cell model. The cell model is mended after 7e7c660 (the scan simulation passes on this netlist) and the ECO stage gets its second pass (sign-off's slack and electrical pass on the trial); the crossing fix was tried and taken back (section "Scan chains that end on the core tree"). No release verdict, hand-off or integration tables were made
