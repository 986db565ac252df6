.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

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
     - 0.011195 ns (at least 0), u_sched.credit_count[20]$_SDFF_PN0_/QN to u_completion.sent[0][34]$_SDFFCE_PN0P_/D
     - build/signoff-full/report.json:1473
   * - slack
     - output_setup/func/SS
     - pass
     - 0.038903 ns (at least 0), g_egress[0].u_egress.eg_hdr[7]$_DFF_P_/QN to eg0_hdr[7]
     - build/signoff-full/report.json:1478
   * - slack
     - hold/func/SS
     - pass
     - 0.011099 ns (at least 0), u_csr.malformed_count[27]$_SDFFE_PN0P_/QN to u_ingress.skid_data[226]$_DFFE_PP_/SI
     - build/signoff-full/report.json:1483
   * - slack
     - hold/func/TT
     - pass
     - 0.012654 ns (at least 0), u_csr.beat_count[0][26]$_SDFFCE_PN0P_/QN to u_ingress.skid_data[35]$_DFFE_PP_/SI
     - build/signoff-full/report.json:1513
   * - slack
     - hold/func/FF
     - pass
     - 0.007013 ns (at least 0), g_egress[2].u_egress.ack_tag[0]$_DFF_P_/QN to g_egress[3].u_egress.eg_hdr[9]$_DFF_P_/SI
     - build/signoff-full/report.json:1543
   * - slack
     - setup/shift/SS
     - pass
     - 0.71351 ns (at least 0), core_rst_n to u_core_rst_ring_sync.meta_n$_DFF_P_/D
     - build/signoff-full/report.json:1563
   * - slack
     - hold/shift/FF
     - pass
     - 0.007013 ns (at least 0), g_egress[2].u_egress.ack_tag[0]$_DFF_P_/QN to g_egress[3].u_egress.eg_hdr[9]$_DFF_P_/SI
     - build/signoff-full/report.json:1633
   * - clocks
     - port_skew/func/SS/core_clk
     - pass
     - 0.036157 ns (at most 0.047059), u_ingress.skid_data[26]$_DFFE_PP_/CLK at 0.5337, mean 0.5699; 0 of 2104 port registers over
     - build/signoff-full/report.json:1759
   * - clocks
     - port_skew/func/TT/core_clk
     - pass
     - 0.027972 ns (at most 0.047059), u_ingress.skid_data[26]$_DFFE_PP_/CLK at 0.4081, mean 0.4361; 0 of 2104 port registers over
     - build/signoff-full/report.json:1774
   * - clocks
     - port_skew/func/FF/core_clk
     - pass
     - 0.023291 ns (at most 0.047059), u_ingress.skid_data[26]$_DFFE_PP_/CLK at 0.3359, mean 0.3592; 0 of 2104 port registers over
     - build/signoff-full/report.json:1784
   * - clocks
     - port_skew/func/SS/ring_clk
     - pass
     - 0.025613 ns (at most 0.25), u_ring_node.resp_data[27]$_SDFFE_PN0P_/CLK at 0.5936, mean 0.568; 0 of 91 port registers over
     - build/signoff-full/report.json:1764
   * - clocks
     - slew/func/TT
     - pass
     - 47.14 ps (at most 60), u_refcount.g_line[108].count[0]$_SDFFE_PN0P_/CLK; 0 of 9702 pins over
     - build/signoff-full/report.json:1769
   * - electrical
     - slew/func/SS
     - pass
     - 0 pins over; worst scan_out_buffer_8/Y 0.3195 ns (at most 0.32)
     - build/signoff-full/report.json:2013
   * - electrical
     - slew/func/TT
     - pass
     - 0 pins over; worst u_payload_buffer.g_bank[2].command_data[88]$_DFF_P_/D 0.2708 ns (at most 0.32)
     - build/signoff-full/report.json:2023
   * - electrical
     - slew/func/FF
     - pass
     - 0 pins over; worst _063461_/B 0.2857 ns (at most 0.32)
     - build/signoff-full/report.json:2033
   * - routing
     - rules
     - pass
     - 0 violations
     - build/signoff-full/report.json:1062
   * - ir
     - drop/VDD
     - pass
     - 1.3183 % (at most 2.4), 9.23 mV at u_descriptor_store.g_macro[0].u_sram.u_macro (195.556, 22.272)
     - build/signoff-full/report.json:1254
   * - ir
     - drop/VSS
     - pass
     - 1.7164 % (at most 2.4), 12 mV at hold19915 (38.529, 73.44)
     - build/signoff-full/report.json:1259
   * - power
     - total
     - pass
     - 92.41 mW on the run test=broadcast, mode func, corner TT
     - build/signoff-full/report.json:1172
   * - mutants
     - all
     - fail
     - 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/trowel_mrb/release12-build/signoff-full/mutants/mutants.csv
     - build/signoff-full/report.json:464
