source $::env(FLOW_DIR)/hooks/route_layers.tcl

# antenna diodes at the SRAMs
# The SRAMs' abstracts carry no antenna values, so the router's antenna check cannot count the gate area
# behind a macro input or the diffusion behind a macro output, and nets across a macro's edge can break the
# antenna rule in the layout while check_antennas passes. Each macro input, and each gate input that a macro
# output drives, gets a diode beside it. Tie nets are left out: their drivers sit beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
proc place_diode {block master net x y core name} {
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [is_tie_net $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $block $diode_master $net [$box xCenter] [$box yCenter] $core sram_diode_$diodes
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set box [$load getBBox]
          place_diode $block $diode_master $net [$box xCenter] [$box yCenter] $core sram_diode_$diodes
          incr diodes
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna diodes at the SRAMs: $diodes"
