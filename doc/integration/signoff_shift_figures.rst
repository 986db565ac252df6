.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Figures of shift sign-off (copied)
   :header-rows: 1

   * - figure
     - value
     - source
   * - verdict
     - PARTIAL
     - build/signoff-shift/report.json:5
   * - power_mw
     - 38.42
     - build/signoff-shift/report.json:42
   * - ir_drop_pct
     - 0.7043
     - build/signoff-shift/report.json:53
   * - ir_drop_mv
     - 4.93
     - build/signoff-shift/report.json:54
