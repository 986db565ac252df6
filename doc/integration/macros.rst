.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Macros (um)
   :header-rows: 1

   * - instance
     - master
     - orientation
     - x
     - y
     - obstructed layers
   * - u_payload_buffer.g_bank[0].u_sram_high.u_macro
     - fakeram_256x128
     - MY
     - 13.436 to 30.156
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_payload_buffer.g_bank[0].u_sram_low.u_macro
     - fakeram_256x128
     - R0
     - 40.156 to 56.876
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_payload_buffer.g_bank[1].u_sram_high.u_macro
     - fakeram_256x128
     - MY
     - 56.876 to 73.596
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_payload_buffer.g_bank[1].u_sram_low.u_macro
     - fakeram_256x128
     - R0
     - 83.596 to 100.316
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_payload_buffer.g_bank[2].u_sram_high.u_macro
     - fakeram_256x128
     - MY
     - 100.316 to 117.036
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_payload_buffer.g_bank[2].u_sram_low.u_macro
     - fakeram_256x128
     - R0
     - 127.036 to 143.756
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_payload_buffer.g_bank[3].u_sram_high.u_macro
     - fakeram_256x128
     - MY
     - 143.756 to 160.476
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_payload_buffer.g_bank[3].u_sram_low.u_macro
     - fakeram_256x128
     - R0
     - 170.476 to 187.196
     - 1.104 to 85.104
     - M1, M2, M3, M4
   * - u_descriptor_store.g_macro[0].u_sram.u_macro
     - fakeram_256x64
     - MY
     - 187.196 to 203.916
     - 1.104 to 43.104
     - M1, M2, M3, M4
   * - u_descriptor_store.g_macro[1].u_sram.u_macro
     - fakeram_256x64
     - MY
     - 187.196 to 203.916
     - 44.160 to 86.160
     - M1, M2, M3, M4
