read_db $::env(DATABASE)
set block [ord::get_db_block]

proc box_json {box} {
  return "\[[ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]],\
    [ord::dbu_to_microns [$box xMax]], [ord::dbu_to_microns [$box yMax]]\]"
}

set out [open $::env(LAYOUT_JSON) w]
puts $out "\{"
puts $out "\"die\": [box_json [$block getDieArea]],"
puts $out "\"core\": [box_json [$block getCoreArea]],"

# macros and pads
set macros {}
set pads {}
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ \\\\ \" \\\"} [$inst getName]]
  if {[$master isBlock]} {
    lappend macros "\{\"instance\": \"$name\", \"bbox\": [box_json [$inst getBBox]]\}"
    continue
  }
  if {[$master getType] eq "PAD" || [string match "PAD*" [$master getType]]} {
    if {![string match bondpad* [$master getName]] && ![string match *Corner* [$master getName]] \
        && ![string match *Filler* [$master getName]]} {
      lappend pads "\{\"instance\": \"$name\", \"master\": \"[$master getName]\", \"bbox\": [box_json [$inst getBBox]]\}"
    }
    continue
  }

  # buffers, inverters and delay cells that drive a clock net
  if {![regexp {_(buf|inv|dlygate)} [$master getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend clock_cells "\[\"$name\", \"[$master getName]\", $x, $y\]"
      break
    }
  }
}
puts $out "\"macros\": \[\n[join $macros ",\n"]\n\],"
puts $out "\"pads\": \[\n[join $pads ",\n"]\n\],"
puts $out "\"clock_cells\": \[\n[join $clock_cells ",\n"]\n\],"

# straps and ring on the two top metals
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} {
        lappend straps "\[\"$net_name\", \"$layer\", [box_json $shape]\]"
      }
    }
  }
}
puts $out "\"straps\": \[\n[join $straps ",\n"]\n\]"
puts $out "\}"
close $out
puts "IR_MAP_LAYOUT [llength $macros] macros, [llength $pads] pads, [llength $clock_cells] clock cells,\
  [llength $straps] strap shapes"
