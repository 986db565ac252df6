.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Checks of shift sign-off (copied)
   :header-rows: 1

   * - check
     - item
     - status
     - text
     - source
   * - power
     - total
     - pass
     - 38.3 mW on the run test=shift, mode shift, corner TT
     - build/signoff-shift/report.json:69
   * - ir
     - drop/VDD
     - pass
     - 0.58729 % (at most 2.4), 4.11 mV at u_descriptor_store.g_macro[0].u_sram.u_macro (195.556, 22.272)
     - build/signoff-shift/report.json:157
   * - ir
     - drop/VSS
     - pass
     - 0.57971 % (at most 2.4), 4.06 mV at u_payload_buffer.g_bank[0].u_sram_high.u_macro (21.796, 43.008)
     - build/signoff-shift/report.json:162
