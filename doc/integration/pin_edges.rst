.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Signal pins by edge (centres along the edge from the die origin, um)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span
     - minimum pitch
     - width x depth
   * - west
     - M4
     - 332
     - 70.476 to 128.556
     - 0.096
     - 0.024 x 0.084
   * - east
     - M4
     - 660
     - 88.236 to 151.500
     - 0.096
     - 0.024 x 0.084
   * - north
     - M5
     - 660
     - 2.028 to 192.972
     - 0.096
     - 0.024 x 0.084
   * - south
     - M5
     - 91
     - 0.780 to 204.012
     - 0.096
     - 0.024 x 0.084
   * - all
     - M4, M5
     - 1,743
     -
     -
     -
