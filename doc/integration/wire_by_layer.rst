.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Routed wire by layer (mm), 1,668 clock nets and 65,705 other signal nets
   :header-rows: 1

   * - layer
     - signal nets
     - clock nets
     - share of the clock wire
   * - M2
     - 125.0
     - 6.0
     - 28%
   * - M3
     - 225.4
     - 6.5
     - 30%
   * - M4
     - 140.5
     - 4.1
     - 19%
   * - M5
     - 100.9
     - 4.3
     - 20%
   * - M6
     - 88.6
     - 0.4
     - 2%
   * - M7
     - 33.0
     - 0.2
     - 1%
   * - all
     - 713.6
     - 21.4
     - 100%
