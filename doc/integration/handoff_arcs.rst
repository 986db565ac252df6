.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Port arcs of the Liberty views, rising edges, against the clock edge at the port (ps, copied from make handoff-check)
   :header-rows: 1

   * - port
     - arc
     - Liberty SS
     - Liberty FF
     - largest difference from the block, both corners
     - source
   * - ing_valid
     - setup, hold
     - -20.1, 347.4
     - -5.5, 222.0
     - 0.8
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:46
   * - ing_data[0]
     - setup, hold
     - -206.5, 331.4
     - -141.8, 211.3
     - 0.9
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:50
   * - eg2_credit
     - setup, hold
     - -238.1, 326.4
     - -157.3, 207.6
     - 0.6
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:54
   * - ring_rx_valid
     - setup, hold
     - 276.9, 346.0
     - 146.1, 221.9
     - 0.6
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:58
   * - ing_ready
     - clock-to-output
     - 666.1
     - 336.9
     - 1.2
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:62
   * - eg1_valid
     - clock-to-output
     - 640.0
     - 326.7
     - 0.8
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:64
   * - eg3_data[255]
     - clock-to-output
     - 592.0
     - 304.1
     - 0.6
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:66
   * - ring_tx_valid
     - clock-to-output
     - 602.0
     - 312.4
     - 0.7
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:68
