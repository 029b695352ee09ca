read_db $::env(DATABASE)
set block [ord::get_db_block]

# Cells without signal pins (fill, corners, I/O fillers, supply pads) carry no connectivity and have no Liberty.
# The power-aware netlist keeps every cell with supply pins but the fill and the I/O fillers.
set physical {}
set filler {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  set supplies 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      incr supplies
    } else {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
  if {!$signals && !$supplies || [$master getType] eq "CORE_SPACER" || [string match sg13g2_Filler* [$master getName]]} {
    lappend filler [$master getName]
  }
}
puts "HANDOFF_PHYSICAL [llength $physical] masters left out of the netlist, [llength $filler] of the power-aware one"

# The cells that the route stage adds (antenna diodes, hold and repair buffers) sit on the rails but were never
# joined to the supply nets in the database, so the database's own global connections are applied first.
global_connect

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $filler $::env(NETLIST_PG)

# Every routing layer is one obstruction over the die, so a user sees the pins alone.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "HANDOFF_VIEWS_DONE"
