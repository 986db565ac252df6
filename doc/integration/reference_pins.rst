.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Reference pins of the port delays (the register clock pin nearest the mean)
   :header-rows: 1

   * - mode
     - clock
     - SS
     - FF
   * - func
     - core_clk
     - u_refcount.g_line[449].count[0]$_SDFFE_PN0P_/CLK
     - u_ingress.wr_data[143]$_DFFE_PP_/CLK
   * - func
     - ring_clk
     - u_ring_node.csr_wdata[4]$_SDFFE_PN0P_/CLK
     - u_ring_node.csr_wdata[4]$_SDFFE_PN0P_/CLK
   * - shift
     - shift_clk0
     - g_queue[0].u_queue.tail[17][6]$_DFFE_PP_/CLK
     - u_payload_buffer.g_bank[3].command_word[7]$_DFF_P_/CLK
   * - shift
     - shift_clk1
     - g_queue[0].u_queue.tail[22][7]$_DFFE_PP_/CLK
     - g_queue[1].u_queue.tail[26][9]$_DFFE_PP_/CLK
   * - shift
     - shift_clk2
     - u_ingress.wr_data[28]$_DFFE_PP_/CLK
     - u_ingress.skid_data[226]$_DFFE_PP_/CLK
   * - shift
     - shift_clk3
     - u_refcount.g_line[463].count[0]$_SDFFE_PN0P_/CLK
     - u_refcount.g_line[214].count[0]$_SDFFE_PN0P_/CLK
   * - shift
     - test_clk
     - u_shift_clock.count[0]$_DFF_PN0_/CLK
     - u_shift_clock.count[0]$_DFF_PN0_/CLK
