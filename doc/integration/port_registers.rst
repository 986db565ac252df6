.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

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
     - -8.8 to +19.8, 0 outside 47.1
     - -6.3 to +9.8, 0 outside 47.1
     - u_ingress.skid_data[175]$_DFFE_PP_
   * - ingress
     - output
     - core_clk
     - 1
     - -6.0 to -6.0, 0 outside 47.1
     - -4.5 to -4.5, 0 outside 47.1
     - u_ingress.ing_ready$_SDFF_PN0_
   * - completion
     - input
     - core_clk
     - 135
     - -9.1 to -5.2, 0 outside 47.1
     - -6.6 to -3.2, 0 outside 47.1
     - u_completion.tag_busy[45]$_SDFFE_PN0P_
   * - completion
     - output
     - core_clk
     - 8
     - -7.5 to -5.6, 0 outside 47.1
     - -4.9 to -3.6, 0 outside 47.1
     - u_completion.cpl_error$_SDFFE_PN0P_
   * - egress0
     - input
     - core_clk
     - 8
     - -14.7 to -8.5, 0 outside 47.1
     - -6.5 to -4.4, 0 outside 47.1
     - g_egress[0].u_egress.ack_valid$_SDFF_PN0_
   * - egress0
     - output
     - core_clk
     - 322
     - -9.4 to +20.8, 0 outside 47.1
     - -4.8 to +11.4, 0 outside 47.1
     - g_egress[0].u_egress.eg_hdr[23]$_DFF_P_
   * - egress1
     - input
     - core_clk
     - 8
     - -14.7 to -9.4, 0 outside 47.1
     - -6.5 to -4.8, 0 outside 47.1
     - g_egress[1].u_egress.ack_valid$_SDFF_PN0_
   * - egress1
     - output
     - core_clk
     - 322
     - -13.0 to +19.1, 0 outside 47.1
     - -5.5 to +10.9, 0 outside 47.1
     - g_egress[1].u_egress.eg_data[103]$_DFF_P_
   * - egress2
     - input
     - core_clk
     - 8
     - -22.0 to -18.4, 0 outside 47.1
     - -12.1 to -9.7, 0 outside 47.1
     - g_egress[2].u_egress.credit_out$_SDFF_PN0_
   * - egress2
     - output
     - core_clk
     - 322
     - -22.0 to -1.0, 0 outside 47.1
     - -11.6 to -0.3, 0 outside 47.1
     - g_egress[2].u_egress.eg_data[37]$_DFF_P_
   * - egress3
     - input
     - core_clk
     - 8
     - -22.1 to -13.0, 0 outside 47.1
     - -12.2 to -4.8, 0 outside 47.1
     - g_egress[3].u_egress.ack_tag[4]$_DFF_P_
   * - egress3
     - output
     - core_clk
     - 322
     - -20.6 to -1.1, 0 outside 47.1
     - -11.4 to -0.9, 0 outside 47.1
     - g_egress[3].u_egress.eg_data[249]$_DFF_P_
   * - ring
     - input
     - ring_clk
     - 91
     - -8.0 to +27.9, 0 outside 250.0
     - -4.8 to +18.6, 0 outside 250.0
     - u_ring_node.state[0]$_SDFFE_PN0P_
   * - ring
     - output
     - ring_clk
     - 9
     - -7.3 to -1.0, 0 outside 250.0
     - -4.0 to -1.1, 0 outside 250.0
     - u_ring_node.ring_tx_data[1]$_SDFFE_PN0P_
