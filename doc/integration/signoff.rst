.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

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
     - 0.014989 ns (at least 0), u_ingress.wr_hdr[6]$_DFFE_PP_/QN to u_payload_buffer.g_bank[0].u_write_gate.u_cell_leaf7/ENA
     - build/signoff-full/report.json:1471
   * - slack
     - output_setup/func/SS
     - pass
     - 0.030699 ns (at least 0), g_egress[0].u_egress.eg_hdr[4]$_DFF_P_/QN to eg0_hdr[4]
     - build/signoff-full/report.json:1476
   * - slack
     - hold/func/SS
     - pass
     - 0.011669 ns (at least 0), u_csr.beat_count[2][31]$_SDFFCE_PN0P_/QN to u_ingress.wr_data[90]$_DFFE_PP_/SI
     - build/signoff-full/report.json:1481
   * - slack
     - hold/func/TT
     - pass
     - 0.009807 ns (at least 0), u_refcount.g_line[308].count[1]$_SDFFE_PN0P_/QN to u_refcount.g_line[450].count[0]$_SDFFE_PN0P_/SI
     - build/signoff-full/report.json:1511
   * - slack
     - hold/func/FF
     - pass
     - 0.007238 ns (at least 0), g_egress[1].u_egress.stage_valid[2]$_SDFF_PN0_/QN to g_egress[0].u_egress.eg_hdr[20]$_DFF_P_/SI
     - build/signoff-full/report.json:1541
   * - slack
     - setup/shift/SS
     - pass
     - 0.79695 ns (at least 0), core_rst_n to u_core_rst_sync.meta_n$_DFF_P_/D
     - build/signoff-full/report.json:1561
   * - slack
     - hold/shift/FF
     - pass
     - 0.007238 ns (at least 0), g_egress[1].u_egress.stage_valid[2]$_SDFF_PN0_/QN to g_egress[0].u_egress.eg_hdr[20]$_DFF_P_/SI
     - build/signoff-full/report.json:1631
   * - clocks
     - port_skew/func/SS/core_clk
     - pass
     - 0.022084 ns (at most 0.047059), g_egress[3].u_egress.ack_tag[3]$_DFF_P_/CLK at 0.435, mean 0.4571; 0 of 2104 port registers over
     - build/signoff-full/report.json:1757
   * - clocks
     - port_skew/func/TT/core_clk
     - pass
     - 0.01547 ns (at most 0.047059), g_egress[3].u_egress.ack_tag[3]$_DFF_P_/CLK at 0.3279, mean 0.3434; 0 of 2104 port registers over
     - build/signoff-full/report.json:1772
   * - clocks
     - port_skew/func/FF/core_clk
     - pass
     - 0.01219 ns (at most 0.047059), g_egress[3].u_egress.ack_tag[3]$_DFF_P_/CLK at 0.2657, mean 0.2778; 0 of 2104 port registers over
     - build/signoff-full/report.json:1782
   * - clocks
     - port_skew/func/SS/ring_clk
     - pass
     - 0.027925 ns (at most 0.25), u_ring_node.state[0]$_SDFFE_PN0P_/CLK at 0.4872, mean 0.4593; 0 of 91 port registers over
     - build/signoff-full/report.json:1762
   * - clocks
     - slew/func/TT
     - pass
     - 36.725 ps (at most 60), u_ring_node.csr_wdata[20]$_SDFFE_PN0P_/CLK; 0 of 9701 pins over
     - build/signoff-full/report.json:1767
   * - electrical
     - slew/func/SS
     - pass
     - 0 pins over; worst scan_out_buffer_19/Y 0.3054 ns (at most 0.32)
     - build/signoff-full/report.json:2011
   * - electrical
     - slew/func/TT
     - pass
     - 0 pins over; worst u_payload_buffer.g_bank[3].command_data[242]$_DFF_P_/D 0.2758 ns (at most 0.32)
     - build/signoff-full/report.json:2021
   * - electrical
     - slew/func/FF
     - pass
     - 0 pins over; worst _086311_/C 0.2768 ns (at most 0.32)
     - build/signoff-full/report.json:2031
   * - routing
     - rules
     - pass
     - 0 violations
     - build/signoff-full/report.json:1060
   * - ir
     - drop/VDD
     - pass
     - 1.3137 % (at most 2.4), 9.2 mV at u_descriptor_store.g_macro[0].u_sram.u_macro (195.556, 22.272)
     - build/signoff-full/report.json:1252
   * - ir
     - drop/VSS
     - pass
     - 1.675 % (at most 2.4), 11.7 mV at sram_clock_buffer_3 (38.448, 73.98)
     - build/signoff-full/report.json:1257
   * - power
     - total
     - pass
     - 92.11 mW on the run test=broadcast, mode func, corner TT
     - build/signoff-full/report.json:1170
   * - mutants
     - all
     - fail
     - 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); see build/signoff-full/mutants/mutants.csv
     - build/signoff-full/report.json:464
