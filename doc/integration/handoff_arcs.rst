.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
     - -67.8, 442.6
     - -15.3, 272.5
     - 0.5
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:46
   * - ing_data[0]
     - setup, hold
     - -288.1, 416.3
     - -193.4, 265.7
     - 1.4
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:50
   * - eg2_credit
     - setup, hold
     - -321.2, 418.9
     - -203.6, 256.5
     - 1.4
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:54
   * - ring_rx_valid
     - setup, hold
     - 217.0, 354.0
     - 107.6, 211.0
     - 5.2
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:58
   * - ing_ready
     - clock-to-output
     - 769.7
     - 387.4
     - 0.9
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:62
   * - eg1_valid
     - clock-to-output
     - 797.7
     - 415.5
     - 0.6
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:64
   * - eg3_data[255]
     - clock-to-output
     - 863.4
     - 439.9
     - 0.5
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:66
   * - ring_tx_valid
     - clock-to-output
     - 712.7
     - 350.5
     - 1.2
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:68
