Release 1.0 run
===============

Release 1.0 is commit 78a91f5. Its release run is one
``make signoff MRB_SIGNOFF_RECORD=1`` from a clean clone of that commit with
an empty build folder, with ``make handoff`` and
``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6`` started
beside it once the ECO stage has written its GDS. The flow of 78a91f5 is
that of 17969a4 (section "Attempt at 17969a4"), and 78a91f5 changes only
``signoff/pending``, the README and the specification.

The release run has not completed. The last try started at 03:21 and was
stopped at 07:08 in the base layout's final report, because the ECO stage
and sign-off, about 3 h 30 min more at its pace, would not have finished
within the work session. Each stage repeated the attempt exactly, and ran
slower on the same work.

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

The one-corner timing sessions of the next section and
``make handoff-check-bad`` ran on the attempt's layout during placement and
global routing. The detailed route ran alone and still took 37% more CPU
time than the same route in the attempt, so the machine was slower that day.
The attempt reached the end of its sign-off run 5 h 49 min after its start
(section "Attempt at 17969a4"), and the whole release run with the hand-off
views and the later checks needs about 6 h at that pace and more than 7 h at
this try's.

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
