.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Figures of sign-off (copied)
   :header-rows: 1

   * - figure
     - value
     - source
   * - verdict
     - OPEN
     - build/signoff-full/report.json:5
   * - clock_arrival_core_clk_func_SS_ns
     - 457.1 ps
     - build/signoff-full/report.json:98
   * - clock_arrival_core_clk_func_FF_ns
     - 277.8 ps
     - build/signoff-full/report.json:102
   * - clock_arrival_ring_clk_func_SS_ns
     - 459.3 ps
     - build/signoff-full/report.json:99
   * - clock_arrival_ring_clk_func_FF_ns
     - 280.7 ps
     - build/signoff-full/report.json:103
   * - clock_arrival_shift_clk0_shift_SS_ns
     - 625.3 ps
     - build/signoff-full/report.json:106
   * - clock_arrival_shift_clk0_shift_FF_ns
     - 387.6 ps
     - build/signoff-full/report.json:116
   * - clock_arrival_shift_clk1_shift_SS_ns
     - 617.2 ps
     - build/signoff-full/report.json:104
   * - clock_arrival_shift_clk1_shift_FF_ns
     - 381.7 ps
     - build/signoff-full/report.json:114
   * - clock_arrival_shift_clk2_shift_SS_ns
     - 627.5 ps
     - build/signoff-full/report.json:105
   * - clock_arrival_shift_clk2_shift_FF_ns
     - 390.3 ps
     - build/signoff-full/report.json:115
   * - clock_arrival_shift_clk3_shift_SS_ns
     - 625.4 ps
     - build/signoff-full/report.json:107
   * - clock_arrival_shift_clk3_shift_FF_ns
     - 386.8 ps
     - build/signoff-full/report.json:117
   * - clock_arrival_test_clk_shift_SS_ns
     - 147.6 ps
     - build/signoff-full/report.json:108
   * - clock_arrival_test_clk_shift_FF_ns
     - 100.7 ps
     - build/signoff-full/report.json:118
   * - setup_slack_func_SS_ns
     - 15.0 ps
     - build/signoff-full/report.json:80
   * - hold_slack_func_FF_ns
     - 7.2 ps
     - build/signoff-full/report.json:85
   * - setup_slack_shift_SS_ns
     - 797.0 ps
     - build/signoff-full/report.json:86
   * - hold_slack_shift_FF_ns
     - 7.2 ps
     - build/signoff-full/report.json:91
   * - clock_slew_ps
     - 45.56
     - build/signoff-full/report.json:122
   * - power_mw
     - 92.11
     - build/signoff-full/report.json:62
   * - macro_power_mw
     - 57.77
     - build/signoff-full/report.json:69
   * - ir_drop_pct
     - 1.675
     - build/signoff-full/report.json:73
   * - ir_drop_mv
     - 11.72
     - build/signoff-full/report.json:74
   * - wire_length_um
     - 735,095.2
     - build/signoff-full/report.json:49
   * - die_area_um2
     - 41,342.4
     - build/signoff-full/report.json:39
