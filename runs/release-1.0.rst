Release 1.0 run
===============

The release run is one ``make signoff MRB_SIGNOFF_RECORD=1`` from a clean
clone of commit 17969a4 with an empty build folder, started at 20:56 and run
without a stop, with ``make handoff`` and
``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 6`` started
beside it once the ECO stage had written its GDS. The flow of 17969a4 is that
of 0322eee, which a first attempt ran (section "First attempt"). Up to the
end of detailed routing the release run repeated the first attempt's figures
exactly. From 21:25 to 00:03 the trials of run record "Clock-path slew
repair without chains" ran beside it at four threads, which made its stages
slower than the first attempt's.

The run did not complete. It reached the sign-off runs at 02:11, with
``make handoff`` and the release sign-off started beside them, and the work
session ended before any of them gave a verdict, which stopped the run. The
ECO stage completed, and its figures, with those of the shift simulation and
the final-layout checks run by hand on its layout, are the run's last.

Stages
------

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
     - from 02:11 (8), cut off
     - no verdict when the session ended; section "Sign-off runs when the session ended"

Pictures of the ECO layout, from ``make images`` on its ``6_final.odb`` and
the ir check's node voltages: ``img/release-1.0-units.png`` (cells by unit,
keep-out outlined), ``img/release-1.0-clock.png`` (clock tree) and
``img/release-1.0-drop.png`` (static drop on the broadcast workload).

Clock tree after routing
------------------------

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

ECO stage
---------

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
----------------------------------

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

Sign-off runs when the session ended
------------------------------------

``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8 --record`` of
``make signoff`` started at 02:11. The lines below are every check that had
ended when the session ended, copied from its console output. The run had
not written ``report.json``. Its timing reports (``build/signoff-full/timing``)
show one setup endpoint at -2.0 ps in func mode at SS, the output
eg1_data[143] from egress 1's data register, and one hold endpoint at -2.0 ps
at FF in func and shift mode, from bank 3's command register bit 113 into
u_ingress.wr_data[58]. The electrical item that failed is in none of the
slew, capacitance, fanout and pulse-width reports read, and is not named
here. The static drop on the broadcast workload read from the
ir check's logs is 1.31% on VDD and 1.38% on VSS, against 2.4%
(``build/signoff-full/ir/VDD.log`` and ``VSS.log``). The release sign-off
(``--release -j 6``) had reached the same failing counts for slack (33 of 38)
when the session ended, and ``make handoff`` was still writing its views.

.. list-table::
   :header-rows: 1

   * - check
     - status
     - summary line
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - placement
     - PASS
     - 4 of 4 items passed, 34 s
   * - size
     - PASS
     - 2 of 2 items passed, 37 s
   * - structure
     - PASS
     - 7 of 7 items passed, 40 s
   * - design
     - PASS
     - 14 of 14 items passed, 56 s
   * - grid
     - PASS
     - 7 of 7 items passed, 57 s
   * - crossings
     - PASS
     - 8 of 8 items passed, 99 s
   * - electrical
     - FAIL
     - 13 of 14 items passed, 297 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 298 s
   * - corners
     - PASS
     - 11 of 11 items passed, 298 s
   * - slack
     - FAIL
     - 33 of 38 items passed, 299 s
   * - lvs
     - PASS
     - 7 of 7 items passed, 311 s
   * - macros
     - PASS
     - 11 of 11 items passed, 438 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 440 s
   * - power
     - PASS
     - 4 of 4 items passed, 588 s
   * - bench
     - PASS
     - 17 of 17 items passed, 644 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 727 s
   * - ir
     - PASS
     - 2 of 2 items passed, 860 s
   * - routing
     - PASS
     - 6 of 6 items passed, 947 s
   * - gatesim
     - PASS
     - 24 of 24 items passed, 1075 s


First attempt
-------------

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
