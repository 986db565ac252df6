.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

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
     - 88.236 to 140.364
   * - eg1_*
     - east
     - M4
     - 330
     - 107.436 to 151.500
   * - eg2_*
     - north
     - M5
     - 330
     - 2.028 to 192.780
   * - eg3_*
     - north
     - M5
     - 330
     - 2.316 to 192.972
   * - ring_*
     - south
     - M5
     - 20
     - 9.036 to 83.436
   * - scan_*
     - south
     - M5
     - 68
     - 0.780 to 30.636
   * - core_clk, ring_clk, test_clk, core_rst_n
     - south
     - M5
     - 4
     - 30.732 to 83.532
