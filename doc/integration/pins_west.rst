.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Pins of the west edge, centres in y (um)
   :header-rows: 1

   * - port
     - bits
     - span (um)
   * - ing_hdr
     - 64
     - 67.500 to 109.164
   * - ing_data
     - 256
     - 72.300 to 98.988
   * - ing_last
     - 1
     - 97.740
   * - ing_valid
     - 1
     - 110.508
   * - ing_ready
     - 1
     - 111.180
   * - cpl_valid
     - 1
     - 118.092
   * - cpl_tag
     - 6
     - 118.380 to 122.892
   * - cpl_error
     - 1
     - 118.956
   * - cpl_ready
     - 1
     - 119.916
