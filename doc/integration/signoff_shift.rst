.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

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
     - 38.66 mW on the run test=shift, mode shift, corner TT
     - build/signoff-shift/report.json:69
   * - ir
     - drop/VDD
     - pass
     - 0.59357 % (at most 2.4), 4.15 mV at clock_port_buffer_core_clk15730 (81.54, 1.35)
     - build/signoff-shift/report.json:157
   * - ir
     - drop/VSS
     - pass
     - 0.565 % (at most 2.4), 3.96 mV at u_payload_buffer.g_bank[0].u_sram_high.u_macro (21.796, 43.008)
     - build/signoff-shift/report.json:162
