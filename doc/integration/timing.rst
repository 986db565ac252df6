.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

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
     - 11.2 ps, TNS 0.0 ps, 0 endpoints, worst u_completion.sent[0][34]$_SDFFCE_PN0P_/D
     - 11.1 ps, TNS 0.0 ps, 0 endpoints, worst u_ingress.skid_data[226]$_DFFE_PP_/SI
     - 38.9 ps, 0 ports, worst eg0_hdr[7]
     - 32.6 ps, 0 ports, worst ing_valid
     - 0
   * - func
     - FF
     - 166.6 ps, TNS 0.0 ps, 0 endpoints, worst u_ingress.skid_data[174]$_DFFE_PP_/D
     - 7.0 ps, TNS 0.0 ps, 0 endpoints, worst g_egress[3].u_egress.eg_hdr[9]$_DFF_P_/SI
     - 189.4 ps, 0 ports, worst eg0_hdr[7]
     - 7.6 ps, 0 ports, worst ing_data[149]
     - 0
   * - shift
     - SS
     - 713.5 ps, TNS 0.0 ps, 0 endpoints, worst u_core_rst_ring_sync.meta_n$_DFF_P_/D
     - 11.1 ps, TNS 0.0 ps, 0 endpoints, worst u_ingress.skid_data[226]$_DFFE_PP_/SI
     - 1111.0 ps, 0 ports, worst scan_phase[0]
     - 48.9 ps, 0 ports, worst scan_in[16]
     - 0
   * - shift
     - FF
     - 787.7 ps, TNS 0.0 ps, 0 endpoints, worst u_core_rst_ring_sync.meta_n$_DFF_P_/D
     - 7.0 ps, TNS 0.0 ps, 0 endpoints, worst g_egress[3].u_egress.eg_hdr[9]$_DFF_P_/SI
     - 1257.0 ps, 0 ports, worst scan_phase[0]
     - 69.9 ps, 0 ports, worst scan_in[16]
     - 0
