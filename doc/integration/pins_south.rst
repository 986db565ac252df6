.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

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
     - 9.036 to 10.956
   * - scan_phase
     - 2
     - 9.132 to 9.228
   * - ring_tx_valid
     - 1
     - 9.324
   * - ring_tx_data
     - 8
     - 9.420 to 10.188
   * - test_clk
     - 1
     - 9.996
   * - ring_rx_valid
     - 1
     - 10.284
   * - scan_mode
     - 1
     - 30.828
   * - ring_rst_n
     - 1
     - 160.524
   * - core_rst_n
     - 1
     - 160.620
   * - ring_clk
     - 1
     - 203.916
   * - core_clk
     - 1
     - 204.012
