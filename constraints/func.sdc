# core_clk
create_clock -name core_clk -period 941.17 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock-path slew
# the tree is built to 60 ps at the slow corner, the typical corner's limit at
# every register clock pin, because the wire's share of a leaf's slew is the
# same at both corners
set_max_transition -clock_path 60 [get_clocks {core_clk ring_clk}]

# mode
# the flow leaves the test pins free so that both modes are repaired at once
if {![info exists ::mrb_test_pins_free]} {
  # functional mode: the group clock muxes select core_clk and ring_clk, scan flops take D
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  # test_clk is held low outside shift, so the shift clock generator is idle
  set_case_analysis 0 [get_ports test_clk]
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

source /opt/signoff/sdc.tcl

# ingress and completion
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" {ing_* cpl_*}]
set west_outputs [get_ports -filter "direction == output" {ing_* cpl_*}]
set_input_delay {*}$core_outside -max 376 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 376 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# egress ports
set egress_inputs [get_ports -filter "direction == input" {eg0_* eg1_* eg2_* eg3_*}]
set egress_outputs [get_ports -filter "direction == output" {eg0_* eg1_* eg2_* eg3_*}]
set_input_delay {*}$core_outside -max 470 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 470 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 1750 [get_ports ring_rx_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rx_*]
set_output_delay {*}$ring_outside -max 1750 [get_ports ring_tx_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_tx_*]

# ring and core crossing
# the request and acknowledge pass through two-flop synchronizers and the
# address, write data and read data are held until the other side has seen
# the handshake, so each path only has to settle within one core_clk period
set_max_delay 941.17 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941.17 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# resets
# core_rst_n and ring_rst_n are asynchronous and reach only the first stages of
# the reset synchronizers (core_rst_n those of both domains), so they are bounded
# to one core_clk period and get no hold check
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 941.17 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# test ports
# the chains only shift in shift mode: the tester leaves scan_in and scan_out
# idle in functional mode, so their paths there are false; scan_phase is 0
if {![info exists ::mrb_test_pins_free]} {
  set_input_delay -clock core_clk 0 [get_ports scan_in*]
  set_output_delay -clock core_clk 0 [get_ports {scan_out* scan_phase*}]
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
