.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Pins of the east edge, centres in y (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - eg0_data
     - 256
     - 88.236 to 126.060
   * - eg0_ack_valid
     - 1
     - 100.236
   * - eg0_ack_tag
     - 6
     - 100.524 to 103.788
   * - eg1_data
     - 256
     - 107.436 to 145.740
   * - eg1_ack_valid
     - 1
     - 109.836
   * - eg0_hdr
     - 64
     - 110.412 to 126.540
   * - eg1_ack_tag
     - 6
     - 111.276 to 123.180
   * - eg0_credit
     - 1
     - 115.308
   * - eg0_last
     - 1
     - 116.076
   * - eg0_valid
     - 1
     - 120.588
   * - eg1_credit
     - 1
     - 122.988
   * - eg1_hdr
     - 64
     - 131.052 to 151.500
   * - eg1_last
     - 1
     - 147.468
   * - eg1_valid
     - 1
     - 149.292
