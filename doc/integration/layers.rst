.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
