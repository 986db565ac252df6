.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
     - -2.0 ps, TNS -2.0 ps, 1 endpoints, worst eg1_data[143]
     - 11.3 ps, TNS 0.0 ps, 0 endpoints, worst u_descriptor_store.g_macro[0].command_data[58]$_DFF_P_/SI
     - -2.0 ps, 1 ports, worst eg1_data[143]
     - 25.2 ps, 0 ports, worst ing_last
     - 0
   * - func
     - FF
     - 163.0 ps, TNS 0.0 ps, 0 endpoints, worst eg1_data[158]
     - -2.0 ps, TNS -2.0 ps, 1 endpoints, worst u_ingress.wr_data[58]$_DFFE_PP_/SI
     - 163.0 ps, 0 ports, worst eg1_data[158]
     - 8.3 ps, 0 ports, worst ing_data[17]
     - 0
   * - shift
     - SS
     - 791.7 ps, TNS 0.0 ps, 0 endpoints, worst u_core_rst_ring_sync.meta_n$_DFF_P_/D
     - 25.1 ps, TNS 0.0 ps, 0 endpoints, worst u_ring_node.resp_data[12]$_SDFFE_PN0P_/D
     - 1285.5 ps, 0 ports, worst scan_phase[0]
     - 182.5 ps, 0 ports, worst scan_in[23]
     - 0
   * - shift
     - FF
     - 861.5 ps, TNS 0.0 ps, 0 endpoints, worst u_core_rst_ring_sync.meta_n$_DFF_P_/D
     - 8.2 ps, TNS 0.0 ps, 0 endpoints, worst u_ingress.wr_data[200]$_DFFE_PP_/SI
     - 1376.2 ps, 0 ports, worst scan_phase[0]
     - 178.9 ps, 0 ports, worst scan_in[15]
     - 0
