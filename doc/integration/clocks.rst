.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Clocks of the constraints
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - core_clk
     - port core_clk
     - 941.17 ps
     - func
   * - ring_clk
     - port ring_clk
     - 5000.00 ps
     - func
   * - shift_clk0
     - generated u_shift_clock.g_gate[0].u_gate.u_cell/GCLK
     - 10,000.00 ps
     - shift
   * - shift_clk1
     - generated u_shift_clock.g_gate[1].u_gate.u_cell/GCLK
     - 10,000.00 ps
     - shift
   * - shift_clk2
     - generated u_shift_clock.g_gate[2].u_gate.u_cell/GCLK
     - 10,000.00 ps
     - shift
   * - shift_clk3
     - generated u_shift_clock.g_gate[3].u_gate.u_cell/GCLK
     - 10,000.00 ps
     - shift
   * - test_clk
     - port test_clk
     - 2500.00 ps
     - shift
