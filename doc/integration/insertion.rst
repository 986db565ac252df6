.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Clock insertion delays in func mode
   :header-rows: 1

   * - tree and group
     - registers
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - core_clk, all groups
     - 9,602
     - 569.9, 533.7 to 658.5
     - 359.2, 335.9 to 406.3
   * - core_clk, group 0
     - 2,331
     - 573.6, 555.6 to 658.5
     - 362.9, 351.5 to 406.3
   * - core_clk, group 1
     - 2,423
     - 564.6, 533.7 to 572.1
     - 354.6, 335.9 to 358.7
   * - core_clk, group 2
     - 2,424
     - 572.8, 543.7 to 598.6
     - 362.1, 345.1 to 382.9
   * - core_clk, group 3
     - 2,424
     - 568.8, 550.7 to 586.9
     - 357.1, 346.6 to 369.7
   * - ring_clk, all groups
     - 100
     - 568.0, 559.3 to 593.6
     - 358.2, 352.7 to 374.8
   * - ring_clk, group 0
     - 100
     - 568.0, 559.3 to 593.6
     - 358.2, 352.7 to 374.8
