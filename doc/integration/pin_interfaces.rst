.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Signal pins by interface (um)
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - span
   * - ing_*, cpl_*
     - west
     - M4
     - 332
     - 70.476 to 128.556
   * - eg0_*
     - east
     - M4
     - 330
     - 88.236 to 143.532
   * - eg1_*
     - east
     - M4
     - 330
     - 107.436 to 151.500
   * - eg2_*
     - north
     - M5
     - 330
     - 2.412 to 192.876
   * - eg3_*
     - north
     - M5
     - 330
     - 2.028 to 192.972
   * - ring_*
     - south
     - M5
     - 20
     - 9.036 to 203.916
   * - scan_*
     - south
     - M5
     - 68
     - 0.780 to 30.828
   * - core_clk, ring_clk, test_clk, core_rst_n
     - south
     - M5
     - 4
     - 9.996 to 204.012
