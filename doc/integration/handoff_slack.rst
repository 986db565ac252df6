.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 3f785e7d66b53cb38643d6a8722f297e4908eb8a76a7f0a3c577ef4da2ad0f79)

.. list-table:: Worst slack of the netlist with each SPEF and SDC (copied from make handoff-check)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - -2.0 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:46)
     - +11.3 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:47)
     - +164.0 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ff.log:46)
     - -2.0 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ff.log:47)
   * - shift
     - +791.7 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ss.log:46)
     - +25.1 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ss.log:47)
     - +861.5 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ff.log:46)
     - +8.2 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ff.log:47)
