.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Pins of the east edge, centres in y (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - eg0_data
     - 256
     - 88.236 to 126.252
   * - eg0_ack_valid
     - 1
     - 100.236
   * - eg1_data
     - 256
     - 107.436 to 145.740
   * - eg0_hdr
     - 64
     - 110.508 to 126.444
   * - eg0_valid
     - 1
     - 113.100
   * - eg1_credit
     - 1
     - 115.788
   * - eg0_last
     - 1
     - 118.284
   * - eg1_ack_valid
     - 1
     - 119.340
   * - eg0_credit
     - 1
     - 122.316
   * - eg1_hdr
     - 64
     - 131.916 to 151.500
   * - eg1_ack_tag
     - 6
     - 132.300 to 143.628
   * - eg0_ack_tag
     - 6
     - 134.316 to 140.364
   * - eg1_last
     - 1
     - 147.468
   * - eg1_valid
     - 1
     - 149.292
