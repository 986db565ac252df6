# clock cells
# the muxes of groups 1 to 3 drive nothing until the scan script moves
# registers onto them, so eliminate_dead_logic must not see them as dead
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set clock_cell [expr {[string match {*.u_cell} $name] || [string match {*.u_sel_inv} $name]}]
  if {($clock_cell && $master in {ICGx1_ASAP7_75t_L AO22x2_ASAP7_75t_L INVx1_ASAP7_75t_L})} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 901 "dont_touch on $kept clock cells"
