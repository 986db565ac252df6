.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Routed wire by layer (mm), 1,298 clock nets and 68,160 other signal nets
   :header-rows: 1

   * - layer
     - signal nets
     - clock nets
     - share of the clock wire
   * - M2
     - 119.6
     - 8.3
     - 26%
   * - M3
     - 222.1
     - 9.3
     - 29%
   * - M4
     - 144.9
     - 5.6
     - 17%
   * - M5
     - 114.2
     - 6.0
     - 19%
   * - M6
     - 108.3
     - 2.3
     - 7%
   * - M7
     - 43.5
     - 0.4
     - 1%
   * - all
     - 752.7
     - 31.9
     - 100%
