.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Pins of the east edge, centres in y (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - eg0_data
     - 256
     - 88.236 to 126.444
   * - eg0_ack_valid
     - 1
     - 105.516
   * - eg1_data
     - 256
     - 107.436 to 145.740
   * - eg0_hdr
     - 64
     - 110.892 to 126.540
   * - eg0_last
     - 1
     - 114.252
   * - eg0_credit
     - 1
     - 114.732
   * - eg1_ack_valid
     - 1
     - 118.860
   * - eg1_credit
     - 1
     - 121.068
   * - eg0_valid
     - 1
     - 122.412
   * - eg1_ack_tag
     - 6
     - 130.956 to 143.436
   * - eg0_ack_tag
     - 6
     - 131.532 to 143.532
   * - eg1_hdr
     - 64
     - 132.684 to 151.500
   * - eg1_last
     - 1
     - 147.468
   * - eg1_valid
     - 1
     - 149.292
