.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Reference pins of the port delays (the register clock pin nearest the mean)
   :header-rows: 1

   * - mode
     - clock
     - SS
     - FF
   * - func
     - core_clk
     - g_egress[1].u_egress.eg_data[214]$_DFF_P_/CLK
     - u_payload_buffer.g_bank[2].command_data[192]$_DFF_P_/CLK
   * - func
     - ring_clk
     - u_ring_node.resp_data[3]$_SDFFE_PN0P_/CLK
     - u_ring_node.csr_wdata[2]$_SDFFE_PN0P_/CLK
   * - shift
     - shift_clk0
     - u_payload_buffer.g_bank[1].command_data[56]$_DFF_P_/CLK
     - u_csr.beat_count[1][4]$_SDFFCE_PN0P_/CLK
   * - shift
     - shift_clk1
     - g_queue[3].u_queue.tail[6][2]$_DFFE_PP_/CLK
     - g_queue[3].u_queue.tail[19][12]$_DFFE_PP_/CLK
   * - shift
     - shift_clk2
     - u_descriptor_store.g_macro[0].command_data[36]$_DFF_P_/CLK
     - u_payload_buffer.g_bank[3].command_data[101]$_DFF_P_/CLK
   * - shift
     - shift_clk3
     - g_queue[1].u_queue.tail[20][16]$_DFFE_PP_/CLK
     - g_egress[0].u_egress.stage_line[1][3]$_DFF_P_/CLK
   * - shift
     - test_clk
     - u_shift_clock.count[0]$_DFF_PN0_/CLK
     - u_shift_clock.count[0]$_DFF_PN0_/CLK
