Release 1.2 run, third ECO pass
===============================

The layout of Release 1.2 is that of the Release 1.2 run (commit 3e8be5c,
run record "Release 1.2 run") up to the second pass of its ECO stage, and a
third pass of the ECO stage on that pass's route, made at commit 7250420 in
the same clone and build folder on 2026-12-29: ``make eco-third-auto
eco-finish`` from 15:02 to 16:20 (the timing of the second pass's route,
the third pass, the timing by mode and the GDS, as ``make eco`` runs them
after the second pass), then, from 16:20, ``make -o eco -o bumps signoff
MRB_SIGNOFF_RECORD=1`` at commit e660504 (sign-off of both modes, the shift
power case and ``make signoff-checks`` side by side) with ``make handoff``
beside it, and after them ``make images`` and ``make integration-figures``
on the same layout. ``-o eco -o bumps`` keeps make from building the layout
and the bump file again. Commit 7250420 adds the third pass to ``make eco``,
run when the second pass's route leaves a miss; its first and second passes
take the same settings as at 3e8be5c, so that ``make signoff`` at 7250420
or later builds the same stages and then this third pass. That rebuild from
an empty build folder was not run.

Third pass
----------

The second pass's route left func setup at SS of -5.0 ps (TNS -23.4 ps, the
ing_valid port into the load enables of u_ingress.skid_hdr and skid_data)
and one shift-clock pin at 63.4 ps at SS against the SDC's clock-path limit
of 60 ps (wire16645/A). Both passes' clock-path slew sizing had left that
pin alone: its driver, wire16646, is a BUFx6f long-wire buffer of the clock
tree stage on a root wire of the shift clocks, and the tree stage's buffer
ladder, which the ECO sessions used, has no BUFx6f. The third pass
asks its setup session for 20 ps of margin (5 ps in the second pass) and
sizes the clock drivers along every buffer size to 55 ps.

From ``mrb_eco.summary`` and the stage's logs:

* timing of the second pass's route by mode, one corner a session: func SS
  setup -5.0 ps, so the third pass ran;
* setup session at SS, 5.3 min, 4.6 GB: clock-path slew sizing in four
  rounds (3, 3, 1 and 1 drivers: wire16643 and wire16649 from BUFx6f to
  BUFx10, wire16646 from BUFx6f to BUFx12f), 0 nets left over 55 ps; setup
  -5.5 ps (TNS -28.8 ps) read in the flow SDC, +25.2 ps after the repair
  (40 cells changed in all, the three clock drivers among them, none added;
  the resizer's own report gives 3 sized up and 37 changed in Vt; 72 nets
  touched);
* hold session at FF, 3.5 min, 4.0 GB: -5.6 ps read before and +6.3 ps
  after, with no cell added or changed;
* route of 1,738 nets (72 touched, 1,666 with a pin within 1.5 um of a
  changed cell): the first try stopped on DRT-1231 after 26.2 min (no access
  point on g_queue[0].u_queue.tail[26][3]/SI, net _003206_), the second,
  with that net as well, ended with 0 router markers after 26.8 min, at
  30.7 GB;
* extraction 5.7 min, timing by mode, GDS 0.4 min.

.. code-block:: text

   figure                                   before      after
   func slow setup wns                       -18.5       11.2
   func slow setup tns                      -123.3        0.0
   func slow hold wns                          3.0       11.1
   func slow output setup wns                 11.5       38.9
   func slow slew misses                        48          0
   func fast setup wns                       149.9      166.6
   func fast hold wns                         -0.4        7.0
   func fast hold tns                         -0.9        0.0
   func fast slew misses                        37          0
   shift slow setup wns                      724.4      713.5
   shift slow hold wns                         3.0       11.1
   shift fast setup wns                      795.9      787.7
   shift fast hold wns                         0.6        7.0
   shift fast slew misses                       37          0

"before" is the routed base layout of the Release 1.2 run, "after" the
layout after the third pass. The setup session reads the flow SDC (both
modes with scan_mode and scan_en free) with global-route estimates on the
nets that it changes; the timing by mode reads constraints/func.sdc on the
extracted route. Across that change the third pass went from +25.2 ps to
+11.2 ps, the second from +6.5 ps to -5.0 ps.

Sign-off
--------

``signoff run signoff/trowel_mrb.toml -D layout=eco -j 8 --record`` (16:20 to
17:05): SIGNOFF OPEN, 25 checks pass, mutants and sdc open on their rows of
``signoff/pending``; lock (no locked copy beside the clone), frozen,
antenna, rebuilt, levels, faults and record are not applicable (record:
"20 figures were written to runs/signoff.csv, not compared").

* slack, 36 of 36 items: func setup +11.195 ps at SS
  (u_sched.credit_count[20] to u_completion.sent[0][34]), output setup
  +38.9 ps, +118.3 ps at TT and +166.6 ps at FF; hold +11.1 ps at SS,
  +12.7 ps at TT, +7.0 ps at FF (g_egress[2].u_egress.ack_tag[0] to
  g_egress[3].u_egress.eg_hdr[9]/SI); shift setup +713.5 ps at SS, hold the
  same as func.
* clocks, 25 of 25: register clock-pin slew 47.1 ps at TT in func (48.4 ps
  in shift), none of 9,702 over 60; core_clk port registers within 36.2 ps
  of the mean at SS, 28.0 at TT, 23.3 at FF (limit 47.1), none of 2,104 over;
  ring_clk within 25.6 ps.
* electrical: 0 pins over; worst slew 319.5 ps at SS at scan_out_buffer_8/Y
  (limit 320).
* ir: VDD 1.32% (9.23 mV), VSS 1.72% (12.0 mV) at 92.4 mW (broadcast, TT);
  the shift power case: 38.4 mW, VDD 0.70%, VSS 0.59%.
* mutants: 22 of 30 caught (73.3%, 15 of 20 in control), open on its row.
* sdc: 20 of 22; input_delay/shift reads scan_in as 0.01257 to 0.01647 ns
  (min) and 1.813 to 1.816 ns (max) against the pin edge at SS, and
  output_delay/shift reads scan_out as 0.1835 to 0.1874 ns and 2.184 to
  2.187 ns, each group's figures the SDC's 0.2 / 2.0 and 0 / 2.0 ns moved by
  the origin of that group's shift clock at its clock gate output (0.1835 to
  0.1874 ns at SS in sign-off's timing facts). Both rows now say 'tool:'.
* size: 57,526 synthesized cells; 66,311 placed, 9,000.7 um2 of standard
  cells, wire length 730,814 um.

The sdc figures on the second pass's layout, read with the new lock beside the third pass
(``--only sdc``, started 14:41), were the same to 0.01 ps.

``signoff run signoff/trowel_mrb.toml -D layout=eco --release -j 8`` on the
same layout (17:09 to 17:58, beside the images and the integration tables):
SIGNOFF FAIL, 26 checks pass (record 22 of 22 against the figures that the
recording run wrote), and mutants and sdc fail, since the release bars leave
nothing open.

Project's checks of the final layout
------------------------------------

``make signoff-checks`` ended with ``failed: none``:

* ``make scan-sim``: SCANSIM PASS, 32 of 32 chains, first test_clk edge
  clocks group 0 only (2,427 registers), 367 shifts per chain; ``make
  scan-sim-bad`` caught its three planted faults.
* ``make check-final``: utilization 54.7% of the core less the keep-out
  (21,816 of 39,893 um2), 2,137 port registers in their bands (farthest
  48.5 um from its pins, limit 50), 32 chains of 302 to 303 flops with 4
  lockup latches, SLVT 4.6% of 66,311 cells, hold buffers 5,120 at 4.60% of
  the standard-cell area; ``make check-final-bad`` caught both faults.
* ``make check-clock-slew``: 0 pins over 60 ps in both modes at SS, TT and
  FF; worst func 53.0 ps at SS (u_payload_buffer.g_bank[2].u_read_gate.u_cell_leaf45/CLK),
  47.1 at TT, 46.9 at FF; shift 53.0 at SS, 50.3 at TT and 52.6 at FF
  (u_shift_clock.g_gate[0].u_gate.u_cell/CLK); the bad-input target caught
  both faults.
* ``make check-scan-ports``: 66 of 66 scan ports against the test_clk edge
  at the port, 0 misses; ``make check-scan-ports-bad`` caught the ports
  timed from the mean arrival and a scan_in minimum of 0.3 ns.
* ``make eco-bad``: every fault caught.

``make handoff`` (16:20 to 16:44, beside sign-off) wrote every view of this
layout and read each back (``handoff-check: all views read back``); the
hand-off's netlist timing gives +11.2 ps setup and +11.1 ps hold at SS and
+7.0 ps hold at FF in func. ``make images`` (17:05) drew the pictures below
from this layout and sign-off's drop report, and ``make
integration-figures`` (17:05 to 17:14) wrote 28 tables, which ``make
integration-doc`` copied beside the integration manual.

Pictures
--------

.. image:: img/release-1.2-third-pass-units.png
   :alt: standard cells by unit on the layout of Release 1.2

.. image:: img/release-1.2-third-pass-clock.png
   :alt: clock trees by group on the layout of Release 1.2

.. image:: img/release-1.2-third-pass-drop.png
   :alt: static drop map of the broadcast workload on the layout of Release 1.2

Open
----

* The mutant score (22 of 30 against 26), on its pending row.
* Sign-off's two scan-port sdc items, on pending rows that start with
  'tool:'; ``make check-scan-ports`` stands in and passes.
* The specification's own clock budget: mean core_clk insertion 569.9 ps at
  SS and 359.2 ps at FF (budget 490 and 290), spread 124.8 ps and 70.4 ps
  (budget 60 and 40), worst register clock-pin slew 51.0 ps at SS (budget
  45); the same after the second pass, and not analysed.
* Worst data slew 319.5 ps at SS against 320 ps (scan_out_buffer_8/Y).
* The rebuild of this layout by ``make signoff`` from an empty build folder
  at e660504 has not been run; this layout was made by the release run of
  3e8be5c and the third pass of 7250420 on its build.
