# test_clk
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 28 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# shift clocks
# each group's clock gate passes test_clk rising edge 4k + g, so shift_clk g
# rises at g x 2500 ps and repeats every 10000 ps
foreach group {0 1 2 3} {
  set gate_output [get_pins "u_shift_clock.g_gate\\\[$group\\\].u_gate.u_cell/GCLK"]
  set first [expr {2 * $group + 1}]
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $gate_output
  set_clock_uncertainty -setup 28 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk$group]
}
set_max_transition -clock_path 60 [get_clocks {test_clk shift_clk*}]

# shift clocks at the test_clk port
# the tester drives and samples the scan ports on the test_clk edge at the
# port, so each group has a virtual clock with its shift clock's edges and no
# latency, and the whole insertion delay of the shift clock falls inside the
# block
foreach group {0 1 2 3} {
  set rise [expr {2500 * $group}]
  create_clock -name shift_clk${group}_port -period 10000 -waveform [list $rise [expr {$rise + 1250}]]
  set_clock_uncertainty -setup 28 [get_clocks shift_clk${group}_port]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk${group}_port]
}

# mode
if {![info exists ::mrb_test_pins_free]} {
  # shift mode: the group clock muxes select the shift clocks, scan flops take SI
  # and the functional clock gates are held open
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# the macros' setup and hold times take -cell_check, not -cell_delay, and the
# timer scales a hold time by the early factor and a setup time by the late
# one, so both factors are 1.10 to widen the checks
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# the clock arrival helpers, which the flow's clock reports read in this mode too
source /opt/signoff/sdc.tcl

# scan ports
# chain c belongs to group c / 8 and is timed against that group's shift clock
# at the test_clk port, and scan_phase against test_clk at its port
foreach group {0 1 2 3} {
  set low [expr {8 * $group}]
  set chain_inputs {}
  set chain_outputs {}
  for {set chain $low} {$chain < $low + 8} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
    lappend chain_outputs "scan_out\[$chain\]"
  }
  set port_clock shift_clk${group}_port
  set_input_delay -clock $port_clock -max 2000 [get_ports $chain_inputs]
  set_input_delay -clock $port_clock -min 200 [get_ports $chain_inputs]
  set_output_delay -clock $port_clock -max 2000 [get_ports $chain_outputs]
  set_output_delay -clock $port_clock -min 0 [get_ports $chain_outputs]
}
set_output_delay -clock test_clk -max 1000 [get_ports scan_phase*]
set_output_delay -clock test_clk -min 0 [get_ports scan_phase*]

# resets
# core_rst_n and ring_rst_n are asynchronous and reach only the first stages of
# the reset synchronizers, so they are bounded to one core_clk period and get no hold check
if {![info exists ::mrb_test_pins_free]} {
  set_input_delay -clock test_clk 0 [get_ports {core_rst_n ring_rst_n}]
}
set_max_delay 941.17 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# functional ports
# in shift mode every register takes SI and the neighbours ignore every
# functional output, so the functional ports are held to test_clk and their
# paths are false
if {![info exists ::mrb_test_pins_free]} {
  set functional_inputs [get_ports -filter "direction == input" {ing_* cpl_* eg0_* eg1_* eg2_* eg3_* ring_rx_*}]
  set functional_outputs [get_ports -filter "direction == output" {ing_* cpl_* eg0_* eg1_* eg2_* eg3_* ring_tx_*}]
  set_input_delay -clock test_clk 0 $functional_inputs
  set_output_delay -clock test_clk 0 $functional_outputs
  set_false_path -from $functional_inputs
  set_false_path -to $functional_outputs
}
