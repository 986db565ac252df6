.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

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
     - -83.6, 467.4
     - -25.4, 307.8
     - 0.8
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:46
   * - ing_data[0]
     - setup, hold
     - -307.6, 457.8
     - -217.2, 301.2
     - 0.9
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:50
   * - eg2_credit
     - setup, hold
     - -347.5, 449.8
     - -235.4, 296.1
     - 0.6
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:54
   * - ring_rx_valid
     - setup, hold
     - 195.6, 448.6
     - 83.9, 297.6
     - 0.6
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:58
   * - ing_ready
     - clock-to-output
     - 750.0
     - 395.4
     - 1.0
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:62
   * - eg1_valid
     - clock-to-output
     - 855.4
     - 445.3
     - 2.0
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:64
   * - eg3_data[255]
     - clock-to-output
     - 723.9
     - 387.1
     - 0.8
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:66
   * - ring_tx_valid
     - clock-to-output
     - 713.3
     - 382.5
     - 0.5
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_liberty_ss.log:68
