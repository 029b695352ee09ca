proc eco_summary {label} {
  puts [format "ECO1 %s setup %.3f hold %.3f setup_violations %d hold_violations %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc note {text} {
  puts "ECO1: $text"
  puts $::report $text
}

# new cells and nets
set ::new_cells {}
# A net never takes an instance's name: parasitics name a net's nodes NET:N and an instance's pins INST:PIN,
# so a shared name loses the net's nodes when the parasitics are read back (STA-1652).
proc new_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO1: net $name would share an instance's name"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO1: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# a cell at a site, its inputs on existing nets and its output on a new net, which it returns
proc new_cell {master name site inputs {output_net ""}} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO1: instance $name would share a net's name"
  }
  set cell_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    error "ECO1: instance $name exists"
  }
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect [branch_with_room $net $site]
  }
  foreach mterm [$cell_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      if {$output_net eq ""} {
        set output_net [new_net ${name}_out]
      }
      [$inst findITerm [$mterm getName]] connect $output_net
    }
  }
  lappend ::new_cells $inst
  return $output_net
}

# Resets and the scan enable are buffered trees. A new load joins the nearest branch of the reference
# pin's tree that has room for it within the kit's fanout limit of 8.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc tree_nets {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
        lappend stack [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc nearest_branch {reference pin site} {
  set best ""
  foreach net [tree_nets [[$reference findITerm $pin] getNet]] {
    if {[input_count $net] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO1: no branch of the net at $reference/$pin with room for a load"
  }
  return $best
}

# A new load on an existing net stays within the kit's fanout limit of 8: a net that has 8 loads already gives
# the load to the nearest net of its buffer tree (the same signal) that has room. Hazard: a ninth load fails
# signoff's electrical check; action: the edit stops when no net of the tree has room.
proc branch_with_room {net site} {
  if {[input_count $net] < 8} {
    return $net
  }
  set best ""
  foreach branch [tree_nets $net] {
    if {[input_count $branch] >= 8} {
      continue
    }
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO1: [$net getName] has 8 loads and no net of its buffer tree has room for another"
  }
  note "[$net getName] has 8 loads: the new load joins [$best getName]"
  return $best
}

# registers by their RTL name, the database's escapes removed (a register without a reset has a tie cell
# named after it)
set ::plain_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::plain_names [string map {\\ ""} [$inst getName]] $inst
}

proc register {pattern} {
  set found [dict filter $::plain_names script {name inst} {
    expr {[regexp $pattern $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"}
  }]
  if {[dict size $found] != 1} {
    error "ECO1: [dict size $found] instances match $pattern"
  }
  return [lindex [dict values $found] 0]
}

proc q {pattern} {
  return [[[register $pattern] findITerm Q] getNet]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of {patterns} {
  set x 0
  set y 0
  set count 0
  foreach pattern $patterns {
    dict for {name inst} [dict filter $::plain_names script {name inst} {regexp $pattern $name}] {
      lassign [inst_centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {!$count} {
    error "ECO1: nothing matches $patterns"
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Macro crossings
# No signal layer crosses a memory from north to south, so a net with pins north and south of a macro, within
# its width, goes round the macro's open end; the floorplan check counts such nets and an ECO may not add one.
# Hazard: a gate at the centre of its inputs can lie on the far side of a memory from one of them (lane H's
# sample bits lie on both sides of the survivor memories), a new crossing with a long detour. Action: a site that would give a net that its cells read a first crossing moves past the macro's nearer open end,
# by ECO_CLEAR_UM, at the same height: a pin beside a macro's end lies on neither side of it. The pins are read
# as the floorplan check reads them (a pin's average shape, a macro's pin just outside its face).
set ::eco_clear [ord::microns_to_dbu 30]
set ::eco_macros {}
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set ends {}
    if {[$box xMin] > [$core xMin] && [$box xMin] - $::eco_clear > [$core xMin] + $::eco_clear} {
      lappend ends [expr {[$box xMin] - $::eco_clear}]
    }
    if {[$box xMax] < [$core xMax] && [$box xMax] + $::eco_clear < [$core xMax] - $::eco_clear} {
      lappend ends [expr {[$box xMax] + $::eco_clear}]
    }
    lappend ::eco_macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $ends]
  }
}

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[[$inst getMaster] isBlock]} {
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 1 : [$box yMax] + 1}]
    }
    lappend points [list $x $y]
  }
  return $points
}

proc clear_site {site nets} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach macro $::eco_macros {
      lassign $macro name x0 y0 x1 y1 ends
      lassign $site sx sy
      if {$sx <= $x0 || $sx >= $x1} {
        continue
      }
      set north [expr {2 * $sy >= $y0 + $y1}]
      foreach net $nets {
        set sides {}
        foreach point [pin_points $net] {
          lassign $point x y
          if {$x > $x0 && $x < $x1 && $y >= $y1} {
            dict set sides north 1
          } elseif {$x > $x0 && $x < $x1 && $y <= $y0} {
            dict set sides south 1
          }
        }
        if {[dict size $sides] == 2 || ![dict size $sides]} {
          continue
        }
        if {[dict exists $sides north] == $north} {
          continue
        }
        if {![llength $ends]} {
          error "ECO1: [$net getName] would cross $name, which has no open end"
        }
        set best [lindex $ends 0]
        foreach end $ends {
          if {abs($end - $sx) < abs($best - $sx)} {
            set best $end
          }
        }
        note [format "site %.1f %.1f um: %s would cross %s; moved to x %.1f um" [ord::dbu_to_microns $sx] \
          [ord::dbu_to_microns $sy] [$net getName] $name [ord::dbu_to_microns $best]]
        set site [list $best $sy]
        set moved 1
        break
      }
    }
    if {!$moved} {
      return $site
    }
  }
  error "ECO1: no site near $site clear of the macros for [lmap net $nets {$net getName}]"
}

# fill cells
# Every fill cell is taken out for the legaliser and the router's antenna diodes, and put back under its own
# name where no new cell or diode lies, so that the frozen placement names only the fill cells that gave way.
# The gaps between the release's cells are all that the new cells can take. Hazard: with fill taken out only
# near the new cells, the legaliser or the antenna repair finds no room (DPL-0036); action: all fill is taken
# out and put back.
proc save_fillers {} {
  set saved {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lassign [$inst getLocation] x y
      lappend saved [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  return $saved
}

# A fill cell that gave way leaves the sites that no new cell or diode covers. Each gets a one-site fill cell,
# since filler_placement takes every fill cell for free space and would fill over those put back.
proc restore_fillers {saved cells prefix} {
  set rows [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set masters [dict create]
  set one_site [[ord::get_db] findMaster sg13g2_fill_1]
  set site_width [$one_site getWidth]
  set removed {}
  set gaps 0
  foreach filler $saved {
    lassign $filler name master x y orient
    if {![dict exists $masters $master]} {
      dict set masters $master [[ord::get_db] findMaster $master]
    }
    set cell_master [dict get $masters $master]
    set x_max [expr {$x + [$cell_master getWidth]}]
    set spans [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
    set clear 1
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $left < $x_max} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $::block $cell_master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    lappend removed $name
    for {set site $x} {$site < $x_max} {incr site $site_width} {
      set covered 0
      foreach span $spans {
        lassign $span left right
        if {$site < $right && $left < $site + $site_width} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set inst [odb::dbInst_create $::block $one_site ${prefix}[incr gaps]]
        $inst setOrient $orient
        $inst setLocation $site $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  return $removed
}

# cells that the snapshot does not hold: the new cells and the router's antenna diodes
proc added_cells {before} {
  set cells [lindex $before 0]
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# clock leaves
# Each new clock sink takes the leaf or the copy of a leaf's driver that the leaf rule chose for it
# (eco/clock_leaves.tcl, judged in both modes before the edit): "leaf SINK NET" or
# "buffer SINK MASTER INPUT_PIN INPUT_NET X Y" a line, in ECO1_LEAF_CHOICE.
proc read_leaf_choice {file} {
  set choice [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    switch -- [lindex $line 0] {
      leaf {
        dict set choice [lindex $line 1] [list leaf [lindex $line 2]]
      }
      buffer {
        dict set choice [lindex $line 1] [list buffer {*}[lrange $line 2 end]]
      }
      default {
        error "ECO1: line not read in $file: $line"
      }
    }
  }
  close $channel
  return $choice
}

# the clock net of a new sink; a copy of a leaf's driver is added at the sink's site
set ::chosen_leaves {}
set ::clock_buffers 0
proc sink_clock_net {name} {
  if {![dict exists $::leaf_choice $name]} {
    error "ECO1: the leaf rule chose nothing for $name"
  }
  set entry [dict get $::leaf_choice $name]
  if {[lindex $entry 0] eq "leaf"} {
    set net [$::block findNet [lindex $entry 1]]
    if {$net eq "NULL"} {
      error "ECO1: leaf [lindex $entry 1] of $name not found"
    }
    note "clock leaf [lindex $entry 1] for $name"
    lappend ::chosen_leaves [lindex $entry 1]
    return $net
  }
  lassign $entry kind master pin input x y
  set buffer eco1_clock_buffer_[incr ::clock_buffers]
  set net [new_cell $master $buffer [list $x $y] [dict create $pin [$::block findNet $input]]]
  note "copy $buffer ($master) of a leaf's driver on $input for $name"
  return $net
}

# scan chains
# Each scan flop's predecessor is found through its scan data input, past buffers and delay cells.
proc scan_predecessor {flop} {
  set net [[$flop findITerm SCD] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc is_first_stage {flop} {
  regexp {\.stage1(\\\[\d+\\\])?\$} [$flop getName]
}

proc trace_chains {} {
  set ::scan_next [dict create]
  set heads {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set previous [scan_predecessor $inst]
    if {$previous eq ""} {
      lappend heads $inst
    } else {
      dict set ::scan_next $previous $inst
    }
  }
  set ::chains {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $::scan_next [lindex $chain end]]} {
      lappend chain [dict get $::scan_next [lindex $chain end]]
    }
    lappend ::chains $chain
  }
  note "scan: [llength $::chains] chains of [lmap chain $::chains {llength $chain}] flops"
}

# nearest flop of a chain after which a new flop may go: no synchroniser's first stage, no chain's last
proc nearest_in_chain {chain flop} {
  lassign [inst_centre $flop] fx fy
  set best ""
  foreach candidate [lrange $chain 0 end-1] {
    if {[is_first_stage $candidate]} {
      continue
    }
    lassign [inst_centre $candidate] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# every count of new flops for each chain that keeps the chains within one flop of each other, with the new
# flops counted
proc chain_shares {flops} {
  set lengths [lmap chain $::chains {llength $chain}]
  set total [expr {[tcl::mathop::+ {*}$lengths] + $flops}]
  set count [llength $lengths]
  set floor [expr {$total / $count}]
  set ceiling [expr {($total + $count - 1) / $count}]
  set shares {{}}
  foreach length $lengths {
    set longer {}
    foreach share $shares {
      for {set taken [expr {max(0, $floor - $length)}]} {$taken <= $ceiling - $length} {incr taken} {
        lappend longer [linsert $share end $taken]
      }
    }
    set shares $longer
  }
  lmap share $shares {if {[tcl::mathop::+ {*}$share] == $flops} {set share} else continue}
}

# The new flops go into the chains by the assignment that keeps the chains balanced and has the least scan
# wire, each after the nearest flop of its chain that may precede it, so that the flop's old successor now
# follows the new one.
proc stitch {flops} {
  set nearest {}
  foreach flop $flops {
    lappend nearest [lmap chain $::chains {nearest_in_chain $chain $flop}]
  }
  set best ""
  foreach share [chain_shares [llength $flops]] {
    set assignments {{}}
    foreach flop $flops {
      set longer {}
      foreach assignment $assignments {
        for {set index 0} {$index < [llength $share]} {incr index} {
          if {[llength [lsearch -all -exact $assignment $index]] < [lindex $share $index]} {
            lappend longer [linsert $assignment end $index]
          }
        }
      }
      set assignments $longer
    }
    foreach assignment $assignments {
      set wire 0
      foreach choices $nearest index $assignment {
        incr wire [lindex $choices $index 1]
      }
      if {$best eq "" || $wire < $best_wire} {
        set best $assignment
        set best_wire $wire
      }
    }
  }
  foreach flop $flops choices $nearest index $best {
    lassign [lindex $choices $index] after distance
    set chain [lindex $::chains $index]
    set position [lsearch -exact $chain $after]
    set next [lindex $chain [expr {$position + 1}]]
    set pin [$next findITerm SCD]
    set net [$pin getNet]
    $pin disconnect
    [$flop findITerm SCD] connect $net
    $pin connect [[$flop findITerm Q] getNet]
    lset ::chains $index [linsert $chain [expr {$position + 1}] $flop]
    note [format "scan: %s into chain %d after %s, before %s, %.1f um from it" [$flop getName] $index \
      [$after getName] [$next getName] [ord::dbu_to_microns $distance]]
  }
  note "scan: chains of [lmap chain $::chains {llength $chain}] flops"
}

# a scan flop of the reference's kind, on branches of the reference's reset and scan enable near its site and
# on the clock net that the leaf rule chose
proc new_flop {name reference clock site d} {
  set master [[$reference getMaster] getName]
  set q [new_net [regsub {\$_.*$} $name ""]]
  set inputs [dict create D $d RESET_B [nearest_branch $reference RESET_B $site] \
    SCE [nearest_branch $reference SCE $site] CLK [sink_clock_net $name]]
  new_cell $master $name $site $inputs $q
  return [$::block findInst $name]
}
