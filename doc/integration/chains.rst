.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Scan chains (scan_chains.txt)
   :header-rows: 1

   * - item
     - figure
   * - chains
     - 32, 8/8/8/8 a group
   * - flops a chain
     - 302 to 303
   * - flops
     - 9,692 (9,595 on core subtrees, 97 on the ring subtree)
   * - lockup latches
     - 4, in chains 1, 2, 3, 4
   * - full load
     - 1,212 test_clk cycles, 3.03 us at 2.5 ns
