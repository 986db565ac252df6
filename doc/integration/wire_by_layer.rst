.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Routed wire by layer (mm), 1,614 clock nets and 66,115 other signal nets
   :header-rows: 1

   * - layer
     - signal nets
     - clock nets
     - share of the clock wire
   * - M2
     - 120.0
     - 5.9
     - 28%
   * - M3
     - 214.6
     - 6.3
     - 29%
   * - M4
     - 136.2
     - 4.3
     - 20%
   * - M5
     - 104.2
     - 4.5
     - 21%
   * - M6
     - 97.8
     - 0.5
     - 2%
   * - M7
     - 36.3
     - 0.2
     - 1%
   * - all
     - 709.1
     - 21.6
     - 100%
