.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: core_clk group means and port registers against the core_clk mean
   :header-rows: 1

   * - corner
     - core group means (ps)
     - port registers
     - core_clk mean (ps)
     - port registers from the mean (ps)
     - outside 5% of the period
     - worst register clock-pin slew
   * - SS
     - 564.6 to 573.6 (9.0 apart)
     - 2,104
     - 569.9
     - -36.2 to +18.5
     - 0
     - 51.0 ps at u_refcount.g_line[108].count[0]$_SDFFE_PN0P_/CLK
   * - FF
     - 354.6 to 362.9 (8.3 apart)
     - 2,104
     - 359.2
     - -23.3 to +10.7
     - 0
     - 50.4 ps at u_shift_clock.count[1]$_DFF_PN0_/CLK

Longest leaf net: clknet_1_0__leaf_clock_tap_net_3_5_regs, 8 registers over 59.7 um of half perimeter.
