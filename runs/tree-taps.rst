Clock tree from taps, and port registers in bands
=================================================

Release 1.0 left its open items on the core_clk tree: a stock tree per group
clock mux, repaired for slew after it was built, with the port registers
wherever the placer left them. This record covers the trials of the tree
and port bands of section Clock tree and section Port registers of the
specification, up to the tree stage and global route. Sign-off has not been
run on them.

Every trial ran on this machine from synthesis at four threads, with the
flow of the commit named in its row and the RTL of Release 1.0. The
Release 1.0 flow was run beside them to the same stages as the reference
(commit 4c515f4, the same flow as the release). Its figures repeat the
release run's where the release run gives them.

Changes
-------

Port registers. The 2,136 registers on port paths are set out in bands along
their edges after the placement that ignores the pins, the pins are placed
near them, and before the full placement each register moves to the free
place in its band nearest its own pin. They are held there while the rest of
the logic is placed and released afterwards. The scan chains are stitched
after the full placement.

Tree. Clock gates are cloned to leaf size (26 gates, 475 to 523 copies) and
made ICGx4. Each core group mux drives two root buffers, and these drive
four core taps and one tap per port band of the group, with a halfway
buffer on root wires over 60 um. The tree builder builds only below the taps
and the ring roots. After it, the gates of each leaf move onto a copy of the
leaf buffer fed one level higher, the SRAM clock buffers are fed from the
net above the gate's feed and stand halfway to the macro, each clock port
gets a pin buffer and a trunk buffer above the macro row, the clock-path
slew repair works to 45 ps at SS and gives a net at most one buffer, and
delay buffers at the early taps balance the taps to the latest one. The
global-route stage balances the taps once more before its repair.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (SS, ideal clocks)
     - Release 1.0 flow
     - trial 2 (groups before full placement)
     - trial 4
   * - flow setup WNS / hold WNS (ps)
     - -1.1 / +0.2
     - +30.3 / -0.2
     - -2.7 / +0.1
   * - shift setup / hold WNS (ps)
     - +804.0 / +3.7
     - +778.9 / +7.3
     - +794.5 / +0.9
   * - crossbar into egress 0 to 3 data registers, worst setup (ps)
     - +325, +239, +321, +271
     -
     - +231, +231, +187, +142
   * - egress 0 to 3 data registers to their outputs (ps)
     - +81, +81, +81, +74
     -
     - +298, +281, +268, +255
   * - port registers outside their band / farthest from a pin
     - not held
     - 0 / 81.1 um (first pass only)
     - 0 / 47.0 um
   * - utilization of the core less the keep-out
     - 53.0%
     - 53.1%
     - 53.1%

The crossbar's paths lose 40 to 130 ps with the egress registers at the
edges, and keep at least 142 ps at SS before the tree. The output paths gain
about 190 ps, since the egress registers now stand at their pins.

Trial 2 set the registers out by the skip-io placement alone, and the IO
placer then put some pins up to 81 um from their register. The second pass,
to each register's own pin, took the farthest to 47 um. A shared pin such as
cpl_ready reaches 135 registers, so a register's own pin is the one of its
pins that reaches the fewest port registers.

Tree stage and global route
---------------------------

Trial 5 (taps-5 in the table of run records) ran the flow of commit c02de7c
from synthesis, less the gate balance and with each SRAM clock buffer
a BUFx12 halfway to its macro. Its placement repeats trial 4's figures.
Trial 6 (taps-6) ran c02de7c itself from trial 5's placement, since the
placement scripts did not change between them. Figures are from the tree report (clock_groups.rpt and
clock_groups_grt.rpt) and the stage logs, at SS and FF with placement and
global-route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - Release 1.0 flow
     - trial 5
     - trial 6
   * - mean insertion SS / FF, tree stage (ps)
     - 543.3 / 321.6
     - 422.0 / 255.9
     - 427.2 / 258.8
   * - register spread SS / FF, tree stage (ps)
     - 189 / 126
     - 99.3 / 60.6
     - 81.1 / 34.0
   * - mean insertion SS / FF, global route (ps)
     - not recorded
     - 468.2 / 283.4
     - 466.2 / 282.1
   * - register spread SS / FF, global route (ps)
     - not recorded
     - 104.2 / 69.8
     - 70.5 / 47.0
   * - group means apart SS, tree stage / global route (ps)
     - 13.4 / 21.5
     - 3.3 / 3.9
     - 5.4 / 2.3
   * - port registers outside the 47.1 ps window SS / FF, tree stage
     - 189 / 107
     - 0 / 0
     - 0 / 0
   * - port registers from the mean SS, global route (ps)
     - not recorded
     - -37.7 to +9.6
     - -32.4 to +11.7
   * - worst tree-pin slew SS, tree stage / global route (ps)
     - 113.3 / not recorded
     - 68.1 / 94.1
     - 57.2 / 70.5
   * - tree pins over 45 ps at SS, tree stage / global route
     - not recorded
     - 10 / 54
     - 11 / 77
   * - clock-path slew buffers / tap delay buffers / gate delay buffers
     - 92 / none / none
     - 40 / 79 + 36 / none
     - 37 / 84 + 28 / 187
   * - hold buffers, tree stage / global route
     - 4,091 (capped) / not recorded
     - 3,525 / 333
     - 2,657 / 453
   * - setup / hold WNS after the tree stage (ps)
     - not recorded
     - -10.1 / +6.6
     - -11.8 / +5.5
   * - setup / hold WNS after global route (ps)
     - not recorded
     - -3.4 / +10.0
     - +2.0 / +8.7
   * - global-route overflow / wirelength
     - 0 / 922,344 um
     - 0 / 860,375 um
     - 0 / 861,850 um

The Release 1.0 column is that flow's tree stage run on this machine beside
the trials. Its global-route figures come from the run record "Clock-path
slew repair without chains", whose group spread at global route is 21.5 ps.

Against the budget of section Clock tree, trial 6 at global route meets the
mean insertion (466.2 ps against 490 at SS, 282.1 against 290 at FF), the
group means (2.3 ps against 15) and the port window (no register outside it,
the farthest 32.4 ps early at SS against the budget's 30). It misses the
global skew (70.5 ps against 60 at SS, 47.0 against 40 at FF) and the
tree-pin slew (70.5 ps against 45 at SS, 77 pins over 45 ps). The hold
buffers of the tree stage and global route, 3,110, stay under the 4,000
allowed.

Clock gates a stage early. The tree builder counts the clock gates of a
tap as sinks of another kind than its registers. It builds the gates' tree
from the tap net and hangs the registers behind a buffer of their own, one
stage deeper (CTS-0011, "for macros" and "for registers", on 7 of the 22
taps). The lift of the gates onto a copy of their leaf buffer then puts
their registers earlier still. In trial 5, 50 of the 501 gates had a
register mean more than 19 ps before the mean of all registers, and the
earliest gate's eight registers came 42 ps before their group's mean. The
latest gate's came 57 ps after it, behind a slew buffer that the repair put
on the 85 um from a leaf copy to that gate. The gate balance of trial 6
delays every gate that lies more than 9 ps before its tap's mean (91, 71 and
23 gates in three passes, 187 delay buffers) and feeds that slew buffer from
the net above. It took the spread at the tree stage from 99.3 to 81.1 ps at
SS and from 60.6 to 34.0 ps at FF, and the hold buffers of the tree stage
from 3,525 to 2,657.

What is left. The latest core_clk pins at SS are the two scan lockup
latches (472 ps at the tree stage) and registers of the CSR block (460 ps). The worst tree pins at global route are the shift clock
gates and counters at the south-west corner, fed over 43 um from the
test_clk trunk by one slew buffer, and in trial 5 the group 0 ring mux. In
both trials the tree stage leaves that mux at 31, 46 um, 66 um from the
ring_clk trunk buffer, although the tree code places it beside the core
muxes and the other three ring muxes stay there. What moves it was not
traced. Neither trial repairs clock-path slew after global route,
so the ECO stage's sizing is the only repair those pins get. A sizing pass
on global-route estimates ahead of the tap balance was tried on trial 6's
tree database (trial 7). It sized 14 drivers in two passes, and the tap
balance's first insert_buffer then stopped the stage with EST-0104
(inconsistent parasitics state), as the ECO stage had found for
insert_buffer after a swap. It is not in the flow.

Ring muxes held through the tree builder
----------------------------------------

The tree builder moves the driver of a root net that it is given to the
centre of that net's sinks. It took group 0's ring mux from beside the core
muxes to 25, 46 um (31, 46 after legalization), among the ring registers,
about 100 um from where the ring_clk and test_clk trunks end. The flow now
holds the four ring muxes FIRM while the tree builder runs and releases them
after it. Trial 8 ran the flow of trial 6 with this change from trial 5's
placement.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - trial 6
     - trial 8
   * - ring 0 delay buffers to its core group's mean
     - 16
     - 7
   * - register spread SS / FF, global route (ps)
     - 70.5 / 47.0
     - 74.5 / 46.9
   * - worst tree-pin slew at global route (ps)
     - 70.5 (shift clock gates)
     - 83.3 (ring chain)
   * - tree pins over 45 ps at global route
     - 77
     - 68
   * - setup / hold WNS after global route (ps)
     - +2.0 / +8.7
     - -0.3 / +4.3

The mux now stays where the specification puts it, and the ring chain is
half as long. Its worst pin has moved rather than gone: the chain's last
delay buffer, a BUFx2 at the mux, now drives the 58 um of the ring root to
the tree's first buffer, 77.4 ps at SS at the tree stage and 83.3 ps at
global route. A BUFx12 in that place, or the chain on the mux's test_clk
input, should remove it and was not tried. The flow keeps the held muxes.

Routed base layout of trial 5
-----------------------------

Trial 5 was routed on although its global-route figures missed the skew
budget, to see whether the bands and the new tree route and how far the
base layout stands from sign-off before any ECO. ``make final`` routed it
with 0 router markers after detailed routing (1 h 20 min 51 s at eight
threads, 29.4 GB peak), 735,748 um of wire against the Release 1.0 base
layout's 786,993 um. The figures below are from ``flow/final_timing.tcl``
and ``flow/cts_report.tcl`` on the extracted parasitics, one corner a
session, and from ``make check-clock-slew`` and ``make check-final`` on the
same database.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (routed base layout)
     - Release 1.0
     - trial 5
   * - func setup WNS SS / hold WNS FF (ps)
     - -37.9 / -4.7
     - -1.1 (TNS -2.1) / +1.8
   * - shift hold WNS FF (ps)
     - not recorded
     - +1.4
   * - mean insertion SS / FF (ps)
     - 535.4 / not recorded
     - 461.7 / 281.2
   * - register spread SS / FF (ps)
     - 201.2 / 138.5
     - 107.6 / 69.7
   * - group means apart SS (ps)
     - 37.6
     - 9.4
   * - port registers from the mean SS, outside the window
     - up to +104.0, 199 of 2,104
     - -26.2 to +16.3, none
   * - worst register clock-pin slew SS (ps)
     - not recorded (65.9 at TT, sign-off)
     - 47.1
   * - clock pins over 60 ps SS / TT / FF, func
     - 51 / 30 / 32
     - 1 / 1 / 1
   * - hold buffers, share of cell area
     - 6,464, 5.47%
     - 4,997, 4.40%
   * - cells / utilization
     - 68,185 / 55.0%
     - 66,401 / 54.7%

The Release 1.0 column gives its base layout's timing, wire and group means
and its ECO layout's other figures (from the integration manual, sign-off
and ``make check-final`` of the release run), since the base layout's were
not recorded. The ECO adds cells and hold buffers, so those two rows of
trial 5 will grow after its ECO.

The one clock pin over 60 ps is the A1 input of group 0's ring mux (95.1 ps
at SS, 89.2 at TT), the mux that the tree builder moved away from the
ring_clk trunk. Shift mode has none over 60 ps (worst 58.4 ps at SS).
``make check-final`` met every target, with the 2,136 port registers in
their bands, the farthest 47.0 um from its pins. The 107.6 ps of spread at
SS comes from the two outlying gates of trial 5 that trial 6's gate balance
treats, so trial 6 routed should read lower. That route was not run.

Sign-off's slack, clocks, electrical and parasitics checks were run on the
same layout (``signoff run signoff/trowel_mrb.toml -D flow=... -D
layout=base --only slack,clocks,electrical,parasitics``), with Release 1.0's
pending rows still in place:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 232 s
           fail slew/func/SS: 68 pins over; worst g_egress[1].u_egress.eg_hdr[15]$_DFF_P_/SE 0.4321 ns (at most 0.32)
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   PASS  parasitics   3 of 3 items passed, 233 s
   FAIL  slack        35 of 39 items passed, 234 s
           fail setup/func/SS: -0.001068 ns (at least 0), g_egress[3].u_egress.stage_bank[0][4]$_DFF_P_/QN to
                g_egress[3].u_egress.eg_data[85]$_DFF_P_/D; 2 of 21114 endpoints miss, by 0.002132 ns in all
           fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
   FAIL  clocks       25 of 27 items passed, 2416 s
           fail pending/slew/*: nothing fails under the pending row trowel_mrb:clocks:slew/*: remove the row
           fail pending/port_skew/*: nothing fails under the pending row trowel_mrb:clocks:port_skew/*: remove the row

Port skew and clock-pin slew pass at every corner, and hold is met at FF in
both modes, so the five pending rows of those items no longer describe this
flow and were removed, with the project's group-latency row (9.4 ps against
20). The setup miss is a crossbar path into an egress 3 data register, the
risk that section Port registers of the specification names, by 1.1 ps before
the ECO's repair. The data slew misses are the scan enable of the egress 1
registers in the east band and are the kind that the ECO stage's
repair_design cleared in Release 1.0 (76 to 0). The scan inputs had lost
their port buffers because the ports are buffered before global placement
and the stitch now comes after it. The stitch now gives each scan input a
BUFx2 (trial 9, placement only: every scan_in port drives only its buffer).

.. image:: img/tree-taps-routed-clock.png
   :alt: clock tree of trial 5 on its routed base layout, by group

ECO in one corner a session
---------------------------

An ECO stage that repairs setup and slew in a session with only the slow
corner loaded and hold in one with only the fast corner, and then routes only
the nets it touched, was tried on a copy of trial 5's routed base layout at
four threads. The hold session read a copy of the base SPEF without the 91
nets that the setup session had changed, so that changed and new nets kept
their global-route estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - step
     - time
     - peak memory
     - result
   * - setup session at SS
     - 447 s
     - 3.8 GB
     - setup WNS -1.9 to +17.4 ps, data slew misses 68 to 0, 43 cells added, 6 resized
   * - hold session at FF
     - 311 s
     - 3.5 GB
     - hold WNS +0.6 to +10.0 ps, 222 cells added, 537 nets touched in both sessions
   * - route of the touched nets
     - stopped at 92 min
     - 27.7 GB
     - 11,245 nets (537 touched and 10,708 with a pin within 1.5 um of a changed cell); pin access 8.4 min, iteration 0 42.2 min (20,484 markers), iteration 1 39.9 min (1,391 markers)

The first hold session stopped at the end of its incremental global route
with GRT-0116 (overflow), and ran through with -allow_congestion, 57
overflows at most 2 in a global-route cell. The route was stopped at the
start of its third iteration because it was slower than a route of every net
(1 h 21 min for all of detailed routing at eight threads). The halo of
1.5 um, which covers the two DRT-1231 cases seen so far (1.35 and 4.7 um
from a new cell), adds about 20 nets to every touched net. Another flow and
sign-off runs shared the machine. The extraction, the last pass on routed
parasitics, the timing after and the GDS were not reached. The stage is not
in the flow, which keeps Release 1.0's ECO with every net routed again. Its
shift-mode timing sessions now use the shift constraints with the clock
gates' case values.

Time and memory at four threads for placement and at eight for the tree and
global route (trial 5, from the stage logs): synthesis 3 min 21 s (0.45 GB),
floorplan 1 min 53 s (0.9 GB), placement about 24 min over its steps (1.7 GB
at most), tree stage 35 min 18 s (4.8 GB), global route with its repair
36 min 34 s (5.6 GB). Trial 6 took 44 min 22 s for the tree stage (5.0 GB)
and 46 min 46 s for global route (5.6 GB) at four threads.

.. image:: img/tree-taps-clock.png
   :alt: clock tree of trial 6 at global route, by group

.. image:: img/tree-taps-units.png
   :alt: standard cells of trial 6 at global route, by unit
