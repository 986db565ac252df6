# clock gates held open by scan_en
# OpenSTA drops the ICG's only rising CLK to GCLK arc once an enable condition is constant 1,
# so these gates get SE 0 for the timer, which passes both clock edges while ENA is free
set open_gates {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] ne "0"} {
    lappend open_gates $pin
  }
}
if {![llength $open_gates]} {
  utl::error FLW 955 "no clock gate has its SE pin on scan_en"
}
suppress_message STA 1521
set_case_analysis 0 $open_gates
