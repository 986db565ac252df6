.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Pins of the north edge, centres in x (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - eg2_data
     - 256
     - 2.028 to 192.780
   * - eg3_data
     - 256
     - 2.316 to 192.972
   * - eg2_credit
     - 1
     - 99.276
   * - eg3_credit
     - 1
     - 127.020
   * - eg3_valid
     - 1
     - 131.052
   * - eg2_last
     - 1
     - 144.108
   * - eg2_valid
     - 1
     - 145.068
   * - eg3_last
     - 1
     - 146.124
   * - eg3_ack_valid
     - 1
     - 148.140
   * - eg2_hdr
     - 64
     - 156.972 to 192.108
   * - eg3_hdr
     - 64
     - 158.508 to 192.876
   * - eg3_ack_tag
     - 6
     - 162.924 to 184.332
   * - eg2_ack_tag
     - 6
     - 164.940 to 173.388
   * - eg2_ack_valid
     - 1
     - 166.092
