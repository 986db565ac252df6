.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Figures of sign-off (copied)
   :header-rows: 1

   * - figure
     - value
     - source
   * - verdict
     - OPEN
     - build/signoff-full/report.json:5
   * - clock_arrival_core_clk_func_SS_ns
     - 535.4 ps
     - build/signoff-full/report.json:98
   * - clock_arrival_core_clk_func_FF_ns
     - 318.8 ps
     - build/signoff-full/report.json:102
   * - clock_arrival_ring_clk_func_SS_ns
     - 459.2 ps
     - build/signoff-full/report.json:99
   * - clock_arrival_ring_clk_func_FF_ns
     - 263.6 ps
     - build/signoff-full/report.json:103
   * - clock_arrival_shift_clk0_shift_SS_ns
     - 565.2 ps
     - build/signoff-full/report.json:107
   * - clock_arrival_shift_clk0_shift_FF_ns
     - 331.8 ps
     - build/signoff-full/report.json:117
   * - clock_arrival_shift_clk1_shift_SS_ns
     - 412.1 ps
     - build/signoff-full/report.json:104
   * - clock_arrival_shift_clk1_shift_FF_ns
     - 245.4 ps
     - build/signoff-full/report.json:114
   * - clock_arrival_shift_clk2_shift_SS_ns
     - 614.6 ps
     - build/signoff-full/report.json:106
   * - clock_arrival_shift_clk2_shift_FF_ns
     - 366.2 ps
     - build/signoff-full/report.json:116
   * - clock_arrival_shift_clk3_shift_SS_ns
     - 439.3 ps
     - build/signoff-full/report.json:105
   * - clock_arrival_shift_clk3_shift_FF_ns
     - 260.4 ps
     - build/signoff-full/report.json:115
   * - clock_arrival_test_clk_shift_SS_ns
     - 104.3 ps
     - build/signoff-full/report.json:108
   * - clock_arrival_test_clk_shift_FF_ns
     - 61.6 ps
     - build/signoff-full/report.json:118
   * - setup_slack_func_SS_ns
     - -2.0 ps
     - build/signoff-full/report.json:80
   * - hold_slack_func_FF_ns
     - -2.0 ps
     - build/signoff-full/report.json:85
   * - setup_slack_shift_SS_ns
     - 791.7 ps
     - build/signoff-full/report.json:86
   * - hold_slack_shift_FF_ns
     - -2.0 ps
     - build/signoff-full/report.json:91
   * - clock_slew_ps
     - 65.86
     - build/signoff-full/report.json:122
   * - power_mw
     - 92.99
     - build/signoff-full/report.json:62
   * - macro_power_mw
     - 57.89
     - build/signoff-full/report.json:69
   * - ir_drop_pct
     - 1.384
     - build/signoff-full/report.json:73
   * - ir_drop_mv
     - 9.687
     - build/signoff-full/report.json:74
   * - wire_length_um
     - 784,698.1
     - build/signoff-full/report.json:49
   * - die_area_um2
     - 41,342.4
     - build/signoff-full/report.json:39
