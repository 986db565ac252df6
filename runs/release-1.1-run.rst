Release 1.1 run
===============

Release 1.1 is commit 8beca17. Its release run was one
``make signoff MRB_SIGNOFF_RECORD=1`` from a clean clone of that commit with
an empty build folder, started on 2026-12-27 at 20:10 and run through
without a stop to 2026-12-28 at 01:07 (4 h 57 min of wall time,
``make`` returned 0). Beside its sign-off, in the
same clone and on the same layout, ran
``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6 --out
build/signoff-release`` and ``make handoff``; ``make integration-figures``
ran after it. Against the attempt at c0fbea9 (run record "Release 1.1
attempt at c0fbea9"), 8beca17 adds the ECO stage's conditional second pass
(``MRB_ECO_PASSES=auto``), two mends to the integration tables and, in
``runs/signoff.csv``, the recorded figures of the second-pass trial's
layout; no stage before the ECO stage changed.

Sign-off gave SIGNOFF OPEN: 26 checks pass, and mutants is open on the
one row of ``signoff/pending`` (22 of 30 caught against 26, unchanged; run
record "Bench tests for the surviving mutants"). The release verdict
(``--release``, under which no item may stay open) is SIGNOFF FAIL on
mutants alone (27 checks pass there, record among them). The block is therefore not signed off. Every other check
passes: setup and hold in both modes at SS, TT and FF, the clocks check
(port registers within the 47.1 ps window, register clock-pin slew under
60 ps), the data slew, static drop, routing, DRC, LVS, equivalence,
gate-level simulation and the crossings; so do the project's checks of the
final layout, the staggered shift simulation among them.

Stages
------

Times and peak memory from each stage log's ``Elapsed time ... Peak
memory`` line, and in the ECO stage from ``/usr/bin/time``; threads as
pinned in ``mk/flow.mk`` (twelve from the clock tree on, eight jobs for
sign-off). Nothing else heavy ran on the machine until the ECO layout's GDS
was written.

.. list-table::
   :header-rows: 1

   * - stage
     - time (threads), peak memory
     - attempt at 7e7c660
   * - synthesis
     - 3.5 min (1), 0.6 GB
     - 4 min
   * - floorplan
     - 3 min (1), 1.7 GB
     - 5 min
   * - placement, port bands, scan stitch, repair and constraint checks
     - 16 min (up to 2), 1.7 GB
     - 24 min
   * - clock tree
     - 26 min (12), 5.0 GB
     - 36 min
   * - global route
     - 26 min (12), 5.9 GB
     - 36 min
   * - detailed route
     - 41.5 min (12), 30.4 GB; 0 markers
     - 51 min
   * - final report and timing
     - 13 min (12), 5.3 GB
     - 15 min
   * - ECO stage, first pass
     - 1 h 25 min (12): timing 5 min, setup session 5.4 min at 4.0 GB, hold session 3.7 min at 3.5 GB, route 31.0 + 30.6 min at 30.3 and 30.7 GB (two tries), extraction 4.7 min, timing 4.6 min
     - 1 h 16 min for one pass with the route of every net (47 min)
   * - ECO stage, second pass
     - 41 min (12): setup session 4.0 min at 4.0 GB, hold session 2.9 min at 3.5 GB, route 22.3 min at 30.4 GB, extraction 5.5 min, timing 5 min, GDS 0.6 min
     - none
   * - sign-off, with the shift power case and ``make signoff-checks`` beside it
     - 42 min, 00:25 to 01:07 (8 jobs; 4 for the shift case), with the release verdict (6 jobs) and ``make handoff`` beside it from 00:25
     - 43 min (8 jobs)

The whole run took 4 h 57 min against about six hours for Release 1.0 and
5 h 10 min for the attempt at 7e7c660, whose stages had trial runs beside
them. The first pass's route took two tries (the first stopped on
DRT-1231, section "ECO stage") and the second pass 41 min, so the ECO stage
took 2 h 6 min; the route of every net in one pass, as at 7e7c660, took
47 min but undid the repair.

The floorplan, placement, scan chain and clock tree databases are equal by
SHA-1 to those of the attempts at 7e7c660 and c0fbea9, and the routed base
layout (``5_route.odb``) to the 7e7c660 attempt's. The global route's
database differs from that attempt's by SHA-1, but the DEF written from each
and the route guides are equal byte for byte, so the difference lies outside
the layout (the same holds for the c0fbea9 run's global route, whose
database has a third checksum). The routed base layout's SPEF differs
only in its date line.
The ECO stage's databases are equal by SHA-1 to those of the trials on the
7e7c660 attempt's routed base layout (run record "Release 1.1 attempt at
c0fbea9", trials e1 and e3): the first pass's route (``5_6_eco_route.odb``),
the second pass's route (``5_9_eco_route.odb``) and the ECO layout
(``6_final.odb``, sha256 d7eaa59a...). Only the GDS differs by checksum.
The ECO layout's figures below are this run's own.

Clock tree
----------

The reports of the tree stage, of global route and of the routed base layout
(``clock_groups.rpt``, ``clock_groups_grt.rpt``,
``clock_groups_final_func.rpt``) are equal byte for byte to those of the
attempt at 7e7c660, whose run record gives them in full (section "Clock
tree at the tree stage and at global route") with the global-route clock
picture. On the ECO layout, from the integration manual's tables of this
run (one corner a session on the final SPEF) and sign-off's clocks check,
against the specification's section Clock tree, Budget:

.. list-table::
   :header-rows: 1

   * - figure (core_clk registers)
     - budget SS / FF
     - ECO layout SS / FF
   * - mean insertion delay (ps)
     - at most 490 / 290
     - 457.1 / 277.8
   * - global skew, latest less earliest register (ps)
     - at most 60 / 40
     - 83.0, 429.7 to 512.7 (missed) / 33.1, 265.7 to 298.8
   * - port registers from the mean (ps), 2,103 registers
     - within 30 / 20
     - -22.1 to +20.8 / -12.2 to +11.4
   * - port registers outside the 47.1 ps window (sign-off, 2,104)
     - none
     - none; worst 22.1 ps at SS, 15.5 at TT, 12.2 at FF
   * - group means apart (ps)
     - at most 15 after routing
     - 9.7 / 8.6
   * - worst tree-pin slew at SS (ps), own check
     - at most 45
     - 54.5 at bank 1's read-gate clone (missed; under the SDC's 60)
   * - worst register clock-pin slew (ps)
     - at most 45 at SS; sign-off 60 at TT
     - 46.1 at SS (u_shift_clock.count[1], missed by 1.1 ps); 45.6 at TT in shift mode, 36.7 in func mode (sign-off)
   * - hold buffers
     - at most 4,000 from the tree stage and global route
     - 3,029 there, 4,259 in all (3.82% of the cell area)
   * - longest leaf net (half perimeter)
     -
     - 84.6 um, one register

Three budget figures stay missed, as in the attempt at 7e7c660: global
skew at SS, which the four scan lockup latches set (the latest two at about
512 ps on tap clock_tap_0_1; over flip-flops alone the spread was 49.6 ps on
the routed base layout); tree-pin slew (54.5 ps against the budget's 45, at
the clock input of bank 1's read-gate clone); and register clock-pin slew at
SS (46.1 ps at the shift clock generator's counter against 45). Each lies
under the SDC's 60 ps, which sign-off and the project's clock-path slew
check hold. No limit of the statement of work rests on them, and the flow
does not stop on a budget miss. The ring
subtree's delay chain still ends about 30 ps after core group 0's mean at SS
(same section of that record).

ECO stage
---------

From ``mrb_eco.summary``, the ``mrb_eco_*.figures`` files (one mode and one
corner a session) and the stage's logs.

The first pass repaired setup and slew at SS and then hold at FF, each in a
session of its own on the routed base layout's extracted parasitics, and
routed the touched nets and every net with a pin within 1.5 um of a changed
cell. Its route's timing sessions found a miss (two data pins over the
slew limit at SS), so ``make eco-second-pass`` ran: the same two sessions
on the parasitics of the first pass's route, and a route of the nets they
touched and their neighbours.

.. list-table::
   :header-rows: 1

   * - step
     - time, peak memory
     - result
   * - timing of the routed base layout, four sessions
     - 5 min
     - func setup +1.3 ps at SS (+0.5 ps in the setup session's own reading), hold +2.4 ps at FF; 36 data pins over 320 ps at SS, 46 at FF
   * - first pass, setup session at SS
     - 5.4 min, 4.0 GB
     - 45 cells added, 3 resized, 91 nets touched; setup +21.0 ps, no pin over 320 ps
   * - first pass, hold session at FF
     - 3.7 min, 3.5 GB
     - 92 hold buffers, 186 nets touched; hold +10.0 ps
   * - first pass, route, try 1
     - 31.0 min, 30.3 GB
     - 6,902 nets (277 touched, 6,625 with a pin within 1.5 um of a changed cell); stopped with DRT-1231 (no access point) on the scan input of u_payload_buffer.g_bank[2].command_data[186], net _008698_, which the route had not touched
   * - first pass, route, try 2
     - 30.6 min, 30.7 GB
     - the same nets and _008698_; 0 markers
   * - first pass, extraction and four timing sessions
     - 4.7 + 4.6 min, 5.3 GB
     - func setup +15.3 ps at SS, hold +7.2 ps at FF; 2 data pins over 320 ps at SS (both ends of net g_egress[0].u_egress.xbar_data[15], rerouted as a neighbour), 0 at FF
   * - second pass, setup session at SS
     - 4.0 min, 4.0 GB
     - 1 buffer added, 2 nets touched; no pin over 320 ps
   * - second pass, hold session at FF
     - 2.9 min, 3.5 GB
     - nothing to repair (hold +7.2 ps)
   * - second pass, route
     - 22.3 min, 30.4 GB
     - 41 nets (2 touched, 39 neighbours), one try, 0 markers
   * - second pass, extraction, four timing sessions and GDS
     - 5.5 + 5 + 0.6 min, 5.3 GB
     - below

The route's 1.5 um halo leaves the net that DRT-1231 named outside it: the
flop whose scan input had no access point lies 4.6 um from the nearest
changed cell. The route of the touched nets and their neighbours keeps the
repair (setup +15.3 ps after the first pass's route, against -14.9 ps after
the route of every net at 7e7c660), but a rerouted neighbour net rose from
271.6 ps to 328.6 ps of slew, under the first pass's 10% slew margin before
the route and over the limit after it, and the second pass mended it with
one buffer. The first pass's own timing sessions (``mrb_eco_first_*``) read
setup +15.3 ps and hold +11.8 ps at SS, +7.2 ps hold at FF, and 2 pins over
the slew limit at SS, which called the second pass.

From ``mrb_eco.summary`` (before: routed base layout; after: ECO layout):

.. code-block:: text

   figure                                   before      after
   func slow setup wns                         1.3       15.0
   func slow setup tns                         0.0        0.0
   func slow hold wns                          9.2       11.7
   func slow hold tns                          0.0        0.0
   func slow output setup wns                 31.3       30.7
   func slow slew misses                        36          0
   func fast setup wns                       177.6      178.8
   func fast setup tns                         0.0        0.0
   func fast hold wns                          2.4        7.2
   func fast hold tns                          0.0        0.0
   func fast output setup wns                177.6      178.8
   func fast slew misses                        46          0
   shift slow setup wns                      798.2      797.0
   shift slow setup tns                        0.0        0.0
   shift slow hold wns                         9.2       11.7
   shift slow hold tns                         0.0        0.0
   shift slow output setup wns              7747.3     7748.0
   shift slow slew misses                       36          0
   shift fast setup wns                      858.3      857.9
   shift fast setup tns                        0.0        0.0
   shift fast hold wns                         2.4        7.2
   shift fast hold tns                         0.0        0.0
   shift fast output setup wns              7848.1     7847.4
   shift fast slew misses                       46          0

Sign-off
--------

``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8 --record`` of
``make signoff`` ran from 00:25 to 01:07 (42 min), with the shift power case
(``--only power,ir``, four jobs, 9 min), ``make signoff-checks`` (12 min),
the release verdict and ``make handoff`` beside it. It ended with
SIGNOFF OPEN: 26 checks pass, mutants is open on its pending row, and
record is not applicable because the run wrote its 20 figures to
``runs/signoff.csv``; they equal the figures already committed there (those
of the second-pass trial's layout, which is this layout), so the file is
unchanged. From ``report.json``:

.. list-table::
   :header-rows: 1

   * - check, item
     - figure
   * - slack, setup at SS, func
     - +15.0 ps, u_ingress.wr_hdr[6] to the enable of bank 0's write-gate clone u_cell_leaf7; output setup +30.7 ps (eg0_hdr[4])
   * - slack, setup at TT / FF, func
     - +124.0 ps (output eg0_hdr[8]) / +178.8 ps (output eg0_hdr[8]); input to register +235.1 ps at FF
   * - slack, hold at FF / TT / SS, func and shift
     - +7.2 ps (g_egress[1].u_egress.stage_valid[2] into the scan input of g_egress[0].u_egress.eg_hdr[20]) / +9.8 ps / +11.7 ps
   * - slack, shift setup at SS / FF
     - +797.0 ps / +857.9 ps (core_rst_n into the reset synchronizer)
   * - electrical, data slew and capacitance
     - 0 pins over at any corner in either mode; worst slew 305.4 ps at SS (scan_out_buffer_19), 276.8 ps at FF
   * - clocks, core_clk port registers from the mean, 2,104 registers
     - 22.1 ps at SS, 15.5 ps at TT, 12.2 ps at FF against 47.1 ps; none over
   * - clocks, ring_clk port registers, 91 registers
     - 27.9 ps at SS against 250 ps
   * - clocks, register clock-pin slew at TT
     - 36.7 ps in func mode, 45.6 ps in shift mode (u_shift_clock.count[1]) against 60 ps
   * - clocks, figures
     - mean core_clk arrival 457.1 ps at SS, 343.4 ps at TT, 277.8 ps at FF; clock skew 83.4 ps; shift-clock means 617.2 to 627.5 ps at SS
   * - power, ir
     - 92.1 mW on the broadcast workload at TT; drop VDD 1.31% (9.2 mV), VSS 1.68% (11.7 mV) against 2.4%
   * - shift power case
     - 38.3 mW; drop VDD 0.59% (4.1 mV), VSS 0.58% (4.1 mV)
   * - routing, drc, lvs
     - 0 of 67,384 signal nets open, 0 shorts, 0 violations; DRC deck 258 rules, no marker; LVS 0 opens of 67,386 nets, 0 shorts
   * - equiv, gatesim, crossings
     - 9,699 registers and 1,308 outputs proved equal to the synthesized netlist; 12 tests on the synthesized and final netlists pass; 8 of 8 crossing items
   * - mutants (open)
     - 22 of 30 caught against 26; control 16 of 20 (1 proved equivalent, 1 set aside) against 14
   * - figures
     - 65,929 placed cells, 8,999.0 um2 of cell area, 735,095 um of wire, 754,141 vias, 43,586 timed and 2,603 excepted endpoints

Excerpt of ``make signoff``'s log (verdict lines):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1555 s
   PASS  clocks       25 of 25 items passed, 2507 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trowel_mrb (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The control set gave 16 of 20 here (one mutant set aside by rule) where the
recording run on the second-pass trial's layout gave 17 of 20 (two set
aside); both lie over the target of 14 of 20, and the score of all 30 (22)
is the same.

Release verdict
---------------

``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6 --out
build/signoff-release`` in the release clone, from 00:25 to 01:11 beside
the recording run, on the same layout: SIGNOFF FAIL, 27 checks pass and
mutants fails, since the release bars let no item stay open. Record passes
there, 22 of 22 items: the release verdict compared the layout's figures
with those committed in ``runs/signoff.csv``, which are equal.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2241 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL trowel_mrb (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Final-layout checks
-------------------

``make signoff-checks``, beside the sign-off runs from 00:25 to 00:37,
ended with ``failed: none``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make eco-bad``
     - every fault caught (FLW-0850, FLW-0851, FLW-0855, FLW-0853)
   * - ``make scan-sim``, ``make scan-sim-bad``
     - SCANSIM PASS, 32 of 32 chains on the final netlist; the three planted faults (swapped chains, first edge, double edge) caught
   * - ``make check-final``, ``make check-final-bad``
     - all targets met: 54.7% of the core less the keep-out, keep-out empty, 1,743 signal pins on their sides, 2,136 port registers in their bands (farthest 46.8 um from its pins against 50 um), routing layers M2 to M7, 32 chains of 302 to 303 (0.33%) with 4 lockup latches, SLVT 5.0% of 65,929 cells, 4,259 hold buffers at 3.82% of the cell area; both planted faults caught
   * - ``make check-clock-slew``, ``make check-clock-slew-bad``
     - no pin over 60 ps in either mode at SS, TT or FF (13,223 pins in func mode, 13,253 in shift mode), worst 54.5 ps at SS at the clock input of bank 1's read-gate clone u_cell_leaf1; both bad inputs caught

Hand-off views and integration tables
-------------------------------------

``make handoff`` in the release clone, from 00:25 to 00:55 beside sign-off,
wrote the ten views and the manifest from the ECO layout (GDS, netlist,
chain description, LEF abstract, SPEF at SS and FF, SDC of both modes, and
the func-mode Liberty at SS and at FF, each corner in a session of its own),
and ``make handoff-check`` read every view back (``handoff-check: all views
read back``). The block's own timing on the hand-off netlist, SPEF and SDC:
func setup +15.0 ps and hold +11.7 ps at SS, +177.9 ps and +7.2 ps at FF;
shift setup +797.0 ps at SS and hold +8.2 ps at FF.

``make integration-figures`` ran the layout, floorplan and cell reads and
the four timing sessions (one mode and one corner each) from 01:07, beside
the end of the release verdict, with sign-off's reports left out
(``INTEGRATION_SIGNOFF=``) because its ``report.json`` did not yet exist;
``make integration-tables`` then wrote the 28 tables with them. One
table, the LEF read-back, copied a log line that names the LEF by its
machine path; the table writer of the commit after 8beca17 names it from the
build folder as every other source is named, and the tables were written
again with it from the same session output and copied to
``doc/integration/`` by ``make integration-doc``.
Each names the ECO layout by its build path and sha256 (d7eaa59a...). Against the
tables that the same steps wrote on the second-pass trial's layout (run record
"Release 1.1 attempt at c0fbea9"), only the sign-off tables differ (that
run's verdict and line numbers) and the path above.

Against Release 1.0
-------------------

Figures of Release 1.0's release run (run record "Release 1.0 run" and the
integration manual's tables of it) against Release 1.1's, both on the ECO
layout and from sign-off unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0 (78a91f5)
     - Release 1.1 (8beca17)
   * - mean core_clk insertion at SS / FF (ps), integration table
     - 535.4 / 318.8
     - 457.1 / 277.8
   * - core_clk registers, latest less earliest at SS / FF (ps), integration table
     - 201.2, 480.5 to 681.7 / 138.5, 289.7 to 428.2
     - 83.0, 429.7 to 512.7 / 33.1, 265.7 to 298.8
   * - core group means apart at SS / FF (ps), integration table
     - 28.0 / 21.7
     - 9.7 / 8.6
   * - port registers outside the 47.1 ps window at SS, worst offset
     - 199 of 2,104, +104.0 ps
     - 0 of 2,104, 22.1 ps
   * - register clock-pin slew at TT, sign-off (limit 60 ps)
     - 65.9 ps, 12 pins over
     - 45.6 ps, none over
   * - clock pins over the SDC's 60 ps at SS, own check
     - 51, worst 170.8 ps
     - 0, worst 54.5 ps
   * - hold buffers, share of the cell area
     - 6,464, 5.47%
     - 4,259, 3.82%
   * - setup WNS / TNS at SS, func (ps)
     - -2.0 / -2.0 (output eg1_data[143]; register to register +1.1)
     - +15.0 / 0 (output +30.7)
   * - hold WNS / TNS at FF (ps)
     - -2.0 / -2.0 in both modes
     - +7.2 / 0 in both modes
   * - data pins over 320 ps at SS / FF
     - 0 / 0
     - 0 / 0, worst 305.4 ps at SS
   * - cells, utilization, wire
     - 68,185, 55.0%, 784,698 um
     - 65,929, 54.7%, 735,095 um
   * - power and static drop, broadcast workload
     - 93.0 mW, VDD 1.31%, VSS 1.38%
     - 92.1 mW, VDD 1.31%, VSS 1.68%
   * - sign-off verdict; release verdict
     - OPEN (25 pass; slack, clocks, mutants open on pending rows); FAIL
     - OPEN (26 pass; mutants open on its pending row); FAIL on mutants
   * - ``make signoff``, wall time
     - about 6 h (with ``make handoff`` after it)
     - 4 h 57 min (with ``make handoff`` and the release verdict beside its sign-off)

.. image:: img/release-1.1-units.png
   :alt: standard cells by unit on the ECO layout of the Release 1.1 run

.. image:: img/release-1.1-clock.png
   :alt: clock trees by group on the ECO layout of the Release 1.1 run

.. image:: img/release-1.1-drop.png
   :alt: static drop map of the broadcast workload on the ECO layout of the Release 1.1 run

The pictures were drawn by ``make images`` in the release clone (00:50)
from its ECO layout and sign-off's drop report. The clock tree picture of
global route is that of run record "Release 1.1 attempt at 7e7c660", whose
global-route layout is equal to this run's.

Items of the release
--------------------

How each item of the release job stands after this run:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - 1, the clock budget written first and reviewed
     - done before the first attempt (specification, section Clock tree, Budget; design review rows C1 to C9). On the ECO layout the insertion, the port window, the group means and the hold buffers meet it; global skew at SS (83.0 ps against 60, set by the four lockup latches), tree-pin slew (54.5 ps against 45) and register clock-pin slew at SS (46.1 ps against 45) do not, all under the SDC's 60 ps (section "Clock tree")
   * - 2, port registers at their pins
     - met: all 2,136 in their bands, farthest 46.8 um from its pins against the specification's 50 um, held by ``make check-floorplan`` in CI and by ``make check-final``; none outside the 47.1 ps window at any corner (sign-off: worst 22.1 ps at SS)
   * - 3, the tree as a structure
     - built as specified (run record "Release 1.1 attempt at 7e7c660" gives the tree stage's and global route's figures and picture, equal in this run); the tree report gives the figures per group and port interface at the tree stage, global route and the routed base layout. The flow went on to detailed routing with the global-route skew and tree-pin slew misses standing, since it does not stop on them
   * - 4, ECO stage
     - one corner a session on extracted parasitics; the first pass routes the touched nets and every net with a pin within 1.5 um of a changed cell (DRT-1231 on an untouched net handled by destroying its wires and routing again), and a second pass on that route's parasitics runs when the first leaves a miss (section "ECO stage"). Against the route of every net in the attempt at 7e7c660 it keeps the repair (+15.0 ps against -14.9 ps); it saves no route time, since the DRT-1231 retry and the second pass's route cost more than the 47 min of one route of every net
   * - 5, shift-mode timing in the flow
     - done earlier; in this run the flow's shift hold (+7.2 ps at FF) equals sign-off's
   * - 6, smaller items
     - integration tables name files by build path and checksum; the mutant row unchanged (22 of 30, this run's figure); stage times and peak memory above; the run's wall time is 4 h 57 min against about six hours for Release 1.0
   * - done when: one ``make signoff`` gives PASS or OPEN
     - met with OPEN: mutants is the only open check, on its pending row. ``--release`` recorded (FAIL on mutants), ``make handoff`` rebuilt and read back, the integration manual's tables from this run's layout, README and specification name 8beca17 as Release 1.1

