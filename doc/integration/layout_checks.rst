.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Checks of the final layout
   :header-rows: 1

   * - check
     - result
     - figure
     - source
   * - flow/check_floorplan.tcl
     - pass
     - keep-out 25 x 25 um at the northeast corner is empty
     - build/integration-rel/integration-work/check_floorplan.log:1
   * - flow/check_floorplan.tcl
     - pass
     - utilization 55.0% of the core less the keep-out (21955 of 39893 um2), window 50% to 60%, target 53%
     - build/integration-rel/integration-work/check_floorplan.log:2
   * - flow/check_floorplan.tcl
     - pass
     - 1743 signal pins on their sides
     - build/integration-rel/integration-work/check_floorplan.log:3
   * - flow/check_floorplan.tcl
     - pass
     - macro row: 4 bank pairs MY/R0 west to east, descriptor pair MY stacked at the east end, east channel 15.00 um
     - build/integration-rel/integration-work/check_floorplan.log:4
   * - flow/check_floorplan.tcl
     - pass
     - routing layers M2 to M7, pins and signal wires on M7 or below
     - build/integration-rel/integration-work/check_floorplan.log:5
   * - flow/check_floorplan.tcl
     - pass
     - 32 chains, 8 a group, lengths 302 to 303 (0.33%), 9692 scan flops each on one chain, 2 lockup latches
     - build/integration-rel/integration-work/check_floorplan.log:6
   * - flow/check_cells.tcl
     - pass
     - Vt mix of 68185 cells: LVT 64784 (95.0%), SLVT 3401 (5.0%), RVT 0, SLVT at most 28%
     - build/integration-rel/integration-work/check_cells.log:1
   * - flow/check_cells.tcl
     - pass
     - hold buffers: 6464 of 499.8 um2, 5.47% of the standard-cell area of 9139.9 um2, under 8%
     - build/integration-rel/integration-work/check_cells.log:3

check_floorplan: all targets met; check_cells: all targets met
