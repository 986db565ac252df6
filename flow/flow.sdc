# both modes at once, with scan_mode and scan_en free, so that repair sees the
# functional and the shift paths
set mrb_test_pins_free 1
source $::env(MRB_ROOT)/constraints/func.sdc
source $::env(MRB_ROOT)/constraints/shift.sdc

# the group clock muxes never pass a functional and a test clock together,
# and the scan ports' virtual clocks go with the test clocks
set_clock_groups -physically_exclusive \
  -group [get_clocks {core_clk ring_clk}] \
  -group [get_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3
    shift_clk0_port shift_clk1_port shift_clk2_port shift_clk3_port}]

# scan_en is static in each mode, but free here; timing it against core_clk
# makes the flow build its fanout tree
set_input_delay -clock core_clk 0 [get_ports scan_en]
