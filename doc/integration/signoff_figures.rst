.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Figures of sign-off (copied)
   :header-rows: 1

   * - figure
     - value
     - source
   * - verdict
     - OPEN
     - build/signoff-full/report.json:5
   * - clock_arrival_core_clk_func_SS_ns
     - 569.9 ps
     - build/signoff-full/report.json:98
   * - clock_arrival_core_clk_func_FF_ns
     - 359.2 ps
     - build/signoff-full/report.json:102
   * - clock_arrival_ring_clk_func_SS_ns
     - 568.0 ps
     - build/signoff-full/report.json:99
   * - clock_arrival_ring_clk_func_FF_ns
     - 358.2 ps
     - build/signoff-full/report.json:103
   * - clock_arrival_shift_clk0_shift_SS_ns
     - 609.5 ps
     - build/signoff-full/report.json:107
   * - clock_arrival_shift_clk0_shift_FF_ns
     - 381.6 ps
     - build/signoff-full/report.json:117
   * - clock_arrival_shift_clk1_shift_SS_ns
     - 607.2 ps
     - build/signoff-full/report.json:104
   * - clock_arrival_shift_clk1_shift_FF_ns
     - 375.9 ps
     - build/signoff-full/report.json:114
   * - clock_arrival_shift_clk2_shift_SS_ns
     - 611.3 ps
     - build/signoff-full/report.json:106
   * - clock_arrival_shift_clk2_shift_FF_ns
     - 385.6 ps
     - build/signoff-full/report.json:116
   * - clock_arrival_shift_clk3_shift_SS_ns
     - 619.1 ps
     - build/signoff-full/report.json:105
   * - clock_arrival_shift_clk3_shift_FF_ns
     - 386.2 ps
     - build/signoff-full/report.json:115
   * - clock_arrival_test_clk_shift_SS_ns
     - 150.6 ps
     - build/signoff-full/report.json:108
   * - clock_arrival_test_clk_shift_FF_ns
     - 102.8 ps
     - build/signoff-full/report.json:118
   * - setup_slack_func_SS_ns
     - 11.2 ps
     - build/signoff-full/report.json:80
   * - hold_slack_func_FF_ns
     - 7.0 ps
     - build/signoff-full/report.json:85
   * - setup_slack_shift_SS_ns
     - 713.5 ps
     - build/signoff-full/report.json:86
   * - hold_slack_shift_FF_ns
     - 7.0 ps
     - build/signoff-full/report.json:91
   * - clock_slew_ps
     - 48.37
     - build/signoff-full/report.json:122
   * - power_mw
     - 92.41
     - build/signoff-full/report.json:62
   * - macro_power_mw
     - 57.76
     - build/signoff-full/report.json:69
   * - ir_drop_pct
     - 1.716
     - build/signoff-full/report.json:73
   * - ir_drop_mv
     - 12.01
     - build/signoff-full/report.json:74
   * - wire_length_um
     - 730,814.5
     - build/signoff-full/report.json:49
   * - die_area_um2
     - 41,342.4
     - build/signoff-full/report.json:39
