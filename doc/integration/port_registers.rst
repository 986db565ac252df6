.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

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
     - -36.2 to +18.5, 0 outside 47.1
     - -23.3 to +10.7, 0 outside 47.1
     - u_ingress.skid_data[129]$_DFFE_PP_
   * - ingress
     - output
     - core_clk
     - 1
     - -5.0 to -5.0, 0 outside 47.1
     - -6.0 to -6.0, 0 outside 47.1
     - u_ingress.ing_ready$_SDFF_PN0_
   * - completion
     - input
     - core_clk
     - 135
     - -6.0 to -4.1, 0 outside 47.1
     - -6.4 to -4.3, 0 outside 47.1
     - u_completion.above[26]$_SDFFE_PN0P_
   * - completion
     - output
     - core_clk
     - 8
     - -5.5 to -4.1, 0 outside 47.1
     - -5.9 to -4.3, 0 outside 47.1
     - u_completion.cpl_tag[2]$_SDFFE_PN0P_
   * - egress0
     - input
     - core_clk
     - 8
     - -25.8 to -14.1, 0 outside 47.1
     - -14.1 to -6.0, 0 outside 47.1
     - g_egress[0].u_egress.ack_tag[4]$_DFF_P_
   * - egress0
     - output
     - core_clk
     - 322
     - -25.4 to +11.1, 0 outside 47.1
     - -13.9 to +8.4, 0 outside 47.1
     - g_egress[0].u_egress.eg_hdr[27]$_DFF_P_
   * - egress1
     - input
     - core_clk
     - 8
     - -25.8 to -13.7, 0 outside 47.1
     - -14.1 to -5.6, 0 outside 47.1
     - g_egress[1].u_egress.ack_tag[4]$_DFF_P_
   * - egress1
     - output
     - core_clk
     - 322
     - -13.2 to +17.0, 0 outside 47.1
     - -5.1 to +10.5, 0 outside 47.1
     - g_egress[1].u_egress.eg_data[224]$_DFF_P_
   * - egress2
     - input
     - core_clk
     - 8
     - -17.3 to -12.4, 0 outside 47.1
     - -8.8 to -5.1, 0 outside 47.1
     - g_egress[2].u_egress.ack_valid$_SDFF_PN0_
   * - egress2
     - output
     - core_clk
     - 322
     - -15.1 to +6.6, 0 outside 47.1
     - -7.6 to +5.7, 0 outside 47.1
     - g_egress[2].u_egress.eg_data[53]$_DFF_P_
   * - egress3
     - input
     - core_clk
     - 8
     - -19.2 to -12.2, 0 outside 47.1
     - -10.8 to -5.0, 0 outside 47.1
     - g_egress[3].u_egress.ack_valid$_SDFF_PN0_
   * - egress3
     - output
     - core_clk
     - 322
     - -14.6 to +5.9, 0 outside 47.1
     - -7.2 to +4.9, 0 outside 47.1
     - g_egress[3].u_egress.eg_hdr[45]$_DFF_P_
   * - ring
     - input
     - ring_clk
     - 91
     - -8.7 to +25.6, 0 outside 250.0
     - -5.5 to +16.6, 0 outside 250.0
     - u_ring_node.resp_data[27]$_SDFFE_PN0P_
   * - ring
     - output
     - ring_clk
     - 9
     - -8.2 to -1.6, 0 outside 250.0
     - -5.0 to -1.5, 0 outside 250.0
     - u_ring_node.ring_tx_data[4]$_SDFFE_PN0P_
