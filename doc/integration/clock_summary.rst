.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
     - 522.3 to 550.3 (28.0 apart)
     - 2,104
     - 535.4
     - -37.8 to +104.0
     - 199
     - 67.9 ps at g_egress[1].u_egress.eg_data[156]$_DFF_P_/CLK
   * - FF
     - 311.2 to 332.9 (21.7 apart)
     - 2,104
     - 318.8
     - -21.9 to +66.4
     - 180
     - 65.9 ps at g_egress[1].u_egress.eg_data[156]$_DFF_P_/CLK

Longest leaf net: clknet_4_8__leaf_g_egress[1].u_egress.data_clk, 5 registers over 79.9 um of half perimeter.
