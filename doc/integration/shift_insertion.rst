.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Shift-clock insertion delays from the test_clk edge at the port
   :header-rows: 1

   * - clock
     - registers timed
     - registers of the group
     - without a rising-edge arrival
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - shift_clk0
     - 2,431 (2,331 core, 100 ring)
     - 2,435
     - 4
     - 609.5, 591.7 to 696.1
     - 381.6, 370.1 to 429.9
   * - shift_clk1
     - 2,423
     - 2,423
     - 0
     - 607.2, 576.4 to 614.8
     - 375.9, 357.2 to 380.0
   * - shift_clk2
     - 2,424
     - 2,430
     - 6
     - 611.3, 582.2 to 637.1
     - 385.6, 368.6 to 406.4
   * - shift_clk3
     - 2,424
     - 2,424
     - 0
     - 619.1, 601.0 to 637.1
     - 386.2, 375.6 to 398.7
   * - test_clk, phase counter
     - 2
     - 2
     - 0
     - 150.6, 150.5 to 150.6
     - 102.8, 102.8 to 102.9
