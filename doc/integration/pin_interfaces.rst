.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
     - 67.500 to 122.892
   * - eg0_*
     - east
     - M4
     - 330
     - 88.236 to 126.540
   * - eg1_*
     - east
     - M4
     - 330
     - 107.436 to 151.500
   * - eg2_*
     - north
     - M5
     - 330
     - 2.028 to 192.876
   * - eg3_*
     - north
     - M5
     - 330
     - 2.316 to 192.972
   * - ring_*
     - south
     - M5
     - 20
     - 81.612 to 83.436
   * - scan_*
     - south
     - M5
     - 68
     - 1.452 to 218.028
   * - core_clk, ring_clk, test_clk, core_rst_n
     - south
     - M5
     - 4
     - 81.036 to 83.532
