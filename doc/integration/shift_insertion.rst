.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Shift-clock insertion delays from the test_clk edge at the port
   :header-rows: 1

   * - clock
     - registers timed
     - registers of the group
     - without a rising-edge arrival
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - shift_clk0
     - 2,432 (2,332 core, 100 ring)
     - 2,436
     - 4
     - 625.3, 606.6 to 690.0
     - 387.6, 374.0 to 406.0
   * - shift_clk1
     - 2,423
     - 2,423
     - 0
     - 617.2, 605.7 to 622.6
     - 381.7, 376.3 to 387.2
   * - shift_clk2
     - 2,423
     - 2,429
     - 6
     - 627.5, 598.4 to 648.5
     - 390.3, 376.0 to 405.8
   * - shift_clk3
     - 2,423
     - 2,423
     - 0
     - 625.4, 606.4 to 636.3
     - 386.8, 377.6 to 395.4
   * - test_clk, phase counter
     - 2
     - 2
     - 0
     - 147.6, 147.5 to 147.6
     - 100.7, 100.7 to 100.8
