.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Pins of the south edge, centres in x (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - scan_en
     - 1
     - 1.836
   * - core_clk
     - 1
     - 81.036
   * - test_clk
     - 1
     - 81.132
   * - scan_phase
     - 2
     - 81.228 to 81.324
   * - scan_mode
     - 1
     - 81.516
   * - ring_tx_valid
     - 1
     - 81.612
   * - ring_tx_data
     - 8
     - 81.708 to 82.380
   * - ring_rx_valid
     - 1
     - 82.476
   * - ring_rx_data
     - 8
     - 82.572 to 83.244
   * - ring_rst_n
     - 1
     - 83.340
   * - ring_clk
     - 1
     - 83.436
   * - core_rst_n
     - 1
     - 83.532
