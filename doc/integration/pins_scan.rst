.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Scan ports by opening of the south edge (um)
   :header-rows: 1

   * - opening
     - span of its pins
     - scan_in
     - scan_out
     - other ports
   * - west end
     - 1.452 to 2.028
     - 0, 2, 4
     - 1, 3
     - scan_en
   * - bank 0
     - 31.116 to 40.140
     - 6, 8, 10, 12, 14
     - 5, 9, 11, 13
     - none
   * - bank 1
     - 73.644 to 83.532
     - none
     - 7, 15
     - core_clk, core_rst_n, ring_clk, ring_rst_n, ring_rx_data, ring_rx_valid, ring_tx_data, ring_tx_valid, scan_mode, scan_phase, test_clk
   * - bank 2
     - 117.036 to 127.020
     - 1, 3, 5, 7, 9, 11, 13, 15, 16, 18, 20, 22, 24, 25, 26
     - 0, 2, 4, 6, 8, 10, 12, 14, 17, 19, 21, 23, 24, 25, 26
     - none
   * - bank 3
     - 160.524 to 170.412
     - 27, 28, 29
     - 27, 28, 29, 30
     - none
   * - east channel
     - 203.916 to 218.028
     - 17, 19, 21, 23, 30, 31
     - 16, 18, 20, 22, 31
     - none
