.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Pins of the south edge, centres in x (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - scan_en
     - 1
     - 2.028
   * - ring_rx_data
     - 8
     - 9.036 to 11.340
   * - scan_phase
     - 2
     - 9.132 to 9.228
   * - ring_tx_valid
     - 1
     - 9.420
   * - ring_tx_data
     - 8
     - 9.516 to 10.284
   * - ring_rx_valid
     - 1
     - 10.380
   * - scan_mode
     - 1
     - 30.636
   * - test_clk
     - 1
     - 30.732
   * - core_clk
     - 1
     - 83.244
   * - ring_rst_n
     - 1
     - 83.340
   * - ring_clk
     - 1
     - 83.436
   * - core_rst_n
     - 1
     - 83.532
