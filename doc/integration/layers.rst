.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Layers in use
   :header-rows: 1

   * - nets
     - layers
   * - signals
     - M2 to M7
   * - clock nets
     - M2 to M7
   * - supplies
     - M1, M2, M3, M4, M5, M6, M7, M8, M9
   * - supply pins
     - VDD 1 pin on M9, VSS 1 pin on M9
   * - macro obstructions
     - M1 to M4
