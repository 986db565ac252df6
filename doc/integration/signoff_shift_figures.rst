.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Figures of shift sign-off (copied)
   :header-rows: 1

   * - figure
     - value
     - source
   * - verdict
     - PARTIAL
     - build/signoff-shift/report.json:5
   * - power_mw
     - 38.3
     - build/signoff-shift/report.json:42
   * - ir_drop_pct
     - 0.5873
     - build/signoff-shift/report.json:53
   * - ir_drop_mv
     - 4.111
     - build/signoff-shift/report.json:54
