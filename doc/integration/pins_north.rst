.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Pins of the north edge, centres in x (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - eg3_data
     - 256
     - 2.028 to 192.972
   * - eg2_data
     - 256
     - 2.412 to 192.876
   * - eg3_last
     - 1
     - 105.324
   * - eg3_valid
     - 1
     - 113.484
   * - eg2_valid
     - 1
     - 120.012
   * - eg2_credit
     - 1
     - 139.980
   * - eg3_credit
     - 1
     - 143.820
   * - eg2_last
     - 1
     - 148.716
   * - eg3_hdr
     - 64
     - 151.884 to 191.052
   * - eg2_ack_valid
     - 1
     - 158.124
   * - eg3_ack_tag
     - 6
     - 161.772 to 186.540
   * - eg3_ack_valid
     - 1
     - 162.060
   * - eg2_ack_tag
     - 6
     - 172.044 to 176.748
   * - eg2_hdr
     - 64
     - 174.348 to 191.724
