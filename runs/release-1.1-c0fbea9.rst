Release 1.1 attempt at c0fbea9
==============================

Commit c0fbea9 was the second attempt at Release 1.1. Against 7e7c660 (run
record "Release 1.1 attempt at 7e7c660") it changed three things and no
stage before the ECO stage:

- the crossing entry of scheme other for chains that end on ring registers
  comes before the qualified entries in ``signoff/trowel_mrb_common.toml``,
  since sign-off gives a crossing to the first entry that matches;
- the ECO stage runs one pass: setup repair at SS and hold repair at FF on
  the routed base layout's extracted parasitics, then the route of the
  touched nets and of every net with a pin within 1.5 um of a changed cell
  (``MRB_ECO_PASSES=1``, ``MRB_ECO_ROUTE=touched``);
- ``make signoff`` runs the full sign-off, the shift power case and
  ``make signoff-checks`` side by side.

Its release run, one ``make signoff MRB_SIGNOFF_RECORD=1`` from a clean clone
with an empty build folder, started on 2026-12-27 at 14:54. Beside it, from
14:53, the ECO stage of c0fbea9 ran on a copy of the routed base layout of
the attempt at 7e7c660 (section "ECO stage of c0fbea9"), and sign-off and the
final-layout checks ran on the result (section "Sign-off of that layout").
The ECO stage's own timing sessions on the result, at 16:13, found two data
pins over the slew limit at SS, and sign-off, at 16:30, failed electrical on
the same two pins. The release run was stopped at 16:25, on the first of
these, in the first iteration of its detailed route, to give
the machine to the trials that followed, because its stages up to then had
given the attempt's results:

- the floorplan, placement (``3_6_place_repair_timing.odb``), scan chains
  (``scan_chains.txt``) and clock tree (``4_cts.odb``) databases are equal by
  SHA-1 to the attempt's;
- the global route's log is equal to the attempt's line for line apart from
  its run times; its database differs by SHA-1 (what differs in it was not
  looked into).

The stop rests on that reading: the run's own routed and ECO layouts were
never made, so its sign-off verdict is not known, only that of the same ECO
stage on the attempt's routed base layout.

c0fbea9 is therefore not Release 1.1, and nothing of the release (verdict,
hand-off, integration tables) was made from it.

Stages of the stopped run
-------------------------

From the logs' ``Elapsed time ... Peak memory`` lines; the machine also ran
the CI rehearsal of c0fbea9 (14:55 to about 15:29, niced) and the ECO trial
below.

.. list-table::
   :header-rows: 1

   * - stage
     - time (threads), peak memory
     - attempt at 7e7c660
   * - synthesis
     - 2 min (1), 0.6 GB
     - 3 min
   * - floorplan
     - 2.5 min (1), 1.7 GB
     - 3.5 min
   * - placement
     - 15.5 min (up to 2), 1.7 GB
     - 20 min
   * - clock tree
     - 28 min (12), 5.0 GB
     - 36 min
   * - global route
     - 25 min (12), 5.9 GB
     - 36 min
   * - detailed route
     - stopped at 16:25 in its first iteration (90%)
     - 51 min

The stages ran a quarter faster than in the attempt at 7e7c660, which had
trial runs on trial 5's layout beside it. On a machine that runs nothing
else, the stages to global route take about 70 min.

ECO stage of c0fbea9
--------------------

The ECO stage's steps as ``make eco`` of c0fbea9 gives them (its recipe, on
twelve threads), run on a copy of the routed base layout of the attempt at
7e7c660, from 14:53 to 16:13 (1 h 20 min, beside the release run and the CI
rehearsal). The repair sessions gave the attempt's figures to the cell:

.. list-table::
   :header-rows: 1

   * - step
     - time, peak memory
     - result
   * - timing before, four sessions
     - 6 min
     - func setup +1.3 ps at SS, hold +2.4 ps at FF; 36 pins over 320 ps at SS, 46 at FF
   * - setup session at SS
     - 4.6 min, 4.0 GB
     - 45 cells added, 3 resized; setup +21.0 ps, no pin over 320 ps
   * - hold session at FF
     - 3.2 min, 3.5 GB
     - 92 hold buffers; hold +10.0 ps
   * - route, try 1
     - 27 min, 30.5 GB
     - 6,902 nets (277 touched, 6,625 with a pin within 1.5 um of a changed cell); stopped at the start of the third iteration with DRT-1231 (no access point) on the scan input of u_payload_buffer.g_bank[2].command_data[186], net _008698_
   * - route, try 2
     - 31 min, 30.2 GB
     - the same nets and _008698_; 0 markers
   * - extraction
     - 4.6 min, 5.3 GB
     -
   * - timing after, four sessions, and GDS
     - 5 min
     - below

From ``mrb_eco.summary``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - pins over 320 ps
   * - func, SS
     - +15.3 (before +1.3)
     - +11.8
     - 2 (before 36)
   * - func, FF
     - +178.8
     - +7.2 (before +2.4)
     - 0 (before 46)
   * - shift, SS
     - +796.9
     - +11.8
     - 2
   * - shift, FF
     - +857.9
     - +7.2
     - 0

Setup held its repair (+21.0 ps read on the base layout's wires, +15.3 ps
after the route) where the route of every net in the attempt at 7e7c660 had
taken it to -14.9 ps. The route took 58 min against the attempt's 47 min for
every net, since its first try stopped on DRT-1231 after 27 min and the
second started again from the repaired database.

The two pins over the limit are both ends of one net,
g_egress[0].u_egress.xbar_data[15], an AO21x1 driving a BUFx3
(place12150). The net is not one that the repair touched; it has a pin
within 1.5 um of a changed cell, so its wires were destroyed and routed
again. A read of both layouts at SS in func mode with a limit of 200 ps
(one session each, ``report_check_types -max_slew``) gives its input pin
at 271.6 ps on the base layout and 328.6 ps after the route, +57.0 ps. Of
the 3,547 pins over 200 ps on both layouts, 214 rose by more than 5 ps, 80 by
more than 10 ps and 65 by more than 15 ps; after this net, the largest rises
are 39 to 41 ps, on pins that stayed under 283 ps. The setup session's slew
repair works to a margin of 10% of the limit (288 ps), under which this pin
lay, so the repair left it alone.

Sign-off of that layout
-----------------------

``signoff run signoff/trowel_mrb.toml -D layout=eco -j 4`` and the shift
power case (``-j 2``) in a clone of c0fbea9 whose build folder points at the
trial's layout, with ``make signoff-checks`` and ``make handoff`` beside
them, all niced, from 16:13 to 17:24. Sign-off gave SIGNOFF FAIL: 25
checks pass (clocks 25 of 25, constrained, slack, routing, drc, lvs, equiv,
gatesim, power and ir among them), mutants is open on its pending row (22 of
30 caught, unchanged), and electrical and record fail:

- electrical fails: ``slew/func/SS`` and ``slew/shift/SS``, 2 pins over;
  place12150/A 0.3286 ns and _061395_/Y 0.3232 ns against 0.32 ns;
- slack passes, 36 of 36 items; crossings passes, 8 of 8 items (scan_out[1]
  from u_ring_node.csr_addr[0] is taken by the entry for chains that end on
  ring registers);
- the shift power case passes power and ir at 38.3 mW;
- record fails because, run without ``--record``, it compares the layout's
  figures with those that Release 1.0's run wrote to ``runs/signoff.csv``:
  wire length 735,091 um against 784,698, timed endpoints 43,586 against
  42,630, excepted endpoints 2,603 against 2,595. In ``make signoff
  MRB_SIGNOFF_RECORD=1`` the run writes its own figures there instead.

``make handoff`` ran beside it on the same layout (not a release, so its
views are not the hand-off): it wrote the ten views and the manifest and
``make handoff-check`` read each one back.

Sign-off's figures: setup slack +15.3 ps and hold slack +7.2 ps, 92.1 mW,
65,928 placed cells, 8,998.9 um2 of cell area, 735,091 um of wire.

``make signoff-checks`` ended with ``failed: none``: eco-bad caught every
fault; scan-sim gave SCANSIM PASS on all 32 chains with the ICGx1 to ICGx5
models, and scan-sim-bad caught all three planted faults; check-final met
every target (54.7% of the core less the keep-out, SLVT 5.0% of 65,928
cells, 4,259 hold buffers at 3.82% of the cell area) and caught both planted
faults; check-clock-slew found no clock pin over 60 ps in either mode at
SS, TT or FF (worst 54.5 ps at SS at u_payload_buffer.g_bank[1].u_read_gate.u_cell_leaf1/CLK)
and its bad-input target caught both faults.

Two trials on the same layouts
------------------------------

Both ran on copies of the layouts above, on twelve threads.

Second pass on the ECO layout (trial e3). The commands of ``make
eco-second-pass`` (as committed in fb74fd1; ``make -n`` gives the same) on a
copy of the layout above, from 16:26 to 17:08, without the GDS step:
the setup session at SS, on the extracted parasitics of the first pass's
route with the second pass's margins (5% slew, 5 ps setup and hold), added
one buffer (wire20688) and touched two nets, which took both pins under the
limit; the hold session at FF changed nothing (hold +7.2 ps); the route of
the 2 touched nets and the 39 with a pin within 1.5 um of the new buffer took
24 min (one try, 0 markers; 498, 225, 218 and 0 violations in its
iterations), the extraction 5.3 min. The four timing sessions after it:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - pins over 320 ps
   * - func, SS
     - +15.0
     - +11.7
     - 0
   * - func, FF
     - +178.8
     - +7.2
     - 0
   * - shift, SS
     - +797.0
     - +11.7
     - 0
   * - shift, FF
     - +857.9
     - +7.2
     - 0

On this layout every sign-off check passes but mutants (open on its pending
row) and record (which a ``--record`` run writes instead of comparing), so a
release run that ends the same way would give SIGNOFF OPEN. This is a trial
on a copy, not a release run.

Sign-off of the second-pass layout, in a clone of c0fbea9 (whose sign-off
configuration fb74fd1 leaves as it is) whose build folder points at it:
``signoff run --only slack,electrical,crossings`` from 17:08
to 17:13 passed all three (36 of 36, 13 of 13, 8 of 8); the full
``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8`` with the shift
power case and ``make signoff-checks`` beside it, from 17:17 to 17:46, gave
SIGNOFF FAIL with 24 checks passing, mutants open on its pending row, record
failing as above (figures compared with Release 1.0's), and drc and lvs
failing because the trial's steps had stopped before the GDS (``error run:
files.gds: there is no file``). The GDS step (``do-gds``) was then run on
the layout and ``--only drc,lvs`` on it (17:50 to 18:04): both pass, drc 3 of 3 items and lvs 7 of 7.
Sign-off's figures there:
setup slack +15.0 ps at SS (+124.0 ps at TT, +178.8 ps at FF), hold +7.2 ps
at FF (+9.8 ps at TT, +11.7 ps at SS), shift setup +797.0 ps, clock skew
83.4 ps, port-register skew 27.9 ps, register clock-pin slew 45.6 ps,
92.1 mW, static drop 1.68% (11.7 mV), 65,929 placed cells, 735,095 um of
wire; the shift power case passed at 38.3 mW; ``make signoff-checks``
ended with ``failed: none``.

.. image:: img/eco-second-pass-units.png
   :alt: standard cells by unit on the ECO layout after the second-pass trial

.. image:: img/eco-second-pass-clock.png
   :alt: clock trees by group on the ECO layout after the second-pass trial

.. image:: img/eco-second-pass-drop.png
   :alt: static drop map of the broadcast workload on the ECO layout after the second-pass trial

Slew margin of 20% in the first pass (trial e2). The ECO stage of c0fbea9
with ``MRB_ECO_SLEW_MARGIN=20`` (256 ps, to cover the +57 ps above) on a
copy of the same routed base layout, from 16:25. The setup session added 211
cells and resized 6 (45 and 3 at 10%) for the same setup (+21.0 ps) and no
pin over 320 ps; with the hold session's 92 buffers, 558 nets were touched
and 11,951 nets were to be routed again (277 and 6,902 at 10%).
Its route was still waiting for 28 GB of free memory at 17:17, behind the
second-pass trial's route and the sign-off runs, and was stopped then, so
there is no routed result. What it shows: a wider first-pass margin more
than doubles the nets that the route destroys, and the router's time and the
changes to neighbour nets grow with them, where the second pass above needed
one buffer.

What changes on main
--------------------

The commit after c0fbea9 (fb74fd1) makes the second pass conditional and the
default (``MRB_ECO_PASSES=auto``): after the first pass's route and
extraction, four timing sessions read the layout, and when any gives
negative setup, output setup or hold slack or a pin over its slew limit,
``make eco-second-pass`` runs. The condition was run on the timing figures
of three layouts: the attempt at 7e7c660 (setup -14.9 ps, 11 slew misses)
and the first pass above (2 slew misses) call for a second pass, the
second-pass trial on the ECO layout of the attempt at 7e7c660 (no miss,
run record "Release 1.1 attempt at 7e7c660") does not; a value of
``MRB_ECO_PASSES`` other than 1, 2 or auto stops the stage. The first-pass
slew margin stays 10%.

Time of the next release run, from this run's stages on a machine that runs
nothing else: about 70 min to global route, 45 to 51 min of detailed route,
15 min of final report, 1 h 15 min for the first ECO pass (58 min of route
with one DRT-1231 retry), 40 min for a second pass (5 min of timing, 7 min
of repair, 24 min of route, 5 min of extraction), 6 min of timing and GDS,
and 45 min of sign-off with the checks beside it: about 5 h in all, with
``make handoff`` and the release verdict beside sign-off. The stages ran a
quarter slower with other runs beside them, so the release run is best
given the machine alone.

Release steps tried on the second-pass layout
---------------------------------------------

So that the release run's last steps do not fail for the first time at the
end of that run, they were run on the second-pass layout in the same clone
(18:07 to 18:45):

- ``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6``:
  SIGNOFF FAIL, 26 checks pass, mutants fails (the release bars allow no open
  item) and record fails on the comparison with Release 1.0's figures. In a
  release run the verdict with ``--release`` must therefore follow the
  recording run, or the file must already hold figures of the same flow.
- ``make handoff``: the ten views and the manifest, every view read back
  (18:07 to 18:24).
- ``make integration-figures`` stopped twice, on faults that a release run
  would have met at its end: the shift-mode session at SS ended with signal
  6 in OpenSTA (the worst path's endpoint was read after
  ``sta::endpoint_violation_count``, whose search frees the paths), and the
  table reader did not know the clock report's rows by port interface or its
  tree-pin slew line, and took four scan_in pins between the die edge and the
  core edge (0.78 to 1.068 um against 1.08 um) for pins behind a macro. With
  both mended (the commits after fb74fd1), the session ends, the tables come
  out (28, every one that the manual includes; port registers -22.1 to
  +20.8 ps at SS and -12.2 to +11.4 ps at FF, none outside the window), and
  ``make integration-figures-bad`` still catches its three faults. The
  tables were not copied into the manual, since this layout is not a
  release.

Recorded figures. ``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8
--record`` on the second-pass layout (18:38 to 19:11) gave SIGNOFF OPEN: 26
checks pass, mutants is open on its pending row (22 of 30 caught), and
record is not applicable since the run wrote its 20 figures to
``runs/signoff.csv``. That file, committed with this record, now holds the
figures of this flow's layout in place of Release 1.0's: setup slack
+15.0 ps, hold slack +7.2 ps, 92.1 mW, 8,999.0 um2 of cell area, 735,095 um
of wire, 43,586 timed and 2,603 excepted endpoints. A release run of the
same flow compares its verdict with ``--release`` against them, so that
run can go beside the recording run rather than after it, and its
recording run writes its own figures over them.

Not done: the release run of fb74fd1, so no Release 1.1; the route of the
first pass with a slew margin of 20%; the cause of DRT-1231 on a net that the
route had not destroyed (the retry handles it at the cost of the first try).
Read from the hold session's database: the flop whose scan input had no
access point (u_payload_buffer.g_bank[2].command_data[186], an SDFHx1) lies
4.6 um from the nearest changed cell (hold20648), outside the 1.5 um halo,
as did one of the two nets that DRT-1231 named in an earlier trial (4.7 um);
a halo wide enough to take such nets would route many times more nets.
