.. written by flow/integration_tables.py (make integration-figures)
.. from build/flow/results/asap7/trowel_mrb/eco (6_final.odb sha256 f67899a4eab72f5720de379991a4a3608031070885909e94bdcde0defad5c994)

.. list-table:: Read-back of the LEF abstract and the SPEF (copied from make handoff-check)
   :header-rows: 1

   * - log
     - result
     - line
     - source
   * - handoff_check_lef.log
     - pass
     - build/handoff/trowel_mrb.lef read without warnings
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:2
   * - handoff_check_lef.log
     - pass
     - block of 220.0 x 187.92 um
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:3
   * - handoff_check_lef.log
     - pass
     - keep-out property 195.0 162.92 220.0 187.92
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:4
   * - handoff_check_lef.log
     - pass
     - 1743 signal pins on the layout's layers and places
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:5
   * - handoff_check_lef.log
     - pass
     - 1743 netlist ports, each a pin
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:6
   * - handoff_check_lef.log
     - pass
     - VDD: 16 ports on M9 under 16 bump pads
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:7
   * - handoff_check_lef.log
     - pass
     - VSS: 12 ports on M9 under 12 bump pads
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:8
   * - handoff_check_lef.log
     - pass
     - M1 obstructed over 40717.4 um2, the die less the keep-out
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:9
   * - handoff_check_lef.log
     - pass
     - M2 obstructed over 40717.4 um2, the die less the keep-out
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:10
   * - handoff_check_lef.log
     - pass
     - M3 obstructed over 40717.4 um2, the die less the keep-out
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:11
   * - handoff_check_lef.log
     - pass
     - M4 obstructed over 40717.4 um2, the die less the keep-out
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:12
   * - handoff_check_lef.log
     - pass
     - M5 obstructed over 40717.4 um2, the die less the keep-out
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:13
   * - handoff_check_lef.log
     - pass
     - M6 obstructed over 40717.4 um2, the die less the keep-out
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:14
   * - handoff_check_lef.log
     - pass
     - M7 obstructed over 40717.4 um2, the die less the keep-out
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:15
   * - handoff_check_lef.log
     - pass
     - M8 obstructions are the grid's 46 straps
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:16
   * - handoff_check_lef.log
     - pass
     - M9 straps of 7271.6 um2 are pins under the pads and obstruction elsewhere
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_lef.log:17
   * - handoff_check_timing_func_ss.log
     - pass
     - trowel_mrb_func.sdc holds plain SDC commands with literal values
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:33
   * - handoff_check_timing_func_ss.log
     - pass
     - read_verilog trowel_mrb.v without warnings
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:40
   * - handoff_check_timing_func_ss.log
     - pass
     - link_design trowel_mrb without warnings
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:41
   * - handoff_check_timing_func_ss.log
     - pass
     - read_spef trowel_mrb_ss.spef without warnings
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:42
   * - handoff_check_timing_func_ss.log
     - pass
     - read_sdc trowel_mrb_func.sdc without warnings
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:43
   * - handoff_check_timing_func_ss.log
     - pass
     - read_spef trowel_mrb_ss.spef without warnings
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:44
   * - handoff_check_timing_func_ss.log
     - pass
     - every loaded net annotated by trowel_mrb_ss.spef (137 drivers without a load have none)
     - build/handoff-work/orfs/logs/asap7/trowel_mrb/base/handoff_check_timing_func_ss.log:45
