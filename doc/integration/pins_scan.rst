.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Scan ports by opening of the south edge (um)
   :header-rows: 1

   * - opening
     - span of its pins
     - scan_in
     - scan_out
     - other ports
   * - west end
     - 0.780 to 13.356
     - 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31
     - 0, 1, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 15, 16, 17, 19, 20, 21, 22, 23, 24, 25, 26, 27, 29, 30, 31
     - ring_rx_data, ring_rx_valid, ring_tx_data, ring_tx_valid, scan_en, scan_phase
   * - bank 0
     - 30.156 to 30.732
     - none
     - 2, 3, 13, 18, 28
     - scan_mode, test_clk
   * - bank 1
     - 83.244 to 83.532
     - none
     - none
     - core_clk, core_rst_n, ring_clk, ring_rst_n
   * - bank 2
     - no pin
     - none
     - none
     - none
   * - bank 3
     - no pin
     - none
     - none
     - none
   * - east channel
     - no pin
     - none
     - none
     - none
