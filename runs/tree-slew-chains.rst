Clock-path slew repair without chains
=====================================

The first attempt at the release run (run record "Release 1.0 run") showed
that the clock-path slew repair after the tree built chains of buffers. Where
a net still had pins over 60 ps after its driver reached BUFx24, the repair
put a buffer halfway to the pins, and the next passes sized that buffer and
then put another behind it. Bank 3's read-clock upper net ended with three
buffers in series, and its 256 read registers were the latest of the block,
about 150 ps after the core_clk mean at SS. The two trials below change only
that repair and run the tree stage on the placement of the release run
(``3_place.odb`` of commit 17969a4), with four threads each.

Changes
-------

Trial A splits the pins of a net that is over the limit into groups at most
30 um across and gives each group a BUFx12 among its pins, or halfway along
the wire for a lone pin. Each net is given buffers once, and the nets that
the buffers drive are only sized after that, so no chain forms. Trial B is
trial A with every group's buffer halfway between the driver and the group.

Both trials also ran the global-route stage with a new step ahead of the repair.
It reads the core group means on global-route parasitics and puts delay
buffers at the roots of the early groups again, as the tree stage does on
placement estimates.

Results at the tree
-------------------

From ``4_1_cts.log`` and ``clock_groups.rpt`` of each run. Means and spreads
are core_clk at SS unless marked FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (17969a4)
     - trial A (groups, buffers among the pins)
     - trial B (groups, buffers halfway)
   * - slew repair buffers, nets left over 60 ps
     - 92, 26
     - 70, 46
     - 70, 21
   * - register latency, min to max (ps)
     - 481.2 to 669.7
     - 476.2 to 625.9
     - 474.8 to 625.0
   * - group 2 latest register (ps)
     - 669.7
     - 625.9
     - 625.0
   * - port registers against the mean (ps)
     - -35.4 to +96.7, 189 of 2,104 outside 47.1
     - -35.5 to +74.4, 24 outside
     - -35.7 to +64.1, 23 outside
   * - port registers at FF (ps)
     - -23.3 to +63.0, 107 outside
     - -23.3 to +49.7, 3 outside
     - -23.2 to +41.6, 0 outside
   * - hold repair
     - stopped at its cap of 4,091 buffers, -29.0 ps left
     - 2,949 buffers, met (+9.4 ps)
     - 2,824 buffers, met (+9.9 ps)
   * - setup after the tree (flow constraints)
     - +2.1 ps
     - -1.0 ps
     - -1.3 ps
   * - worst register clock-pin slew
     - 113.3 ps at descriptor macro 0's clock pin
     - 113.3 ps, same pin
     - 113.3 ps, same pin

The chains were the cause of the late registers and of most of the hold
buffers. Without them the latest register comes 44 ps earlier, the port
registers outside the window fall from 189 to 23, and hold repair finishes
with 1,267 fewer buffers. Trial A leaves more nets over the limit, because a
buffer among distant pins still hangs the whole wire on the first driver.
Trial B shortens that wire and leaves 21 nets. The worst register clock pin
is the descriptor macro's, whose own buffer drives 64 um of wire, and no
version of this repair reaches it.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run (17969a4)
     - trial A
     - trial B
   * - wire, overflow
     - 922,344 um, 0
     - 920,365 um, 0
     - 916,774 um, 0
   * - core group means at SS before the new step (ps)
     - not measured
     - 572.0, 552.1, 578.3, 562.9
     - 575.3, 553.8, 574.4, 560.0
   * - after the new step (ps)
     - no such step
     - 572.0, 588.4, 578.3, 581.4 (3 buffers)
     - 575.3, 570.8, 574.4, 578.4 (2 buffers)
   * - setup and hold before the repair (flow constraints)
     - -61.3 ps, -67.6 ps
     - -91.4 ps, -60.1 ps
     - -59.9 ps, -93.3 ps
   * - repair
     - 415 slew buffers, 340 hold buffers
     - 397 slew buffers, 10 hold buffers
     - 379 slew buffers, 136 hold buffers
   * - setup and hold after the repair
     - +0.3 ps, -4.8 ps
     - -1.7 ps, +0.4 ps
     - +2.9 ps, -27.0 ps

On global-route parasitics the group means were 21.5 to 26.2 ps apart
before the step. In trial A the step rounded a gap of 26.2 ps to two
buffers of about 18 ps each and overshot group 1 by 10 ps, so the spread
went from 26.2 to 16.4 ps. Trial B rounds a gap up only past 0.7 of a step,
and its spread went from 21.5 to 7.6 ps.

Trial B's repair left a hold miss of -27.0 ps on the flow constraints, which
load both corners and leave scan_en free, at the scan input of bank 3's
command register bit 6 (RSZ-0064, 1,015 endpoints before the repair). Trial
A met hold there. The cause was not traced in this round. It may be a shift
path that sign-off, one corner and one mode at a time, does not see, as with
the misses of section "Hold repair with both corners loaded" of run record
"Clock tree for the routed result", but that was not checked.

Trial B's hold miss traced
--------------------------

Read afterwards from trial B's global-route database at FF, one corner a
session with global-route parasitics, the miss is real and not an artefact
of the two-corner view. It is a scan hop on chain 18 from
``g_egress[2].u_egress.eg_data[83]`` to bank 3's ``command_data[6]/SI``,
15.9 um apart, through three hold buffers. The capture clock arrives 122.2
ps after the launch clock. A BUFx16f drives the clock net
``clknet_1_1__leaf_u_payload_buffer.g_bank[3].u_write_gate.gclk`` over 211.5
um of routed wire to 13 leaf buffers about 40 um east, which see 212 to 224
ps of slew at FF against the 60 ps limit. That net was already over the
limit after the tree (98 to 114 ps on placement estimates), and trial B's
repair put no buffer on it.

.. list-table::
   :header-rows: 1

   * - constraints
     - worst hold at FF at the scan input
   * - flow (both corners' figures alike)
     - -27.07 ps, 19 endpoints, all bank 3 scan inputs (TNS -355.2 ps)
   * - func
     - -27.07 ps, core_clk to core_clk
   * - shift, stock flip-flop Liberty
     - no path: the hop lies behind a functional clock gate

A hold-only repair of the stage's result, rerun in memory, met hold
everywhere with 95 buffers in an FF-only session and in a two-corner
session, and took setup to -1.22 ps in the latter (the flow had ended at
+2.87 ps). RSZ-0064 gives no reason for the flow's stop. The twelve other
failing endpoints behind bank 3's read-clock leaves were not traced.

The shift session shows a gap of the project's own checks. With scan_en
held at 1 on the functional clock gates' enable, the stock ASAP7 gate's
conditional arcs pass no rising edge, so 6,040 endpoints of the global-route
database are unconstrained in shift mode (3,572 of them scan inputs), and
flow/check_constraints.tcl does not count unconstrained endpoints in shift
mode. Sign-off times those hops in shift mode (it reported the release
layout's shift hold miss on one of them).

Outcome
-------

Trial B's repair and the global-route step entered the flow with the commit
that adds this record (52fec3c), since trial B ends the tree with the fewest nets over
the limit and the narrowest port-register spread. Neither trial was routed
in detail, so the effect on the routed tree, on the clock-pin slew at
sign-off and on the ECO stage is not known. The hold miss above is traced to
a write-gate clock net that the repair leaves over the slew limit.
Release 1.0 (commit 78a91f5) takes the repair without chains out again and
keeps the repair with chains, whose routed result the attempt at 17969a4
measured (run record "Release 1.0 run").
