.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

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
     - 0, 2, 3, 5, 7, 8, 9, 10, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 26, 27, 28, 29, 31
     - ring_rx_data, ring_rx_valid, ring_tx_data, ring_tx_valid, scan_en, scan_phase, test_clk
   * - bank 0
     - 30.156 to 30.828
     - none
     - 1, 4, 6, 11, 12, 25, 30
     - scan_mode
   * - bank 1
     - no pin
     - none
     - none
     - none
   * - bank 2
     - no pin
     - none
     - none
     - none
   * - bank 3
     - 160.524 to 160.620
     - none
     - none
     - core_rst_n, ring_rst_n
   * - east channel
     - 203.916 to 204.012
     - none
     - none
     - core_clk, ring_clk
