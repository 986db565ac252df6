Trowel-MRB integration
======================

Trowel-MRB is delivered as the flat hard block ``trowel_mrb``, a rectangle of
220.00 x 187.92 um in ASAP7 with its origin at the southwest corner. The ten
SRAM macros form one row along the south edge, and the logic fills the area
above them. The ingress and completion channels leave on the west edge,
egress ports 0 and 1 on the east edge, egress ports 2 and 3 on the north
edge, and the clocks, resets, register ring and test ports on the south edge.
A 25 um square at the northeast corner is kept free for the die's process
and thermal monitor. The block is supplied from VDD and VSS bumps on a 50 um
grid, and its own supply pins are M9 straps under the bump pads.

The top-level owner receives the views below, which ``make handoff`` writes
to ``build/handoff/`` and ``make handoff-check`` reads back with the tools a
top uses.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - file
     - view
     - contents
   * - trowel_mrb.gds
     - layout
     - the final layout
   * - trowel_mrb.v
     - netlist
     - the routed netlist with the scan chains stitched
   * - trowel_mrb.lef
     - abstract
     - signal pins, supply pins, obstructions and the keep-out property
   * - trowel_mrb_func_ss.lib, trowel_mrb_func_ff.lib
     - timing model
     - func mode at SS and at FF
   * - trowel_mrb_ss.spef, trowel_mrb_ff.spef
     - parasitics
     - every net of the block, one file per corner
   * - trowel_mrb_func.sdc, trowel_mrb_shift.sdc
     - constraints
     - both modes as the block was timed, for flat use
   * - trowel_mrb_scan_chains.txt
     - chain description
     - every element of the 32 chains in shift order
   * - manifest.json
     - manifest
     - size, sha256 and command of every file, and the database and commit they came from

The block is not signed off. The figures in this manual come from the first
full pass (run record "First full pass to GDS and sign-off", layout of commit
57e0272) and from the views built on its layout (run record "Hand-off views
on the first pass's layout"), unless a table names another run. The release
run will replace them. The flow has changed since the first pass in the
clock tree (run record "Clock tree for the routed result"), in the supply
mesh and in a 1.08 um gap between the descriptor macros, so pin positions,
insertion delays and the M9 supply pins will move. Figures that rest on the
typical-only SRAM views are marked (estimate).

Outline
-------

The outline below is that of the first pass, read from its ``6_final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - extent (um)
   * - die
     - 0 to 220.00 by 0 to 187.92
   * - core
     - 1.08 to 218.92 by 1.08 to 186.84
   * - keep-out
     - 195.00 to 220.00 by 162.92 to 187.92
   * - macro row
     - 13.436 to 203.916 by 1.104 to 85.104
   * - openings of the south edge between macros
     - 1.08 to 13.436 (west end), 30.156 to 40.156 (bank 0), 73.596 to 83.596 (bank 1), 117.036 to 127.036 (bank 2), 160.476 to 170.476 (bank 3), 203.916 to 218.92 (east channel)

Pins
----

Every signal pin is a 0.024 um wide, 0.084 um deep rectangle at the die
edge, on M4 on the west and east edges and on M5 on the north and south
edges. The flow holds each group of ports to its own region, and the pin
placer chooses the order within it.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 42

   * - ports
     - edge
     - layer
     - region allowed
   * - ing_*, cpl_*
     - west
     - M4
     - the whole edge
   * - eg0_*, eg1_*
     - east
     - M4
     - from 2 um above the macro row to 2 um below the keep-out
   * - eg2_*, eg3_*
     - north
     - M5
     - from 2 um east of the west corner to 2 um west of the keep-out
   * - clocks, resets, ring_*, scan_*, test_clk
     - south
     - M5
     - the parts of the edge not behind a macro

The tables below give the placed pins of the first pass (1,743 signal pins,
read from its ``6_final.odb``). Positions are pin centres, measured along the
edge from the die origin. The bits of one bus are not placed in index order,
and the buses of one interface are interleaved, so the LEF abstract is the
reference for each pin. The minimum pin pitch is 0.096 um.

The west edge holds the ingress and completion pins on M4, between 67.884
and 122.700 um in y.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - port
     - bits
     - span (um)
   * - ing_hdr
     - 64
     - 67.884 to 108.300
   * - ing_data
     - 256
     - 69.900 to 99.276
   * - ing_last
     - 1
     - 97.740
   * - ing_valid
     - 1
     - 110.700
   * - ing_ready
     - 1
     - 111.084
   * - cpl_valid
     - 1
     - 117.708
   * - cpl_tag
     - 6
     - 118.188 to 122.700
   * - cpl_error
     - 1
     - 118.764
   * - cpl_ready
     - 1
     - 119.532

The east edge holds egress ports 0 and 1 on M4. Port 0 spans 87.180 to
125.484 um in y and port 1 106.380 to 150.444 um.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - port
     - bits
     - span (um)
   * - eg0_data
     - 256
     - 87.180 to 125.484
   * - eg0_ack_tag
     - 6
     - 99.660 to 104.172
   * - eg0_ack_valid
     - 1
     - 100.044
   * - eg0_hdr
     - 64
     - 109.356 to 124.620
   * - eg0_valid
     - 1
     - 109.452
   * - eg0_last
     - 1
     - 116.652
   * - eg0_credit
     - 1
     - 121.356
   * - eg1_data
     - 256
     - 106.380 to 144.684
   * - eg1_ack_tag
     - 6
     - 109.836 to 125.100
   * - eg1_credit
     - 1
     - 112.524
   * - eg1_ack_valid
     - 1
     - 119.436
   * - eg1_hdr
     - 64
     - 128.364 to 150.444
   * - eg1_last
     - 1
     - 146.412
   * - eg1_valid
     - 1
     - 148.236

The north edge holds egress ports 2 and 3 on M5, with positions in x. The
data buses of both ports spread over the whole edge, half of each west of
84 um, and the headers and controls gather at the east end.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - port
     - bits
     - span (um)
   * - eg2_data
     - 256
     - 2.412 to 192.876
   * - eg2_credit
     - 1
     - 99.468
   * - eg2_last
     - 1
     - 146.316
   * - eg2_valid
     - 1
     - 150.444
   * - eg2_hdr
     - 64
     - 156.780 to 192.972
   * - eg2_ack_valid
     - 1
     - 165.612
   * - eg2_ack_tag
     - 6
     - 165.036 to 170.028
   * - eg3_data
     - 256
     - 2.028 to 192.492
   * - eg3_credit
     - 1
     - 127.596
   * - eg3_valid
     - 1
     - 132.588
   * - eg3_last
     - 1
     - 146.700
   * - eg3_hdr
     - 64
     - 147.948 to 192.780
   * - eg3_ack_valid
     - 1
     - 148.236
   * - eg3_ack_tag
     - 6
     - 161.964 to 185.772

The south edge holds the remaining pins on M5, with positions in x. The
clocks, resets, ring and static test pins lie together in the opening of
bank 1, scan_en lies at the west end, and the scan ports are spread over
every opening.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - port
     - position (um)
   * - core_clk
     - 81.036
   * - test_clk
     - 81.132
   * - scan_phase[1], scan_phase[0]
     - 81.228, 81.324
   * - scan_mode
     - 81.516
   * - ring_tx_valid
     - 81.612
   * - ring_tx_data[7] to [0]
     - 81.708 to 82.380
   * - ring_rx_valid
     - 82.476
   * - ring_rx_data[7] to [0]
     - 82.572 to 83.244
   * - ring_rst_n
     - 83.340
   * - ring_clk
     - 83.436
   * - core_rst_n
     - 83.532
   * - scan_en
     - 1.836

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - opening
     - span (um)
     - scan_in
     - scan_out
   * - west end
     - 1.452 to 2.028
     - 0, 2, 4
     - 1, 3
   * - bank 0
     - 31.212 to 40.140
     - 6, 8, 10, 12, 14
     - 5, 9, 11, 13
   * - bank 1
     - 73.644 to 81.420
     -
     - 7, 15
   * - bank 2
     - 117.036 to 127.020
     - 1, 3, 5, 7, 9, 11, 13, 15, 16, 18, 20, 22, 24, 25, 26
     - 0, 2, 4, 6, 8, 10, 12, 14, 17, 19, 21, 23, 24, 25, 26
   * - bank 3
     - 160.524 to 170.412
     - 27, 28, 29, 30
     - 27, 28, 29, 30
   * - east channel
     - 203.916 to 218.124
     - 17, 19, 21, 23, 31
     - 16, 18, 20, 22, 31

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - clock
     - source
     - period
     - mode
   * - core_clk
     - port
     - 941.17 ps
     - func
   * - ring_clk
     - port, asynchronous to core_clk
     - 5.0 ns
     - func
   * - test_clk
     - port
     - 2.5 ns
     - shift
   * - shift_clk0 to shift_clk3
     - clock gates inside the block, from test_clk
     - 10 ns, shift_clk g rises on test_clk rising edges 4k + g
     - shift

Every clock has 28 ps of setup and 8 ps of hold uncertainty, and both SDCs
limit the slew on clock paths to 60 ps. Each port is timed with a BUFx2
driver, clock ports included, and each output with a 10 fF load.

core_clk reaches four group clock muxes at the centre of the register area
through one trunk, and each mux drives the core subtree of one scan group.
ring_clk drives the ring subtree, whose registers all lay in group 0 in the
first pass. In
shift mode each group's muxes select the group's shift clock instead.

The port budgets below count from the mean clock arrival at the block's
registers. The top therefore balances the neighbours' registers to the
core_clk pin of the block plus the core_clk mean, and to the ring_clk pin
plus the ring_clk mean. The insertion delays of the first pass follow, from
its final timing report (``clock_groups_final_func.rpt`` of ``make final``,
extracted parasitics), and sign-off gave the same means. They are the first
pass's and will be replaced by the release run's.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - tree and group
     - registers
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - core_clk, all groups
     - 9,599
     - 523.4, 475.5 to 670.0
     - 305.0, 264.8 to 426.5
   * - core_clk, group 0
     - 2,330
     - 530.4, 475.5 to 602.1
     - 299.3, 264.8 to 368.8
   * - core_clk, group 1
     - 2,423
     - 501.4, 490.8 to 513.4
     - 293.9, 286.6 to 301.8
   * - core_clk, group 2
     - 2,423
     - 552.9, 519.3 to 670.0
     - 327.1, 298.3 to 426.5
   * - core_clk, group 3
     - 2,423
     - 509.3, 495.4 to 528.5
     - 299.3, 289.9 to 316.6
   * - ring_clk, group 0
     - 100
     - 484.7, 482.7 to 486.8
     - 271.5, 269.8 to 273.5

The 2,104 core_clk port registers lay from 32.3 ps before to 78.7 ps after
the core_clk mean at SS and from 16.7 ps before to 63.9 ps after it at FF,
against a window of 47.1 ps (open item). The 91 ring_clk port registers lay
within 2.1 ps of the ring_clk mean (first pass sign-off). The tree of the
current flow gave core group means of 521.7 to 531.1 ps at SS and 312.8 to
315.2 ps at FF on placement estimates (run record "Clock tree for the routed
result", trial fp2).

In shift mode test_clk runs at 2.5 ns and each group shifts at 100 MHz, a
quarter of the shift period after the group before it. The first test_clk
rising edge after scan_mode rises clocks group 0, and no edge clocks two
groups. scan_phase shows the group that the next rising edge clocks, and it
is 0 while scan_mode is low. The shift-clock insertion delays below count
from the test_clk rising edge at the port that clocks the group (first pass,
``clock_groups_final_shift.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - clock
     - registers timed
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - shift_clk0
     - 644 (544 core, 100 ring)
     - 562.7, 557.6 to 605.5
     - 385.3, 382.3 to 394.6
   * - shift_clk1
     - 2,423
     - 391.3, 380.7 to 403.3
     - 292.1, 284.8 to 300.1
   * - shift_clk2
     - 625
     - 594.5, 586.0 to 623.1
     - 411.1, 400.6 to 433.9
   * - shift_clk3
     - 2,423
     - 396.4, 382.5 to 415.6
     - 296.5, 287.0 to 313.7
   * - test_clk, phase counter
     - 2
     - 140.6
     - 66.6

The means of shift_clk0 and shift_clk2 cover only part of their groups. In
a shift-mode timing session on the first pass's database with
``constraints/shift.sdc``, 3,584 clock pins of groups 0 and 2 (1,786 and
1,798) had no rising-edge arrival of their shift clock. The two that were
traced receive only the falling edge, through a functional clock gate. The
shift simulation clocks every element of those groups on its own edge, so
the gap lies in the timing analysis, and it is not yet explained. Sign-off
read the four shift-clock means 38 to 41 ps later at SS and 41 to 43 ps
earlier at FF than this report.

Port budgets
------------

Every functional port is registered at the block edge. The outside share of
the period is set in the SDC against the mean register arrival of the port's
clock, and the inside budget is the period less the outside share and 28 ps
of setup uncertainty. Minimum input and output delays are 0 except on
scan_in.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 12 32

   * - ports
     - clock
     - outside, max / min (ps)
     - inside (ps)
     - registers behind them
   * - ing_valid, ing_hdr, ing_data, ing_last in, ing_ready out
     - core_clk
     - 376 / 0
     - 537
     - skid and ingress registers, ing_ready register (u_ingress)
   * - cpl_ready in, cpl_valid, cpl_tag, cpl_error out
     - core_clk
     - 376 / 0
     - 537
     - completion output registers (u_completion)
   * - egN_valid, egN_last, egN_hdr, egN_data out
     - core_clk
     - 470 / 0
     - 443
     - egress registers, 322 a port (g_egress[N].u_egress)
   * - egN_credit, egN_ack_valid, egN_ack_tag in
     - core_clk
     - 470 / 0
     - 443
     - credit and acknowledgment input registers, 8 a port (g_egress[N].u_egress)
   * - ring_rx_valid, ring_rx_data in, ring_tx_valid, ring_tx_data out
     - ring_clk
     - 1,750 / 0
     - 3,222
     - ring node (u_ring_node)
   * - scan_in of group g
     - shift_clk g
     - 2,000 / 200
     - 7,972
     - first flop of each chain
   * - scan_out of group g
     - shift_clk g
     - 2,000 / 0
     - 7,972
     - last flop of each chain, through a BUFx2
   * - scan_phase
     - test_clk
     - 1,000 / 0
     - 1,472
     - phase counter (u_shift_clock)

The functional ports are false paths in shift mode and the scan ports in func
mode. core_rst_n and ring_rst_n are asynchronous. Their paths to the first
stages of the reset synchronizers are bounded to 941.17 ps and have no hold
check. scan_mode and scan_en are constant within a mode.

The egress ports have the smallest inside budget, and a port register
clocked after the mean loses the difference. On the first pass three eg1_data
outputs missed their budget by up to 16.6 ps at SS, where the egress 1 data
registers were clocked 79 ps after the mean. Func hold at FF missed by up to
8.1 ps on 64 endpoints, worst at the eg2_ack_tag inputs, where a late register
clock meets the zero minimum input delay (first pass sign-off, open items).

Resets
------

core_rst_n and ring_rst_n are asynchronous at the pins and are synchronized
inside the block by two-flop synchronizers, each in its own domain. core_rst_n
is also synchronized into the ring domain. Both clocks must run during a
reset, and each reset must be held low for at least 40 ns, which is eight
ring_clk cycles and 42 whole core_clk cycles. The release needs no timing
against either clock. The visible effect of each reset is tabulated in the
interface manual, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - rule
     - core_rst_n
     - ring_rst_n
   * - minimum low time
     - 40 ns
     - 40 ns
   * - neighbours reset with it
     - the network-on-chip port and the four adapters
     - none
   * - silence after release
     - no beat, credit or acknowledgment until three core cycles after core_rst_n rises
     - the ring's master sends no byte until three ring cycles after ring_rst_n rises
   * - first transfer accepted
     - the first beat with ing_ready high, four or five core cycles after the release at the pin
     - a request whose first byte arrives in the first ring cycle after the quiet time
   * - state cleared
     - every line, tag, queue, credit counter and register
     - the ring node's frame in progress, no register

Around a core reset the neighbours must do the following:

1. The top drives the resets of the network-on-chip port and of the four
   adapters from core_rst_n, so that they are reset with the core.
2. After the release none of them sends a beat, a credit or an
   acknowledgment for three core cycles.
3. An adapter returns no credit for beats sent before the reset.
4. An adapter discards acknowledgments for copies sent before the reset.
5. Software writes EGN_DEPTH of every port after each core reset. The
   credit counters are zero after the reset, and a port sends nothing until
   the first write loads its counter.

During a core reset the ring node keeps forwarding and answers frames
addressed to the block with ERR. A ring reset alone leaves the core and its
traffic running.

Rule 4 closes a window that the block cannot close itself. An acknowledgment
from before a core reset that arrives after its tag has been reused is
rejected only while the new copy has not yet left its port. Once the new copy
has left, the old acknowledgment cannot be told from the new one. The window
remains a stated limitation of the block.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - core_clk and ring_clk run, test_clk is held low
   * - shift
     - 1
     - 1
     - test_clk runs at 2.5 ns, and every register is clocked by one of the four shift clocks

scan_mode and scan_en are constant within a mode, and only these two modes
are constrained and signed off. test_clk must be held low from 10 ns before
until 10 ns after every change of scan_mode, because the phase counter is
cleared asynchronously while scan_mode is low. If core_clk or ring_clk runs
during the change, a group clock can see a short pulse, so register contents
are not defined after a return to func, and both resets must be applied
before functional operation.

The 32 chains form four groups of eight, chain c in group c / 8, with
scan_in[c] and scan_out[c]. Each chain shifts on its group's clock, so one
shift of every chain takes four test_clk cycles. With the first pass's
longest chain of 303 flops, a full load takes 1,212 test_clk cycles, 3.03 us
at 2.5 ns.

The chain description (``trowel_mrb_scan_chains.txt``) is written by
``flow/scan_stitch.tcl``. Lines that begin with ``#`` are comments. Each
chain starts with one line::

    chain C group G scan_in PORT scan_out PORT length N out_parity P

followed by one indented line per element, in shift order from scan_in to
scan_out::

    kind instance cell tree inverts parity_after

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - field
     - meaning
   * - length
     - number of flops in the chain, which is the number of shifts from scan_in to scan_out
   * - out_parity
     - 1 when scan_out carries the complement of the bit shifted in at scan_in, 0 when it carries the bit itself
   * - kind
     - flop, or latch for a lockup latch
   * - instance, cell
     - instance name in the netlist, without escapes, and its cell (SDFHx1 for a flop, DLLx1 for a lockup latch)
   * - tree
     - core or ring, the subtree of the group that clocks the element
   * - inverts
     - 1 when the element inverts the scan data (every SDFHx1, whose scan output is QN), 0 otherwise
   * - parity_after
     - the inversion from scan_in to the element's output, 0 or 1

A lockup latch (DLLx1, transparent while the launching clock is low) stands
wherever a chain passes between the core and ring subtrees of its group, and
adds no shift. The first pass has 32 chains of 302 to 303 flops, 9,692 flops
in all (9,595 on core subtrees and 97 on the ring subtree), and two lockup
latches, in chains 6 and 7.

On the first pass the staggered shift simulation of the final netlist passed
(``make scan-sim``). Sign-off gave +820.3 ps of setup slack in shift at SS and
a hold miss of 5.7 ps at FF on the write data of descriptor macro 0 (open
item, estimate). The shift power case (``signoff run
signoff/trowel_mrb_shift.toml --only power,ir``, 2,000 test_clk edges of
random scan data) gave 38.7 mW and a static drop of 1.37% (VSS 9.6 mV, VDD
7.1 mV) on the first pass's mesh (estimate). Capture and the return from
shift mode are neither constrained nor simulated.

Power
-----

The block assumes the bump map below, with the origin at the die's southwest
corner. Each bump lands on a 16 um square pad centred on it, and no bump lies
over the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 25, 75, 125, 175
     - 25, 75, 125, 175
     - 16
   * - VSS
     - 50, 100, 150, 200
     - 50, 100, 150
     - 12

A bump feeds the block's M9 straps of its own rail inside its pad, and those
strap segments are the VDD and VSS pins of the LEF abstract, one port a
bump. The mesh of the current flow is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - layer
     - use
     - straps
   * - M1, M2
     - standard-cell rails
     - 0.018 um at a 0.54 um pitch
   * - M4
     - SRAM supply bars
     - joined to the M5 straps
   * - M5
     - straps
     - 0.12 um at a 5.4 um pitch
   * - M6
     - straps
     - 0.288 um at a 5.4 um pitch
   * - M7
     - straps
     - 0.544 um at a 10.8 um pitch
   * - M8
     - even mesh of both rails
     - 1.6 um, one VDD and one VSS strap in every 8 um
   * - M9
     - bump straps
     - three 1.6 um straps of each rail, 6.4 um apart, centred on each of the rail's bump columns

The first pass, and the views built on it, have the earlier mesh, with two
1.6 um straps of each rail under each bump line in M8 and M9.

Static drop is linear in current. The limit of 3% per rail at 1.25 times the
power of the larger workload is therefore 2.4% at the power itself, 16.8 mV of
0.70 V at the typical corner. The broadcast workload sets it, at 94.5 mW, of
which 57.9 mW is in the SRAMs (first pass sign-off, estimate). The block's
drop is computed with ideal supplies at its M9 pins under the pads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mesh and run
     - VDD
     - VSS
     - limit
   * - first pass mesh, broadcast, sign-off ir (estimate)
     - 16.0 mV (2.28%)
     - 22.0 mV (3.146%)
     - 16.8 mV (2.4%)
   * - current mesh, broadcast, flow/drop_estimate.py (specification, section IR drop, estimate)
     - 7.4 mV (1.06%)
     - 11.0 mV (1.57%)
     - 16.8 mV (2.4%)
   * - first pass mesh, shift, shift power case (estimate)
     - 7.1 mV (1.01%)
     - 9.6 mV (1.37%)
     - 16.8 mV (2.4%)

The model's VSS figure includes the 3.5 mV by which it read low against
sign-off on the first pass's mesh. Its VDD figure came within 0.2 mV of
sign-off there.

The drops of the block and of the top add, so the top's share of the 3% is
what the block leaves at 1.25 times its power. The block's own limit of 2.4%
is the whole 3% at that power, so at its limit the block leaves the top
nothing. At the current mesh's model figures the block takes 9.3 mV (1.32%)
on VDD and 13.8 mV (1.96%) on VSS at 1.25 times the broadcast power, which
leaves the top 11.8 mV (1.68%) on VDD and 7.3 mV (1.04%) on VSS for bumps,
package and supply (estimate). On the first pass's mesh the block took
2.85% on VDD and 3.93% on VSS at that power, which leaves 0.15% on VDD and
nothing on VSS.

Keep-out, layers and SRAM views
-------------------------------

The keep-out is the 25 um square at 195.00 to 220.00 by 162.92 to 187.92 um.
The block places no cell, pin, signal wire, supply wire or bump there, and
no pin within 2 um of its sides. The top places the die's process and
thermal monitor in it, beside the adapters that the monitor watches. On the
first pass ``make check-final`` found the keep-out empty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - nets
     - layers
   * - signals
     - M2 to M7 (M1 carries only cell pins and rails)
   * - clock nets
     - M4 to M7, with short pieces on M2 and M3 at the register clock pins
   * - supplies
     - rails on M1 and M2, straps on M5 to M7, meshes on M8 and M9
   * - macro obstructions
     - M1 to M4, so signals and the M5 to M7 straps pass over the macros

About half of the routed clock wire lies on M2 and M3, almost all of it in
pieces of a few um or less that reach the register clock pins on M1 (run
record "Clock tree for the routed result", section Clock wire by layer on
fp2).

The SRAM macros (fakeram_256x128 and fakeram_256x64) have one typical Liberty
view, which is used at every corner with 10% derates instead of 5%. Every
figure that rests on it is an estimate: timing on paths that start or end at
a macro, the macros' power (taken from their Liberty and the specified 3.0 mW
per 256x128 and 1.6 mW per 256x64 macro) and every drop figure.

Using the views
---------------

The Liberty model covers func mode only, at SS (``trowel_mrb_func_ss.lib``)
and at FF (``trowel_mrb_func_ff.lib``), in ps and fF. It was written by
``write_timing_model`` from the func SDC and the corner's SPEF, and its arcs
count from an ideal clock edge at the clock port, so they contain the block's
insertion delay. The model has no driving cell on any input. The top times
its own drivers into each input pin's capacitance as one lump, while the
model keeps the slew at the pin that the SDC's BUFx2 gives. The setup and hold
arcs carry the block's derates (5% on cells and nets, 10% on the SRAMs),
which ``write_timing_model`` leaves out and the hand-off flow adds back. The
top applies its own 5% derates to the model's delay arcs as to any cell, and
no derate to its setup and hold arcs. The FF view holds the earliest
clock-to-output and the SS view the latest, so the top checks hold on the FF
view. The SS view is about 19 ps optimistic for hold on the compared
outputs.

The port arcs of the first pass's views follow, for rising edges, in ps
against the clock edge at the port. They were read as a top reads them, with
BUFx2 drivers, a 10 fF load and 5% derates, and compared with the block's own
timing at the same corner (run record "Hand-off views on the first pass's
layout"). A negative setup means that the data may arrive after the edge at
the port. An input's hold arc contains the insertion delay less the input
path.

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 16 16

   * - port
     - arc
     - Liberty SS
     - Liberty FF
     - largest difference from the block, both corners
   * - ing_valid
     - setup, hold
     - -20.4, 376.3
     - 13.7, 231.8
     - 1.0
   * - ing_data[0]
     - setup, hold
     - -201.6, 346.4
     - -122.2, 205.7
     - 1.4
   * - eg2_credit
     - setup, hold
     - -293.9, 377.6
     - -186.9, 234.7
     - 6.4
   * - ring_rx_valid
     - setup, hold
     - 213.1, 325.7
     - 106.5, 196.0
     - 11.7
   * - ing_ready
     - clock-to-output
     - 808.8
     - 425.5
     - 0.6
   * - eg1_valid
     - clock-to-output
     - 747.0
     - 388.2
     - 1.4
   * - eg3_data[255]
     - clock-to-output
     - 791.7
     - 415.4
     - 0.6
   * - ring_tx_valid
     - clock-to-output
     - 720.9
     - 349.6
     - 1.2

The input differences come from the lumped pin capacitance (the ring_rx_valid
port net is 20 fF), and ``make handoff-check`` allows 15 ps at inputs and 2 ps
at outputs. The reset arcs of core_rst_n and ring_rst_n are plain setup arcs
as the tool wrote them, without derates, since the model ignores the
set_max_delay that bounds the reset paths. The top times the reset pins as
asynchronous inputs and disregards those arcs. The 32 scan_out pins are
untimed in func and keep the latest clock-to-output in both views.

There is no Liberty model of shift mode. In shift mode the scan ports are
timed against shift_clk0 to shift_clk3, which the block generates from
test_clk on clock gates inside it, and ``write_timing_model`` gives ports on
such clocks no arc. Only scan_phase would have one, against test_clk. The top
meets the scan port budgets of section Port budgets at the pins, and the
scan paths are timed flat.

The LEF abstract describes the block as a 220.00 x 187.92 um macro with the
1,743 signal pins of the layout. VDD has 16 ports and VSS 12, each the M9
strap segments under one bump pad. M1 to M7 are obstructed over the whole
die except the keep-out, and M8 and M9 only where the block has straps, the
rest of each M9 strap being obstruction. A LEF macro outline is a rectangle,
so a placer sees the keep-out as occupied. The keep-out is therefore also
given as a macro property, which the top reads to place the monitor::

    PROPERTY KEEPOUT "195.0 162.92 220.0 187.92" ;

The SDCs are the constraints of each mode as the block was timed, written by
``write_sdc`` with every value resolved. The port delays carry
``-reference_pin`` on the clock pin of the register nearest the mean arrival
(for example ``u_completion.sent[9][4]$_SDFFCE_PN0P_/CLK`` in the first pass),
and the shift clocks are generated on the clock gate outputs
``u_shift_clock.g_gate[g].u_gate.u_cell/GCLK``. Both name pins inside the
block, so the SDCs can be used only with the netlist and SPEF read flat, as
in a flat sign-off of the top, and never with the Liberty model. With the
model, the top uses its own constraints and the budgets of section Port
budgets.

The SPEF files cover every net of the block, one per corner. ASAP7 has one
set of extraction rules, so the SS and FF files differ only in their date
line. The 915 drivers without a load (912 dummy loads of the clock tree and
three ring-clock muxes) carry no parasitics.

``make handoff-check`` on the first pass read every view back without a
warning. The netlist with each SPEF and each SDC gave the worst slacks of the
flow's own final timing below. Sign-off, which extracts afresh, read -16.6 ps
for func setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - -18.9 ps
     - -2.6 ps
     - +159.9 ps
     - -6.7 ps
   * - shift
     - +820.3 ps
     - +28.3 ps
     - +876.5 ps
     - +3.5 ps

Known limitations
-----------------

At most 64 of the 512 buffer lines hold data at once, because a line lives
within its tag and at most 64 tags are outstanding. Each parity takes its
lowest free line, so the upper lines of the buffer stay unused. On the bench
no line above 129 was taken (run record "Bench tests for the surviving
mutants").

An acknowledgment from before a core reset that arrives after its tag's new
copy has left cannot be told apart. Only the adapters' reset rule (section
Resets, rule 4) closes that window.

Register contents are not defined after a return from shift mode, and both
resets must be applied before functional operation. Capture and the return
from shift mode are neither constrained nor simulated.

An adapter offers at most 255 beats of space, since the credit counter is
eight bits wide. egN_data is not specified on the beat of a snoop.

The SRAM views are typical only, so timing through the macros, power and
drop are estimates.

The block is not signed off. The first whole sign-off run gave SIGNOFF FAIL,
and every miss stands in ``signoff/pending`` with its figure. All rows come
from the run record "First full pass to GDS and sign-off" except the mutant
score, which comes from the run record "Bench tests for the surviving
mutants".

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - item
     - figure
     - limit
   * - mutants
     - 22 of 30 caught, seven of the survivors in logic that no input reaches since at most 64 lines hold data
     - 26 of 30
   * - core group latencies
     - means 51.5 ps apart at SS (501.4 to 552.9 ps) and 33.2 ps at FF after routing, 13.9 and 3.5 ps after the tree
     - 20 ps
   * - setup, func, SS
     - -14.8 ps, 24 of 20,638 endpoints, ingress header registers into reference counts
     - 0
   * - output setup, func, SS
     - -16.6 ps, 3 of 1,306 endpoints, eg1_data
     - 0
   * - hold, func, SS
     - -1.3 ps, 2 endpoints, ing_data into the skid register
     - 0
   * - hold, func, FF
     - -8.1 ps, 64 endpoints, worst at the eg2_ack_tag inputs
     - 0
   * - hold, shift, FF
     - -5.7 ps, 5 endpoints, write data of descriptor macro 0 (estimate)
     - 0
   * - data slew
     - 118 pins over at SS (worst 456.7 ps), 12 at TT, 18 at FF, both modes, mostly bank and descriptor command registers
     - 320 ps
   * - clock-pin slew
     - 241.8 ps at TT, 196 of 9,699 pins over
     - 60 ps
   * - port registers against the mean
     - 78.7 ps, 18 of 2,104 at SS, 11 at TT, 1 at FF
     - 47.1 ps
   * - routing
     - one M4 spacing marker where descriptor macro 1's sram_rdata[0] pin meets descriptor macro 0's obstruction at (203.904, 43.128) um
     - no marker
   * - static drop, VSS
     - 3.146% (22.0 mV) at (38.9, 75.6) um, broadcast workload (estimate)
     - 2.4%

The current flow addresses the descriptor macro gap, the supply mesh and the
clock tree, but no run record yet takes it through detailed routing and
sign-off.
