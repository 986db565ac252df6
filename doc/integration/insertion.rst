.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Clock insertion delays in func mode
   :header-rows: 1

   * - tree and group
     - registers
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - core_clk, all groups
     - 9,599
     - 535.4, 480.5 to 681.7
     - 318.8, 289.7 to 428.2
   * - core_clk, group 0
     - 2,329
     - 535.7, 490.6 to 639.4
     - 316.5, 291.5 to 385.3
   * - core_clk, group 1
     - 2,424
     - 522.3, 510.0 to 559.0
     - 311.2, 303.3 to 344.1
   * - core_clk, group 2
     - 2,423
     - 550.3, 480.5 to 681.7
     - 332.9, 289.7 to 428.2
   * - core_clk, group 3
     - 2,423
     - 533.3, 516.4 to 546.4
     - 314.6, 304.1 to 324.4
   * - ring_clk, all groups
     - 100
     - 459.2, 456.9 to 461.5
     - 263.6, 261.7 to 265.5
   * - ring_clk, group 0
     - 100
     - 459.2, 456.9 to 461.5
     - 263.6, 261.7 to 265.5
