.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Clock insertion delays in func mode
   :header-rows: 1

   * - tree and group
     - registers
     - SS mean, min to max (ps)
     - FF mean, min to max (ps)
   * - core_clk, all groups
     - 9,601
     - 457.1, 429.7 to 512.7
     - 277.8, 265.7 to 298.8
   * - core_clk, group 0
     - 2,332
     - 462.7, 443.8 to 512.7
     - 282.5, 267.7 to 298.8
   * - core_clk, group 1
     - 2,423
     - 453.0, 441.5 to 458.5
     - 273.9, 268.5 to 279.4
   * - core_clk, group 2
     - 2,423
     - 458.8, 429.7 to 479.9
     - 280.3, 266.0 to 295.8
   * - core_clk, group 3
     - 2,423
     - 454.0, 435.0 to 464.9
     - 274.8, 265.7 to 283.4
   * - ring_clk, all groups
     - 100
     - 459.3, 451.2 to 487.2
     - 280.7, 275.8 to 299.3
   * - ring_clk, group 0
     - 100
     - 459.3, 451.2 to 487.2
     - 280.7, 275.8 to 299.3
