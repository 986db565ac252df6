.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Checks of sign-off (copied)
   :header-rows: 1

   * - check
     - item
     - status
     - text
     - source
   * - slack
     - setup/func/SS
     - pass
     - 0.00113 ns (at least 0), ing_valid to u_ingress.wr_hdr[38]$_DFFE_PP_/D
     - build/signoff-full/report.json:1480
   * - slack
     - output_setup/func/SS
     - fail
     - -0.001973 ns (at least 0), g_egress[1].u_egress.eg_data[143]$_DFF_P_/QN to eg1_data[143]; 1 of 1306 endpoints miss, by 0.001973 ns in all
     - build/signoff-full/report.json:1485
   * - slack
     - hold/func/SS
     - pass
     - 0.011255 ns (at least 0), u_descriptor_store.g_macro[1].command_data[36]$_DFF_P_/QN to u_descriptor_store.g_macro[0].command_data[58]$_DFF_P_/SI
     - build/signoff-full/report.json:1491
   * - slack
     - hold/func/TT
     - pass
     - 0.008042 ns (at least 0), u_descriptor_store.g_macro[1].command_data[39]$_DFF_P_/QN to u_descriptor_store.g_macro[0].command_data[48]$_DFF_P_/SI
     - build/signoff-full/report.json:1521
   * - slack
     - hold/func/FF
     - fail
     - -0.002016 ns (at least 0), u_payload_buffer.g_bank[3].command_data[113]$_DFF_P_/QN to u_ingress.wr_data[58]$_DFFE_PP_/SI; 1 of 20633 endpoints miss, by 0.002016 ns in all
     - build/signoff-full/report.json:1551
   * - slack
     - setup/shift/SS
     - pass
     - 0.79173 ns (at least 0), core_rst_n to u_core_rst_ring_sync.meta_n$_DFF_P_/D
     - build/signoff-full/report.json:1572
   * - slack
     - hold/shift/FF
     - fail
     - -0.002016 ns (at least 0), u_payload_buffer.g_bank[3].command_data[113]$_DFF_P_/QN to u_ingress.wr_data[58]$_DFFE_PP_/SI; 1 of 20649 endpoints miss, by 0.002016 ns in all
     - build/signoff-full/report.json:1642
   * - clocks
     - port_skew/func/SS/core_clk
     - fail
     - 0.10403 ns (at most 0.047059), g_egress[0].u_egress.eg_data[9]$_DFF_P_/CLK at 0.6394, mean 0.5354; 199 of 2104 port registers over
     - build/signoff-full/report.json:1770
   * - clocks
     - port_skew/func/TT/core_clk
     - fail
     - 0.078781 ns (at most 0.047059), g_egress[0].u_egress.eg_data[9]$_DFF_P_/CLK at 0.4766, mean 0.3978; 194 of 2104 port registers over
     - build/signoff-full/report.json:1787
   * - clocks
     - port_skew/func/FF/core_clk
     - fail
     - 0.066434 ns (at most 0.047059), g_egress[1].u_egress.eg_data[212]$_DFF_P_/CLK at 0.3853, mean 0.3188; 180 of 2104 port registers over
     - build/signoff-full/report.json:1798
   * - clocks
     - port_skew/func/SS/ring_clk
     - pass
     - 0.0023211 ns (at most 0.25), u_ring_node.state[0]$_SDFFE_PN0P_/CLK at 0.4569, mean 0.4592; 0 of 91 port registers over
     - build/signoff-full/report.json:1776
   * - clocks
     - slew/func/TT
     - fail
     - 65.863 ps (at most 60), g_egress[1].u_egress.eg_data[156]$_DFF_P_/CLK; 12 of 9699 pins over
     - build/signoff-full/report.json:1781
   * - electrical
     - slew/func/SS
     - pass
     - 0 pins over; worst u_payload_buffer.g_bank[3].command_data[246]$_DFF_P_/D 0.3166 ns (at most 0.32)
     - build/signoff-full/report.json:2029
   * - electrical
     - slew/func/TT
     - pass
     - 0 pins over; worst u_payload_buffer.g_bank[3].command_data[246]$_DFF_P_/D 0.2938 ns (at most 0.32)
     - build/signoff-full/report.json:2039
   * - electrical
     - slew/func/FF
     - pass
     - 0 pins over; worst u_payload_buffer.g_bank[3].command_data[246]$_DFF_P_/D 0.2827 ns (at most 0.32)
     - build/signoff-full/report.json:2049
   * - routing
     - rules
     - pass
     - 0 violations
     - build/signoff-full/report.json:1069
   * - ir
     - drop/VDD
     - pass
     - 1.3141 % (at most 2.4), 9.2 mV at u_descriptor_store.g_macro[0].u_sram.u_macro (195.556, 22.272)
     - build/signoff-full/report.json:1261
   * - ir
     - drop/VSS
     - pass
     - 1.3839 % (at most 2.4), 9.69 mV at place12731 (38.88, 76.68)
     - build/signoff-full/report.json:1266
   * - power
     - total
     - pass
     - 92.99 mW on the run test=broadcast, mode func, corner TT
     - build/signoff-full/report.json:1179
   * - mutants
     - all
     - fail
     - 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); see build/signoff-full/mutants/mutants.csv
     - build/signoff-full/report.json:473
