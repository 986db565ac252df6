.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Reference pins of the port delays (the register clock pin nearest the mean)
   :header-rows: 1

   * - mode
     - clock
     - SS
     - FF
   * - func
     - core_clk
     - u_payload_buffer.g_bank[0].read_data[117]$_DFF_P_/CLK
     - u_refcount.g_line[146].count[0]$_SDFFE_PN0P_/CLK
   * - func
     - ring_clk
     - u_ring_node.csr_wdata[15]$_SDFFE_PN0P_/CLK
     - u_ring_node.csr_wdata[7]$_SDFFE_PN0P_/CLK
   * - shift
     - shift_clk0
     - u_ring_node.resp_data[1]$_SDFFE_PN0P_/CLK
     - u_payload_buffer.g_bank[1].command_data[137]$_DFF_P_/CLK
   * - shift
     - shift_clk1
     - g_queue[2].u_queue.tail[18][10]$_DFFE_PP_/CLK
     - g_queue[2].u_queue.tail[23][8]$_DFFE_PP_/CLK
   * - shift
     - shift_clk2
     - u_payload_buffer.g_bank[3].read_data[148]$_DFF_P_/CLK
     - u_descriptor_store.g_macro[1].read_data[33]$_DFF_P_/CLK
   * - shift
     - shift_clk3
     - g_queue[1].u_queue.tail[2][0]$_DFFE_PP_/CLK
     - u_line_alloc.free[103]$_SDFF_PN1_/CLK
   * - shift
     - test_clk
     - u_shift_clock.count[0]$_DFF_PN0_/CLK
     - u_shift_clock.count[0]$_DFF_PN0_/CLK
