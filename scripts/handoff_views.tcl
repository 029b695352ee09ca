read_db $::env(DATABASE)
set block [ord::get_db_block]

# Cells without signal pins (fill, corners, I/O fillers) carry no connectivity and have no Liberty.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "HANDOFF_PHYSICAL [llength $physical] masters left out of the netlists"

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_PG)

# Every routing layer is one obstruction over the die, so a user sees the pins alone.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "HANDOFF_VIEWS_DONE"
