.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2)

.. list-table:: Worst slack of the netlist with each SPEF and SDC (copied from make handoff-check)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +15.0 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:46)
     - +11.7 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:47)
     - +177.9 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ff.log:46)
     - +7.2 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ff.log:47)
   * - shift
     - +797.0 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ss.log:46)
     - +11.7 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ss.log:47)
     - +857.9 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ff.log:46)
     - +8.2 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ff.log:47)
