.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Outline (um)
   :header-rows: 1

   * - item
     - extent (um)
   * - block
     - 220.00 x 187.92
   * - die
     - 0.00 to 220.00 by 0.00 to 187.92
   * - core
     - 1.080 to 218.916 by 1.080 to 186.840
   * - keep-out
     - 195.00 to 220.00 by 162.92 to 187.92
   * - macro row
     - 13.436 to 203.916 by 1.104 to 86.160
   * - openings of the south edge between macros
     - 0.000 to 13.436 (west end), 30.156 to 40.156 (bank 0), 73.596 to 83.596 (bank 1), 117.036 to 127.036 (bank 2), 160.476 to 170.476 (bank 3), 203.916 to 220.000 (east channel)
