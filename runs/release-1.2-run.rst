Release 1.2 run
===============

Release 1.2 is commit 3e8be5c. Its release run was one
``make signoff MRB_SIGNOFF_RECORD=1`` from a clean clone of that commit
with an empty build folder, started on 2026-12-29 at 02:53 and run through
without a stop to the end of its sign-off at 08:31 (5 h 38 min). A first start of the same run at 00:42 was ended at 02:48,
in detailed routing, when the machine it ran on was stopped; nothing of it
was kept, and the run was started again from an empty build folder. Beside
its sign-off, in the same clone and on the same layout, ran
``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6 --out
build/signoff-release`` and ``make handoff``.

Against Release 1.1 (commit 8beca17, run record "Release 1.1 run"), 3e8be5c
changes the RTL (the snoop copy's zero data, the bank rule, the write data
gates; specification, section RTL freeze), the constraints (the scan ports
timed from the test_clk edge at the port, the SRAMs' setup and hold checks
derated by 10%) and, for them, the flow: eight hold delay cells on each scan
input from the scan stitch and a west port band of three registers a row
(run record "Trials for the next release"). Every stage runs as in
Release 1.1.

The ECO layout of this run is not signed off, and Release 1.1 stays the
hand-off. Sign-off's slack check fails: func setup at SS is -4.971 ps
(ing_valid into u_ingress.skid_hdr[46]/D, 11 of 21,102 endpoints, TNS
-23.4 ps); mutants is open on its pending row (22 of 30 against 26). Sign-off ended with SIGNOFF FAIL: 24 checks pass, slack fails, and
mutants and sdc are open on their pending rows (the scan ports' input and
output delays, judged against the mean register arrival: scan_in -0.412 to
1.388 ns, scan_out 0.612 to 2.612 ns at SS). Clocks passes (25 of 25
items), and so do placement, size, structure,
design, grid, equiv, crossings, lvs, electrical, parasitics, corners,
macros, bench, coverage, power, ir, gatesim, routing, rtl and drc, and the
shift power case (power, ir). Of the project's checks of the final layout,
the staggered shift simulation passes on 32 of 32 chains with its three
planted faults caught, and ``make check-final`` passes with both planted
faults caught; ``make check-clock-slew`` finds one pin over the SDC's 60 ps
(section "Clock-path slew").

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
     - Release 1.1
   * - synthesis
     - 3 min (1), 0.6 GB
     - 3.5 min
   * - floorplan
     - 3.5 min (1), 1.7 GB
     - 3 min
   * - placement, port bands, scan stitch, repair and constraint checks
     - 20 min (up to 2), 1.6 GB
     - 16 min
   * - clock tree
     - 44.6 min (12), 6.0 GB
     - 26 min
   * - global route
     - 33.1 min (12), 6.9 GB
     - 26 min
   * - detailed route
     - 42.1 min (12), 30.8 GB; 0 violations, no antenna violation
     - 41.5 min
   * - final report and timing
     - 11 min (12), 6.3 GB
     - 13 min
   * - ECO stage, first pass
     - 1 h 36 min (12): timing 4 min, setup session 6.0 min at 4.8 GB, hold session 3.5 min at 4.0 GB, route 7.8 + 29.0 + 35.5 min at 27.2, 30.8 and 30.8 GB (three tries), extraction and timing 5.6 min
     - 1 h 25 min
   * - ECO stage, second pass
     - 38 min (12): setup session 4.5 min at 4.6 GB, hold session 3.3 min at 4.0 GB, route 20.7 min at 30.6 GB, extraction and timing 4.7 min, GDS 0.5 min
     - 41 min
   * - sign-off, with the shift power case and ``make signoff-checks`` beside it
     - 45 min, 07:46 to 08:31 (8 jobs; 4 for the shift case), with the release verdict (6 jobs) and ``make handoff`` beside it
     - 42 min

ECO stage
---------

From ``mrb_eco.summary`` and the stage's logs. The first pass's setup
session at SS read -19.4 ps and left +17.7 ps (77 cells added, 8 resized);
its hold session at FF read -5.1 ps in the flow SDC and stopped at -0.8 ps
with RSZ-0064 on the scan input u_descriptor_store.g_macro[0].read_data[36]/SI
(164 cells added). Its route of 10,495 nets (487 touched, 10,008 with a pin
within 1.5 um of a changed cell) stopped twice on DRT-1231 (no access
point): on net15376 (the scan enable of
u_descriptor_store.g_macro[1].read_data[56]) after 7.8 min and on _007531_
(the scan input of u_payload_buffer.g_bank[1].command_data[112]) after
29 min; the third try, with both nets, ended with 0 markers. On that
route's parasitics the setup session read -50.9 ps at SS (TNS -1,041.6 ps),
so the second pass ran: 4 cells resized (+6.5 ps in its own reading), one
hold buffer (-2.6 to +5.2 ps at FF), and a route of 468 nets (15 touched,
453 neighbours) with 0 markers. On the ECO layout the setup miss returned.

.. code-block:: text

   figure                                   before      after
   func slow setup wns                       -18.5       -5.0
   func slow setup tns                      -123.3      -23.4
   func slow hold wns                          3.0       11.0
   func slow output setup wns                 11.5       38.0
   func slow slew misses                        48          0
   func fast setup wns                       149.9      159.1
   func fast hold wns                         -0.4        7.1
   func fast hold tns                         -0.9        0.0
   func fast slew misses                        37          0
   shift slow setup wns                      724.4      713.5
   shift slow hold wns                         3.0       11.0
   shift fast setup wns                      795.9      787.6
   shift fast hold wns                         0.6        7.1
   shift fast slew misses                       37          0

The routed base layout's figures equal those of the trial at 7daa5bd (run
record "Trials for the next release"): every stage before the ECO stage
gave the same repair counts and slacks. The remaining setup misses are the
ing_valid port's paths into the load enables of u_ingress.skid_data and
skid_hdr (the port's 376 ps input delay and a 320-bit fanout), the paths that
the ECO stage's setup sessions repaired twice and that each route of the
touched nets and their neighbours undid in part. The flow's own timing of
the ECO layout and sign-off agree (-5.0 ps and -4.971 ps).

Clock-path slew
---------------

The tree report of global route gives a worst tree-pin slew of 84.6 ps at
wire16635/A, and that of the routed base layout 93.9 ps there: wire16635 is
a BUFx12f that the clock tree stage's long-wire repair placed, fed through
about 59 um of wire from clock_slew_buffer_2916685. ``make
check-clock-slew`` on the routed base layout, at SS, gave func 93.9 ps at
wire16635/A (1 pin over 60 ps) and shift 63.8 ps at wire16645/A (2 pins
over). The ECO stage's clock-path slew step sized the drivers up and could
add no buffer (3 nets over before the first pass, 1 before the second). On
the ECO layout the check gives func 53.0 ps at SS, 47.1 at TT and 46.9 at
FF, none over, and shift 63.4 ps at SS at wire16645/A (1 pin over 60 ps)
and 55.7 ps at TT. This is a miss of the project's own check; sign-off's
register clock-pin slew item does not see it, since wire16645 is a tree
buffer.

Open
----

* Setup at SS in func mode, -4.971 ps on 11 endpoints (sign-off slack).
  The ECO stage's route of the touched nets and their neighbours moves the
  ing_valid fanout's wires after each repair; a repair of that fanout with
  more margin, or a port register ahead of it, is the next step, and neither
  was run.
* One shift-clock pin over 60 ps at SS (wire16645/A, 63.4 ps); it needs a
  buffer on its long wire, which a session on read parasitics cannot add.
* The mutant score (22 of 30 against 26), on its pending row.
* The release verdict (``--release``, 6 jobs) had not ended when this
  record was written, and the integration tables of this layout were not
  copied to the manual; the README, the specification and the integration
  manual still describe Release 1.1. ``make handoff`` wrote the views of
  this layout and read each one back (``handoff-check: all views read
  back``, 07:46 to 08:14); they are not the hand-off, since the layout is
  not signed off.
* The recording run wrote this layout's 20 figures to the clone's
  ``runs/signoff.csv``; the committed file keeps Release 1.1's, the figures
  of the hand-off.
* ``make signoff-checks`` ended with ``failed: check-clock-slew``; eco-bad,
  scan-sim, scan-sim-bad, check-final, check-final-bad and
  check-clock-slew-bad pass.


Pictures
--------

.. image:: img/release-1.2-units.png
   :alt: standard cells by unit on the ECO layout of the Release 1.2 run

.. image:: img/release-1.2-clock.png
   :alt: clock trees by group on the ECO layout of the Release 1.2 run

.. image:: img/release-1.2-drop.png
   :alt: static drop map of the broadcast workload on the ECO layout of the Release 1.2 run

The pictures were drawn by ``make images`` in the release clone (08:19)
from its ECO layout and sign-off's drop report.
