.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Shift-clock insertion delays from the test_clk edge at the port
   :header-rows: 1

   * - clock
     - registers timed
     - registers of the group
     - without a rising-edge arrival
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - shift_clk0
     - 661 (561 core, 100 ring)
     - 2,434
     - 1,773
     - 562.2, 554.2 to 619.2
     - 329.6, 324.7 to 340.4
   * - shift_clk1
     - 2,424
     - 2,424
     - 0
     - 412.1, 399.8 to 448.8
     - 245.4, 237.5 to 278.3
   * - shift_clk2
     - 607
     - 2,428
     - 1,821
     - 602.1, 582.3 to 673.2
     - 362.6, 345.2 to 406.9
   * - shift_clk3
     - 2,423
     - 2,423
     - 0
     - 439.3, 422.4 to 452.4
     - 260.4, 250.0 to 270.2
   * - test_clk, phase counter
     - 2
     - 2
     - 0
     - 104.3, 104.3 to 104.3
     - 61.6, 61.6 to 61.7
