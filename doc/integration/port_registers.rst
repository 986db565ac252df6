.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Port registers by interface, from the mean arrival of their clock (ps)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - registers
     - SS
     - FF
     - latest at SS
   * - ingress
     - input
     - core_clk
     - 649
     - -19.1 to +73.4, 72 outside 47.1
     - -13.8 to +54.8, 72 outside 47.1
     - u_ingress.wr_data[236]$_DFFE_PP_
   * - ingress
     - output
     - core_clk
     - 1
     - -16.7 to -16.7, 0 outside 47.1
     - -13.1 to -13.1, 0 outside 47.1
     - u_ingress.ing_ready$_SDFF_PN0_
   * - completion
     - input
     - core_clk
     - 135
     - -8.7 to +5.1, 0 outside 47.1
     - -8.5 to +0.3, 0 outside 47.1
     - u_completion.tag_busy[49]$_SDFFE_PN0P_
   * - completion
     - output
     - core_clk
     - 8
     - -7.6 to +2.0, 0 outside 47.1
     - -7.6 to -0.9, 0 outside 47.1
     - u_completion.cpl_valid$_SDFFE_PN0P_
   * - egress0
     - input
     - core_clk
     - 8
     - -24.0 to +5.5, 0 outside 47.1
     - -13.3 to +0.8, 0 outside 47.1
     - g_egress[0].u_egress.ack_tag[5]$_DFF_P_
   * - egress0
     - output
     - core_clk
     - 322
     - -16.6 to +104.0, 35 outside 47.1
     - -12.8 to +64.2, 35 outside 47.1
     - g_egress[0].u_egress.eg_data[9]$_DFF_P_
   * - egress1
     - input
     - core_clk
     - 8
     - -19.1 to +4.2, 0 outside 47.1
     - -10.9 to +11.5, 0 outside 47.1
     - g_egress[1].u_egress.ack_tag[5]$_DFF_P_
   * - egress1
     - output
     - core_clk
     - 322
     - -30.0 to +94.5, 37 outside 47.1
     - -20.4 to +66.4, 33 outside 47.1
     - g_egress[1].u_egress.eg_data[212]$_DFF_P_
   * - egress2
     - input
     - core_clk
     - 8
     - -16.2 to +4.7, 0 outside 47.1
     - -10.7 to +6.3, 0 outside 47.1
     - g_egress[2].u_egress.ack_tag[5]$_DFF_P_
   * - egress2
     - output
     - core_clk
     - 322
     - -17.8 to +80.8, 34 outside 47.1
     - -14.0 to +55.6, 26 outside 47.1
     - g_egress[2].u_egress.eg_data[3]$_DFF_P_
   * - egress3
     - input
     - core_clk
     - 8
     - -8.1 to +7.3, 0 outside 47.1
     - -8.5 to +1.9, 0 outside 47.1
     - g_egress[3].u_egress.ack_tag[5]$_DFF_P_
   * - egress3
     - output
     - core_clk
     - 322
     - -37.8 to +70.8, 21 outside 47.1
     - -21.9 to +51.9, 14 outside 47.1
     - g_egress[3].u_egress.eg_data[145]$_DFF_P_
   * - ring
     - input
     - ring_clk
     - 91
     - -2.3 to +2.3, 0 outside 250.0
     - -1.9 to +2.0, 0 outside 250.0
     - u_ring_node.resp_data[0]$_SDFFE_PN0P_
   * - ring
     - output
     - ring_clk
     - 9
     - -0.8 to -0.3, 0 outside 250.0
     - -0.8 to -0.2, 0 outside 250.0
     - u_ring_node.ring_tx_data[5]$_SDFFE_PN0P_
