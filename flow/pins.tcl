set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keepout_left [expr {$die_width - $::env(KEEPOUT_SIZE)}]
set keepout_bottom [expr {$die_height - $::env(KEEPOUT_SIZE)}]

# macro row extent
set row_top 0
set row_left $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
    set row_left [expr {min($row_left, [[$inst getBBox] xMin] / double($dbu))}]
  }
}

# keep-out and macro backs
# south pins go only where a channel opens onto the edge, and no pin may sit
# beside the keep-out
set excluded [list -exclude top:$keepout_left-$die_width -exclude right:$keepout_bottom-$die_height]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend excluded -exclude bottom:[expr {[$box xMin] / double($dbu)}]-[expr {[$box xMax] / double($dbu)}]
  }
}

# pins by edge
set_io_pin_constraint -pin_names [get_ports {ing_* cpl_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {eg0_* eg1_*}] -region right:[expr {$row_top + 2}]-[expr {$keepout_bottom - 2}]
set_io_pin_constraint -pin_names [get_ports {eg2_* eg3_*}] -region top:2-[expr {$keepout_left - 2}]
# the ring's data pins and the scan phase go west of the macro row, beside
# the south port band
set_io_pin_constraint -pin_names [get_ports {ring_rx_* ring_tx_* scan_phase*}] -region bottom:1-[expr {$row_left - 1}]
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n scan_en scan_mode scan_in* scan_out* test_clk core_clk core_rst_n}] -region bottom:*

set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
