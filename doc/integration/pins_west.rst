.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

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
