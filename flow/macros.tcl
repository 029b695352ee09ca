source $::env(FLOORPLAN_DIR)/macro_placement.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# halos and fixed placement
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set pins [odb::newSetFromRect 0 0 0 0]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr low
    } else {
      incr high
    }
  }
  return [expr {$low > $high ? "south" : "north"}]
}

# soft blockages at channel mouths
# A shared pin channel is the space between two stacked macros whose pin edges face each other.
# The placer is kept out of its open ends, where its wiring fans out.
set channel_limit [expr {2 * $halo + [ord::microns_to_dbu 100]}]
set mouth [expr {2 * $halo}]
foreach upper $macros {
  foreach lower $macros {
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    if {$upper eq $lower || [$bottom yMax] > [$top yMin]} {
      continue
    }
    if {[pin_side $upper] ne "south" || [pin_side $lower] ne "north"} {
      continue
    }
    set gap [expr {[$top yMin] - [$bottom yMax]}]
    set x_low [expr {max([$top xMin], [$bottom xMin])}]
    set x_high [expr {min([$top xMax], [$bottom xMax])}]
    if {$gap > $channel_limit || $x_high <= $x_low} {
      continue
    }
    foreach {end outward} [list $x_low -1 $x_high 1] {
      if {($outward < 0 && $end <= [$core xMin]) || ($outward > 0 && $end >= [$core xMax])} {
        continue
      }
      set x_from [expr {$outward < 0 ? max([$core xMin], $end - $mouth) : $end}]
      set x_to [expr {$outward < 0 ? $end : min([$core xMax], $end + $mouth)}]
      set blockage [odb::dbBlockage_create $block $x_from [$bottom yMax] $x_to [$top yMin]]
      $blockage setSoft
      puts "macros: soft blockage at the mouth between [$upper getName] and [$lower getName]"
    }
  }
}

