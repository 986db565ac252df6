.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Scan chains (scan_chains.txt)
   :header-rows: 1

   * - item
     - figure
   * - chains
     - 32, 8/8/8/8 a group
   * - flops a chain
     - 302 to 303
   * - flops
     - 9,693 (9,596 on core subtrees, 97 on the ring subtree)
   * - lockup latches
     - 4, in chains 1, 2, 3, 4
   * - full load
     - 1,212 test_clk cycles, 3.03 us at 2.5 ns
