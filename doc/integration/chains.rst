.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
     - 2, in chains 6, 7
   * - full load
     - 1,212 test_clk cycles, 3.03 us at 2.5 ns
