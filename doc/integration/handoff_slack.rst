.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Worst slack of the netlist with each SPEF and SDC (copied from make handoff-check)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +11.2 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:46)
     - +11.1 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:47)
     - +165.9 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ff.log:46)
     - +7.0 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ff.log:47)
   * - shift
     - +713.5 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ss.log:46)
     - +11.1 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ss.log:47)
     - +787.7 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ff.log:46)
     - +8.5 ps (build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_shift_ff.log:47)
