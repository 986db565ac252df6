.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Figures of shift sign-off (copied)
   :header-rows: 1

   * - figure
     - value
     - source
   * - verdict
     - PARTIAL
     - build/signoff-shift/report.json:5
   * - power_mw
     - 38.66
     - build/signoff-shift/report.json:42
   * - ir_drop_pct
     - 0.5936
     - build/signoff-shift/report.json:53
   * - ir_drop_mv
     - 4.155
     - build/signoff-shift/report.json:54
