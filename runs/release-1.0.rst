Release 1.0 run
===============

Release 1.0 is commit 78a91f5. Its release run was one
``make signoff MRB_SIGNOFF_RECORD=1`` from a clean clone of that commit with
an empty build folder, started on 2026-12-26 at 09:16 and run through without
a stop, with ``make handoff`` and
``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6`` started
beside it once the ECO stage had written its GDS. Nothing else heavy ran on
the machine. The flow of 78a91f5 is that of 17969a4, whose run (section
"Attempt at 17969a4") was cut off in sign-off, and 78a91f5 changes only
``signoff/pending``, the README and the specification. The release run
repeated that attempt's figures exactly: its clock-tree,
detailed-route and ECO databases and the ECO netlist are equal to the attempt's by checksum, its ECO GDS differs from the
attempt's only in the date stamps of the library header and the 165
structure headers, and every figure in its sign-off report equals the
attempt's but the RTL simulation's run time.

Sign-off gave SIGNOFF OPEN. 25 checks passed, and slack, clocks and mutants
are open on items that each stand in ``signoff/pending``; nothing failed outside a
pending row. The release verdict on the same layout is SIGNOFF FAIL, because
with ``--release`` nothing may stay open.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (threads)
     - result
   * - synthesis to placement
     - 24 min (4)
     - 57,969 cells synthesized; constraint checks of the placed database pass in all three modes
   * - clock tree
     - 28 min (8)
     - core group means 536.1 to 549.7 ps at SS (13.6 ps apart) after the group delays; clock-path slew repair: 54 nets over 60 ps to 26, 92 buffers; hold repair stopped at its cap of 4,091 buffers (RSZ-0060) with -29.0 ps left
   * - global route
     - 36 min (8)
     - 0 overflow, 922,344 um; after the repair +0.3 ps setup and -4.8 ps hold (flow constraints)
   * - detailed route
     - 1 h 26 min (8), 30.0 GB
     - 0 markers after 7 iterations, 786,993 um
   * - final report and timing
     - 10 min (8)
     - func setup -37.9 ps at SS (TNS -125.8 ps), hold -4.7 ps at FF
   * - ECO stage
     - 2 h 3 min (8): repair 16 min, route 1 h 21 min at 30.4 GB
     - before: setup -38.0 ps at SS, hold -4.7 ps at FF, 76 data pins over the slew limit at SS; after the route of every signal net: setup -2.0 ps at SS, hold -2.0 ps at FF, no slew miss, 0 markers after 8 iterations, 784,698 um
   * - sign-off
     - 31 min (8)
     - SIGNOFF OPEN, section "Sign-off"
   * - shift power and drop
     - 9 min (8)
     - 38.7 mW, VDD 0.59% and VSS 0.57% against 2.4%
   * - eco-bad, scan-sim and check-final with their bad-input targets, check-clock-slew
     - 9 min, to 15:15
     - section "Final-layout checks"
   * - ``make handoff`` (beside sign-off)
     - 28 min (4)
     - section "Hand-off views"
   * - release sign-off (beside sign-off)
     - 33 min (6)
     - SIGNOFF FAIL, section "Release verdict"


Sign-off
--------

``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8 --record`` of
``make signoff`` ran from 14:25 to 14:56 and ended with SIGNOFF
OPEN: 25 checks passed, and slack, clocks and mutants are open on
items that stand in ``signoff/pending``. The items that did not pass, from
``report.json``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - slack output_setup/func/SS
     - -2.0 ps, 1 of 1,306 endpoints, egress 1's data register to eg1_data[143]
   * - slack hold/func/FF and hold/shift/FF
     - -2.0 ps, 1 endpoint, bank 3 command_data[113] to the scan input of u_ingress.wr_data[58]
   * - clocks port_skew/func (SS, TT, FF)
     - 104.0 ps at SS against 47.1 ps, 199 of 2,104 port registers over (194 at TT, 180 at FF), egress 0 and 1 data registers
   * - clocks slew/func/TT and slew/shift/TT
     - 65.9 ps against 60 ps, 12 of 9,699 register clock pins, egress 1 data registers
   * - mutants all
     - 22 of 30 caught against 26

Register-to-register setup at SS is +1.1 ps (ing_valid to
u_ingress.wr_hdr[38]), hold at SS +11.3 ps and at TT +8.0 ps, shift setup at
SS +791.7 ps. No data pin is over the slew limit (worst 316.6 ps at SS
against 320 ps). The static drop on the broadcast workload is 1.31% on VDD
and 1.38% on VSS against 2.4%, at 93.0 mW. The shift variant's run
(``--only power,ir``) gave 38.7 mW with 0.59% on VDD and 0.57% on VSS.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

Excerpt of ``make signoff``'s log (the open checks and the verdicts):

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 495 s
   OPEN  mutants      1 of 2 items passed, 1464 s
   OPEN  clocks       20 of 25 items passed, 1877 s
   SIGNOFF OPEN trowel_mrb (not signed off): 25 passed; open: mutants, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed, 298 s
   PASS  ir           2 of 2 items passed, 541 s
   SIGNOFF PARTIAL trowel_mrb-shift (not signed off): 2 passed; not run: ...

Release verdict
---------------

``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6`` on the
same layout ran from 14:25 to 14:58 and gave SIGNOFF
FAIL. It passed 26 checks, the 25 of sign-off and record
(22 of 22 items), and failed slack, clocks and mutants on the same items as
in the table above, because with ``--release`` a pending row holds nothing
open. The last line of its log:

.. code-block:: text

   SIGNOFF FAIL trowel_mrb (not signed off): 26 passed; failed: mutants, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Final-layout checks
-------------------

The steps of ``make signoff`` after both sign-off runs, on the ECO layout:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make eco-bad``
     - both faults caught (two corners loaded at once refused with FLW-0850, a before-figure that the report does not give refused with FLW-0851)
   * - ``make scan-sim``, ``make scan-sim-bad``
     - SCANSIM PASS, 32 of 32 chains (302 to 303 flops); all three planted faults caught (swapped chains, first test_clk edge, double edge)
   * - ``make check-final``, ``make check-final-bad``
     - all targets met: 55.0% of the core less the keep-out, keep-out empty, 1,743 signal pins on their sides, routing layers M2 to M7, 32 chains of 302 to 303 (0.33%) with 2 lockup latches, SLVT 5.0% of 68,185 cells, 6,464 hold buffers at 5.47% of the cell area; both planted faults caught
   * - ``make check-clock-slew``, ``make check-clock-slew-bad``
     - fails: pins over 60 ps in func mode 51 at SS, 30 at TT and 32 at FF of
       12,813 (shift mode 50, 30 and 32 of 12,795), worst 170.8 ps at SS at the
       input of clock_slew_buffer_2615758, as in the clock-path-slew row. Make
       stops at the failed target, so ``make check-clock-slew-bad`` did not
       run inside ``make signoff``, which returned 2. It was run by hand in the
       release run's clone at 15:18, after ``make signoff`` had ended, and
       caught both bad inputs (a 20 ps limit with FLW-0972, a missing limit
       with FLW-0970)

Hand-off views
--------------

``make handoff`` ran from 14:25 to 14:54 beside sign-off and
wrote the ten views and the manifest to ``build/handoff`` from the ECO
layout. ``make handoff-check`` read each one back: the LEF abstract matches
the layout, the netlist with each corner's SPEF and each mode's SDC reads
clean in OpenSTA, the manifest lists every file, and both Liberty models read
in OpenROAD with their port arcs within 1.3 ps of the block's own timing at
the four compared outputs and within 5.2 ps at the four compared inputs
(ring_rx_valid the largest), inside the check's tolerances. ``make handoff`` returned 0, and every figure in its
log equals the attempt's.

.. list-table:: Port arcs, Liberty model against the block's own timing (ps, SS)
   :header-rows: 1

   * - port
     - arc, edge
     - model
     - block
   * - ing_valid
     - setup, rise
     - -67.75
     - -67.80
   * - ing_data[0]
     - hold, fall
     - 424.64
     - 426.09
   * - ring_rx_valid
     - setup, fall
     - 185.10
     - 179.93
   * - eg3_data[255]
     - clock-to-output, rise
     - 863.35
     - 863.87
   * - ring_tx_valid
     - clock-to-output, rise
     - 712.67
     - 713.88

The block's own timing in the hand-off sessions (flow constraints, one
corner a session) reads func setup -2.0 ps at SS and hold -2.0 ps at FF, and
shift hold +8.2 ps at FF. The shift figure misses the -2.0 ps hop: with the
stock flip-flop Liberty, whose clock-gate arc keeps its enable condition, no
shift clock passes a functional clock gate, so the registers behind those
gates are not timed in these sessions (section "Causes of the two -2.0 ps
misses").

Causes of the two -2.0 ps misses
--------------------------------

Both misses were reproduced on the ECO layout of the attempt at 17969a4
(section "Attempt at 17969a4") in OpenROAD sessions with one corner
each, at -1.973 ps and -2.02 ps, with the same five worst endpoints in the
same order as sign-off's.

Output setup at SS, eg1_data[143]. The output register hangs on a late leaf.
Behind egress 1's data clock gate, three clock-path slew buffers add 133.3
ps, among them a 99.9 um net on M4 to M6, and the register's clock arrives
93.3 ps after the core_clk mean. The register is 178 um from its pin, and the
data path takes 343.5 ps over 213 um of wire. The same chain of slew buffers
is in the base layout, where this path was at -9.0 ps. Read in one session
at SS with the base layout's parasitics, the ECO netlist gives +3.75 ps on
this path, and the route of every net took 5.7 ps of that. The repair
session reported +15.2 ps. It loads both corners, reads the flow's
constraints and estimates the nets around resized cells from global routes,
and which of these overstated the path by at least 11.4 ps was not
isolated.

Hold at FF, command_data[113] to wr_data[58]/SI. The hop is a bare scan
connection between two registers 2.1 um apart, on clock branches that split
about 150 ps into the tree. The 5% early and late derates on those branches
leave 23.2 ps of skew after pessimism removal, and with 8 ps uncertainty and
a 5.4 ps hold time the hop needs 36.6 ps of data delay. It has 34.6 ps. On
the base layout it passed by 44.2 ps. The ECO's slew repair split the QN
net, which took the register's load from 22.3 to 2.9 fF and its
clock-to-output from 58.7 to 34.3 ps, and the route of every net shortened
the launch branch's net after its driver was upsized (101.5 to 50.3 um),
which made the launch clock 12.7 ps earlier. An estimate from the session
reports puts the hop at +10.3 ps in the repair's view, just above its 10 ps
hold margin, so the repair had no reason to pad it.

Both point to the same fix for a later run. The ECO's repair must time with
one corner a session on extracted parasitics, and a last hold and setup pass
after the route of every net must read the routed parasitics, with the
touched nets routed again.

ECO route of the touched nets only, trial
-----------------------------------------

The ECO stage's route of every signal net took 1 h 24 min in the attempt,
which with the detailed route makes the release run long. A trial in a clone
of the attempt's base layout kept the ECO repair as it is and destroyed only
the wires of nets whose pins changed or moved, then ran detailed_route, and
on DRT-1231 destroyed the named net's wires as well and ran it again.

.. list-table::
   :header-rows: 1

   * - step
     - touched nets only
     - every net (the attempt)
   * - repair session
     - 20 min, 7.7 GB; setup +15.2 ps, hold +10.0 ps, 383 cells added, 38 resized (the same repair)
     - 16 min
   * - nets routed again
     - 827 (444 of the base layout and 383 new)
     - 68,637
   * - pin access
     - 3.4 min
     - 2.5 min
   * - iteration 0
     - 18.5 min, 5,098 markers
     - 22.3 min, 26,849 markers
   * - iteration 1
     - 17.7 min, 702 markers
     - 27.8 min, 3,649 markers
   * - iteration 2
     - stopped about 1 min in: DRT-1231, scan input of bank 2 read_data[121] has no access point, on an untouched net 1.35 um from a new hold buffer
     - 17.7 min, 2,582 markers

Iteration 0 still routes the whole die (its track assignment equals the full
route's), so the saving comes only from fewer markers. A second round, with
the failing net's wires destroyed as well, starts from iteration 0 again. It
repeated round 1's first iteration exactly and was stopped in iteration 1 at
the end of the time set for the trial, so no route completed and no timing
after it was read. One clean round would take about 50 min against 84
(a projection), and a retry after DRT-1231 costs more than it saves. The
next try would destroy, before the first round, the wires of nets with pins
within a few um of new or moved cells. The trial also found that the stage's
count of destroyed wires (FLW-0843) only counts wires its own loop
destroyed, while the incremental global route had already removed most of
them.

This was a trial only. The flow keeps the route of every net.

Closure items at the release
----------------------------

How each class of miss of the first full pass stood in the release run,
first pass against release, with the run records that hold the attempts.

.. list-table::
   :header-rows: 1

   * - item
     - first pass
     - release run
     - state
   * - 1, clock tree on routed wires
     - clock-pin slew 241.8 ps at TT (196 pins); group means 51.5 ps apart at SS; port registers 78.7 ps from the mean
     - 65.9 ps at TT (12 pins); 37.6 ps apart after routing (13.6 ps after the tree); 104.0 ps (199 of 2,104)
     - open under four rows (port_skew, clock slew, group-latency, clock-path-slew); clock nets on M4 to M7, bounded leaves, gates placed among their registers, a clock-path slew limit in the SDC and make check-clock-slew are in; the slew repair's buffer chains are the cause left, and the repair without chains was tried to global route only (records "Clock tree for the routed result", "Clock-path slew repair without chains")
   * - 2, setup and hold
     - func setup -14.8 ps, output setup -16.6 ps at SS; func hold -8.1 ps and shift hold -5.7 ps at FF
     - register setup +1.1 ps, output setup -2.0 ps (1 endpoint); hold -2.0 ps at FF in both modes (1 endpoint)
     - open under three rows; the global-route repair reads the constraints again on routed parasitics and the ECO stage repairs on extracted parasitics; hold buffers 4,886 to 6,464, because the tree stage's hold repair stops at its cap against the chained slew buffers' skew (section "Causes of the two -2.0 ps misses")
   * - 3, data slew and capacitance
     - 118 pins over 320 ps at SS
     - 0 pins over, worst 316.6 ps
     - closed by the ECO stage's repair on extracted parasitics (record "Release 1.0 run")
   * - 4, routing marker between the descriptor macros
     - 1 M4 spacing marker
     - 0 markers; sign-off routing and drc pass
     - closed by a 1.08 um gap in the floorplan script (record "Clock tree for the routed result")
   * - 5, static drop
     - VSS 3.146%, VDD 2.29%
     - VSS 1.38%, VDD 1.31%
     - closed by the mesh sized from the drop estimate (record "Clock tree for the routed result")
   * - 6, ECO stage
     - none
     - part of make signoff, signs the ECO layout
     - closed (its repair margins are overstated by its two-corner session, section "Causes of the two -2.0 ps misses")
   * - 7, mutants
     - 20 of 30
     - 22 of 30, control 16 of 20
     - open under its row, with the bench's occupancy and highest-line assertion for the unreachable lines (record "Bench tests for the surviving mutants")
   * - 8, planned-size row
     - row present
     - removed; the README compares 57,969 synthesized cells with the planned 50,000
     - closed
   * - 9, dry run of make signoff
     - ran recipes
     - runs nothing
     - closed

Stopped try on the previous day
-------------------------------

A try of the same release run on the previous day started at 03:21 and was
stopped at 07:08 in the base layout's final report, because the ECO stage
and sign-off, about 3 h 30 min more at its pace, would not have finished
in the time left that day. Each of its stages repeated the attempt at
17969a4 exactly, and ran slower on the same work.

.. list-table::
   :header-rows: 1

   * - stage
     - time (threads)
     - result, against the attempt at 17969a4
   * - synthesis to placement
     - 30 min (4), with a run of .ci/run from a clean clone beside it from 03:53
     - placed database's constraint checks pass in all three modes
   * - clock tree
     - 36 min (8), with that run beside it to 04:32
     - database checksum equal to the attempt's
   * - global route
     - 47 min (8)
     - 922,344 um, +0.3 ps setup and -4.8 ps hold after its repair, as in the attempt; the repair alone took 1,531 s against 1,369 s
   * - detailed route
     - 1 h 49 min (8), 29.7 GB, nothing beside it
     - database checksum equal to the attempt's; 786,993 um; 44,684 s of user CPU time against 32,499 s for the same work in the attempt

The one-corner timing sessions of section "Causes of the two -2.0 ps
misses" and ``make handoff-check-bad`` ran on the attempt's layout during
that try's placement and global routing. The detailed route ran alone and still took 37% more CPU
time than the same route in the attempt, so the machine was slower that day.
The attempt reached the end of its sign-off run 5 h 49 min after its start
(section "Attempt at 17969a4"), and the whole release run with the hand-off
views and the later checks needed about 6 h at that pace and more than 7 h at
this try's.

Attempt at 17969a4
------------------

The attempt before the release was one ``make signoff MRB_SIGNOFF_RECORD=1``
from a clean clone of commit 17969a4 with an empty build folder, started at
20:56 on the previous day, with ``make handoff`` and
``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6`` started
beside it once the ECO stage had written its GDS. The flow of 17969a4 is that
of 0322eee, which a first attempt ran (section "First attempt, at
0322eee"). Up to the end of detailed routing it repeated the first attempt's
figures exactly. From 21:25 to 00:03 the trials of run record "Clock-path
slew repair without chains" ran beside it at four threads, which made its
stages slower than the first attempt's.

The attempt did not complete. Its sign-off run ended with SIGNOFF FAIL, and
the work session ended while the shift power run and the release sign-off
were still running, which stopped them. Its ``make handoff`` had ended at
02:42 with every view read back (found in its log afterwards). Sign-off
failed on four pending rows that no longer failed and on the misses of the
release, which therefore took these figures into ``signoff/pending``.

Stages of the attempt
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - time (threads)
     - result
   * - synthesis to placement
     - 29 min (4)
     - 19,700 um2 synthesized; constraint checks of the placed database pass in all three modes
   * - clock tree
     - 33 min (8)
     - core group means 536.1 to 549.7 ps at SS (13.6 ps apart) and 315.2 to 329.2 ps at FF after the group delays; clock-path slew repair: 54 nets over 60 ps to 26, 92 buffers; hold repair stopped at its cap of 4,091 buffers (RSZ-0060) with -29.0 ps left
   * - global route
     - 39 min (8)
     - 0 overflow, 922,344 um; constraints read again on routed parasitics: setup -61.3 ps and hold -67.6 ps before the repair, +0.3 ps and -4.8 ps after it (flow constraints), with 415 slew buffers and 340 hold buffers
   * - detailed route
     - 1 h 19 min (8), 30.8 GB
     - 0 markers (the cap of 20 iterations was not reached), 786,993 um
   * - final report and timing
     - 7 min (8)
     - func setup -37.9 ps at SS (TNS -125.8 ps), hold -4.7 ps at FF
   * - ECO stage
     - repair 16 min (8); route from 00:32, 1 h 24 min (8), 29.2 GB
     - before the repair, on the base layout's extracted parasitics: func setup -38.0 ps at SS (output paths, TNS -124.6 ps), hold -4.7 ps at FF, 76 data pins over the slew limit at SS and 10 at FF; after it, in the repair session: setup +15.2 ps, hold +10.0 ps, no slew miss; route of every signal net: 0 markers after 8 iterations, 784,698 um
   * - sign-off
     - 34 min (8)
     - SIGNOFF FAIL, section "Sign-off"

Pictures of the ECO layout, from ``make images`` on its ``6_final.odb`` and
the ir check's node voltages: ``img/release-1.0-units.png`` (cells by unit,
keep-out outlined), ``img/release-1.0-clock.png`` (clock tree) and
``img/release-1.0-drop.png`` (static drop on the broadcast workload).

Clock tree after routing
~~~~~~~~~~~~~~~~~~~~~~~~

From ``clock_groups_final_func.rpt`` of the base layout. Core group means lie
37.6 ps apart at SS (523.5 to 561.1 ps), against 13.6 ps after the tree, and
the core_clk port registers spread from -33.7 to +97.3 ps about the mean at
SS, 214 of 2,104 outside the 47.1 ps window (174 at FF). The worst register
clock-pin slew at SS is 114.7 ps (fp2 225.3 ps), at an egress 2 data
register. The longest leaf net is a leaf of egress 0's gated data clock with
9 registers over 80.1 um of half perimeter.

The cause is the slew repair after the tree. Where a net's pins were still
over the limit after a buffer halfway along it, the next pass sized that
buffer and then inserted another, so three passes built chains. Bank 3's
read-clock upper net drives 10 leaf buffers spread over 100 by 45 um, and
after three inserted buffers (BUFx24, BUFx24, BUFx12) its 256 read registers
are the latest in the block at 712 to 714 ps at SS, about 150 ps after the
core_clk mean (read in the first attempt's routed database). Descriptor macro
1's outlying command register got the same chain (755.5 ps). The group
delays were matched to group means that these chains had already raised, so
group 2's tree carries the skew. The run record "Clock-path slew repair
without chains" gives the change and its trials to global route.

ECO stage of the attempt
~~~~~~~~~~~~~~~~~~~~~~~~

From ``mrb_eco_before_*.figures`` and ``mrb_eco_after_*.figures`` (one mode
and one corner a session, on the SPEF of each layout) and ``5_4_eco.log`` of
the ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair
     - after the repair (repair session)
     - after the route (extracted)
   * - func setup at SS (ps)
     - -38.0 (TNS -124.6), all at the outputs
     - +15.2 (flow constraints, both corners)
     - -2.0 (TNS -2.0), u_ring_node.csr_addr[1] to u_csr.csr_rdata[23]
   * - func hold at FF (ps)
     - -4.7 (TNS -6.8)
     - +10.0
     - -2.0 (TNS -2.0), into u_ingress.wr_data[58] from bank 3's command register
   * - func hold at SS, setup at FF (ps)
     - +7.9, +157.4
     - not read
     - +11.3, +163.0
   * - shift setup and hold at SS (ps)
     - +791.1, +21.2
     - not read
     - +791.7, +25.1
   * - shift setup and hold at FF (ps)
     - +861.2, +8.6
     - not read
     - +861.5, +8.2
   * - data pins over the slew limit, SS and FF
     - 76 and 10
     - 0
     - 0 and 0
   * - clock nets with pins over 60 ps at SS
     - 30
     - 21 after driver sizing (23 drivers sized in three passes)
     - not read

The stage's count (FLW-0843) gives 383 cells added and 38 resized. The
resizer's lines account for 105 slew buffers on 79 nets, 8 setup buffers and
95 hold buffers, and the log does not itemize the other 175 added cells.
The stage then destroyed the
wires of all 68,637 signal nets for the route. The repair took 16 min at a
peak of 7.4 GB. The route of every signal net took 1 h 24 min at a
peak of 29.2 GB and ended with no router marker after 8 iterations.

On the routed ECO layout, the ECO stage's own timing leaves one setup
endpoint at -2.0 ps at SS and one hold endpoint at -2.0 ps at FF, from -38.0
and -4.7 ps, and no data pin over the slew limit, from 76. The margins
of the repair session (15 ps setup, 10 ps hold, read on the flow
constraints with both corners loaded) did not survive the route. These are
the flow's figures, not sign-off's.

Checks of the final layout by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the staggered shift simulation and the final-layout
checks after both sign-off runs. To have their figures within the session,
``make scan-sim`` and ``make check-final`` were also run by hand in the
release run's clone at 02:11, on the same ECO layout, with output folders of
their own (``build/scan-sim-early``, ``build/check-early``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim``
     - SCANSIM PASS: 32 of 32 chains of 302 to 303 elements shift through with the measured length and parity; the first test_clk edge clocks group 0 only
   * - ``make check-final``
     - all targets met: utilization 55.0% of the core less the keep-out (window 50% to 60%), 32 chains with lengths within 0.33% and 2 lockup latches, 68,185 cells with 5.0% SLVT, 6,464 hold buffers at 5.47% of the standard-cell area

Sign-off of the attempt
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8 --record`` of
``make signoff`` started at 02:11 and ended at 02:45 with SIGNOFF FAIL: 24
checks passed (among them lvs, drc, routing, gatesim, equiv, bench, coverage,
power and ir), slack, electrical and record failed, and mutants and clocks
are open under their pending rows. Its items that did not pass, from
``report.json``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - slack output_setup/func/SS
     - -2.0 ps, 1 of 1,306 endpoints, egress 1's data register to eg1_data[143]
   * - slack hold/func/FF and hold/shift/FF
     - -2.0 ps, 1 endpoint, bank 3 command_data[113] to the scan input of u_ingress.wr_data[58]
   * - clocks port_skew/func (SS, TT, FF)
     - 104.0 ps at SS against 47.1 ps, 199 of 2,104 port registers over (194 at TT, 180 at FF), egress 0 and 1 data registers (open)
   * - clocks slew/func/TT and slew/shift/TT
     - 65.9 ps against 60 ps, 12 of 9,699 register clock pins, egress 1 data registers (open; fp2 221.9 ps, 234 pins)
   * - mutants all
     - 22 of 30 caught against 26 (open)
   * - pending rows setup/func/SS, hold/func/TT, electrical slew/*, record/*
     - nothing fails under them any more: the data slew is met in every corner and mode, and the rows must go
   * - record
     - the recorded figures of runs/signoff.csv are those of the first pass

The static drop on the broadcast workload is 1.31% on VDD and 1.38% on VSS
against 2.4% (``ir/VDD.log``, ``ir/VSS.log``). The shift power run and the
release sign-off were still running when the session ended, and
``make signoff``'s later steps (eco-bad, scan-sim, check-final,
check-clock-slew) were not reached. In the next session, before the release
run, the shift power run (38.7 mW, VDD 0.59%, VSS 0.57%), ``make
check-clock-slew`` (51 pins over 60 ps at SS, worst 170.8 ps at a slew
buffer's input) and ``make handoff-check-bad`` (all five damaged views rejected) were run on this
attempt's layout in its clone, and ``make integration-figures`` read it to
draft the integration manual's tables.

First attempt, at 0322eee
~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt ran ``make signoff MRB_SIGNOFF_RECORD=1`` from a clean
clone of commit 0322eee from 17:49. Its stages gave the same figures as the
release run's up to the base layout's final timing, in 21 min (synthesis to
placement), 24 min (tree), 33 min (global route), 1 h 11 min (detailed route
at 0 markers after 7 iterations) and 6 min (final report). In the ECO stage,
before the repair, func setup was -38.0 ps at SS (output paths), hold -4.7
ps at FF, and 76 data pins were over the slew limit at SS and 10 at FF. The
clock-path driver sizing took the nets with pins over 60 ps from 30 to 21.
The machine was shut down during the ECO stage's repair, which ended the run,
and its build folder was lost.
