.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Pins of the west edge, centres in y (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - ing_data
     - 256
     - 70.476 to 113.580
   * - ing_hdr
     - 64
     - 70.668 to 114.732
   * - ing_valid
     - 1
     - 113.676
   * - ing_ready
     - 1
     - 113.964
   * - ing_last
     - 1
     - 116.076
   * - cpl_tag
     - 6
     - 123.276 to 128.556
   * - cpl_valid
     - 1
     - 124.524
   * - cpl_error
     - 1
     - 127.884
   * - cpl_ready
     - 1
     - 127.980
