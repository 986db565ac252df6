.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Checks of shift sign-off (copied)
   :header-rows: 1

   * - check
     - item
     - status
     - text
     - source
   * - power
     - total
     - pass
     - 38.42 mW on the run test=shift, mode shift, corner TT
     - build/signoff-shift/report.json:69
   * - ir
     - drop/VDD
     - pass
     - 0.70429 % (at most 2.4), 4.93 mV at clock_port_buffer_ring_clk16653 (205.848, 1.35)
     - build/signoff-shift/report.json:157
   * - ir
     - drop/VSS
     - pass
     - 0.58843 % (at most 2.4), 4.12 mV at clock_port_buffer_test_clk16655 (10.8, 1.08)
     - build/signoff-shift/report.json:162
