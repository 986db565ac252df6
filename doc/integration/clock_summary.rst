.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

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
     - 453.0 to 462.7 (9.7 apart)
     - 2,103
     - 457.1
     - -22.1 to +20.8
     - 0
     - 46.1 ps at u_shift_clock.count[1]$_DFF_PN0_/CLK
   * - FF
     - 273.9 to 282.5 (8.6 apart)
     - 2,103
     - 277.8
     - -12.2 to +11.4
     - 0
     - 47.8 ps at u_shift_clock.count[1]$_DFF_PN0_/CLK

Longest leaf net: clknet_1_1__leaf_clock_tap_net_0_0_regs, 1 registers over 84.6 um of half perimeter.
