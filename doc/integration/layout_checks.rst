.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Checks of the final layout
   :header-rows: 1

   * - check
     - result
     - figure
     - source
   * - flow/check_floorplan.tcl
     - pass
     - keep-out 25 x 25 um at the northeast corner is empty
     - build/integration-figures/integration-work/check_floorplan.log:1
   * - flow/check_floorplan.tcl
     - pass
     - utilization 54.7% of the core less the keep-out (21816 of 39893 um2), window 50% to 60%, target 53%
     - build/integration-figures/integration-work/check_floorplan.log:2
   * - flow/check_floorplan.tcl
     - pass
     - 1743 signal pins on their sides
     - build/integration-figures/integration-work/check_floorplan.log:3
   * - flow/check_floorplan.tcl
     - pass
     - 2137 port registers in their bands (7.2/8.64/5.4/10.8 um deep), farthest 48.5 um from its pins (g_egress[3].u_egress.eg_data[26]$_DFF_P_), limit 50 um
     - build/integration-figures/integration-work/check_floorplan.log:4
   * - flow/check_floorplan.tcl
     - pass
     - macro row: 4 bank pairs MY/R0 west to east, descriptor pair MY stacked at the east end, east channel 15.00 um
     - build/integration-figures/integration-work/check_floorplan.log:5
   * - flow/check_floorplan.tcl
     - pass
     - routing layers M2 to M7, pins and signal wires on M7 or below
     - build/integration-figures/integration-work/check_floorplan.log:6
   * - flow/check_floorplan.tcl
     - pass
     - 32 chains, 8 a group, lengths 302 to 303 (0.33%), 9693 scan flops each on one chain, 4 lockup latches
     - build/integration-figures/integration-work/check_floorplan.log:7
   * - flow/check_cells.tcl
     - pass
     - Vt mix of 66311 cells: LVT 63275 (95.4%), SLVT 3036 (4.6%), RVT 0, SLVT at most 28%
     - build/integration-figures/integration-work/check_cells.log:1
   * - flow/check_cells.tcl
     - pass
     - hold buffers: 5120 of 414.3 um2, 4.60% of the standard-cell area of 9000.7 um2, under 8%
     - build/integration-figures/integration-work/check_cells.log:3

check_floorplan: all targets met; check_cells: all targets met
