.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Worst slack by mode and corner, one corner a session on the extracted parasitics
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - output setup
     - input hold
     - slew misses
   * - func
     - SS
     - 15.0 ps, TNS 0.0 ps, 0 endpoints, worst u_payload_buffer.g_bank[0].u_write_gate.u_cell_leaf7/ENA
     - 11.7 ps, TNS 0.0 ps, 0 endpoints, worst u_ingress.wr_data[90]$_DFFE_PP_/SI
     - 30.7 ps, 0 ports, worst eg0_hdr[4]
     - 38.4 ps, 0 ports, worst ing_data[181]
     - 0
   * - func
     - FF
     - 178.8 ps, TNS 0.0 ps, 0 endpoints, worst eg0_hdr[8]
     - 7.2 ps, TNS 0.0 ps, 0 endpoints, worst g_egress[0].u_egress.eg_hdr[20]$_DFF_P_/SI
     - 178.8 ps, 0 ports, worst eg0_hdr[8]
     - 14.5 ps, 0 ports, worst ing_data[181]
     - 0
   * - shift
     - SS
     - 797.0 ps, TNS 0.0 ps, 0 endpoints, worst u_core_rst_sync.meta_n$_DFF_P_/D
     - 11.7 ps, TNS 0.0 ps, 0 endpoints, worst u_ingress.wr_data[90]$_DFFE_PP_/SI
     - 1275.8 ps, 0 ports, worst scan_phase[0]
     - 145.9 ps, 0 ports, worst scan_in[0]
     - 0
   * - shift
     - FF
     - 857.9 ps, TNS 0.0 ps, 0 endpoints, worst u_core_rst_sync.meta_n$_DFF_P_/D
     - 7.2 ps, TNS 0.0 ps, 0 endpoints, worst g_egress[0].u_egress.eg_hdr[20]$_DFF_P_/SI
     - 1369.5 ps, 0 ports, worst scan_phase[0]
     - 169.1 ps, 0 ports, worst scan_in[0]
     - 0
