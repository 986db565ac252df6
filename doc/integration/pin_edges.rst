.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
     - 67.500 to 122.892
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
     - 1.452 to 218.028
     - 0.096
     - 0.024 x 0.084
   * - all
     - M4, M5
     - 1,743
     -
     -
     -
