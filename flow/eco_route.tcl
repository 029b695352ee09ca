# ECO bookkeeping shared by eco.tcl and eco_shift.tcl
# Each round keeps the wires of the nets that it leaves alone, so that eco_shift.tcl routes only the nets
# without wires.

# A SPEF names nets and instances alike, and its reader takes the internal nodes of a net that carries an
# instance's name for that instance's pins. The tree and scan hooks give their buffers' nets names of their
# own (run r06 had 401 nets named after buffers, which an earlier ECO renamed), so no net may share a name
# with an instance here; one that does stops the ECO.
proc eco_check_net_names {} {
  set block [ord::get_db_block]
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    error "ECO: [llength $shared] nets share an instance's name, which the SPEF reader would misread: [lrange $shared 0 9]"
  }
}

# Delay cells on paths that miss setup by less than margin, each given the smallest delay cell that leaves
# hold_margin of hold slack at its output pin, at every corner loaded, on the parasitics of eco_extract's
# extraction spef. The paths are collected before any
# pin is queried, since a timing query can invalidate the path ends that find_timing_paths returned.
# Returns the number of cells swapped.
set ::delay_cells_by_size {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc eco_swap_delay_cells {margin hold_margin spef} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[lsearch -exact $::delay_cells_by_size [get_property $cell ref_name]] > 0} {
        set name [get_full_name $cell]
        if {![dict exists $candidates $name]} {
          dict set candidates $name [list $cell $pin]
        }
      }
    }
  }
  set swapped 0
  dict for {name objects} $candidates {
    lassign $objects cell pin
    set setup_before [get_property $pin slack_max]
    if {$setup_before >= $margin} {
      continue
    }
    set old [get_property $cell ref_name]
    set hold_before [get_property $pin slack_min]
    set chosen ""
    foreach smaller [lrange $::delay_cells_by_size 0 [expr {[lsearch -exact $::delay_cells_by_size $old] - 1}]] {
      replace_cell $cell $smaller
      if {[get_property $pin slack_min] >= $hold_margin} {
        set chosen $smaller
        break
      }
      # Timing read after a cell is swapped back was wrong in a trial on run r13's database (worst setup
      # -10.66 ns where it was -0.13 ns), so the extracted parasitics are read again after each such undo.
      replace_cell $cell $old
      eco_read_parasitics $spef
    }
    if {$chosen eq ""} {
      puts [format "ECO swap %s: %s kept, hold %.3f ns" $name $old $hold_before]
      continue
    }
    puts [format "ECO swap %s: %s to %s, setup through it %.3f to %.3f ns, hold %.3f to %.3f ns" $name $old $chosen \
      $setup_before [get_property $pin slack_max] $hold_before [get_property $pin slack_min]]
    incr swapped
  }
  return $swapped
}

# extract_parasitics rewrites every net's wire as one ordered path and drops the router's patches. This
# router misreads such a path where it turns into an end point with an extension, as at off-grid SRAM and
# pad pins (DRT-1010, a non-orthogonal wire), so no database is written after an extraction: a round reads
# the SPEF of its input, extracted in the session before it.
#
# The kit's extraction rules hold one, nominal, model. signoff times the slow corner with maximum RC and the
# fast one with minimum RC, which its corners check notes as the nominal capacitance times 1.12 and 0.88
# (resistance as extracted). The extraction is therefore written three times: NAME.spef at nominal
# (typical), NAME_max.spef with the capacitance scaled by ECO_RC_MAX and NAME_min.spef by ECO_RC_MIN.
# adjust_rc scales the values in the database cumulatively, so the second factor is relative to the first.
# Run r10 repaired on nominal parasitics and read +0.314 ns where signoff found -0.206 ns.
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  set max $::env(ECO_RC_MAX)
  set min $::env(ECO_RC_MIN)
  adjust_rc -res_factor 1.0 -cc_factor $max -gndc_factor $max
  write_spef $::env(RESULTS_DIR)/${name}_max.spef
  set step [expr {$min / $max}]
  adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
  write_spef $::env(RESULTS_DIR)/${name}_min.spef
}

# parasitics of an extraction by eco_extract, each RC corner on its timing corner; a typical corner, where
# the session has one, takes the nominal file
proc eco_read_parasitics {name} {
  read_spef -corner slow $::env(RESULTS_DIR)/${name}_max.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${name}_min.spef
  if {[lsearch -exact $::env(CORNERS) typ] >= 0} {
    read_spef -corner typ $::env(RESULTS_DIR)/$name.spef
  }
}

# pin figures of a file that an earlier round wrote, one "pin value" to a line
proc eco_read_pin_figures {name} {
  set figures [dict create]
  set file [open $::env(RESULTS_DIR)/$name]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "ECO: line not read in $name: $line"
    }
    dict set figures [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $figures
}

# Detailed route of the nets without wires, from the global guides, with the router's antenna repair and the
# fill cells; stem names the round's reports.
proc eco_detail_route {stem label} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  if {![design_is_routed]} {
    error "$label: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# cells and pins before an edit
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Cells that kept their master are LOCKED while the new and resized ones are legalised round them, so
# that no routed neighbour moves.
proc eco_legalise {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved
proc eco_changed_nets {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      lappend pins $cell/[[$iterm getMTerm] getName]
      if {![dict exists $cells $cell]
          || [dict get $cells $cell] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

# The changed nets and every net with a non-default rule (the clock trunk). Run r09 left 12 trunk nets open
# at the antenna diodes that the router's repair loop had added, since the router keeps a net's old wires.
# Keeping the trunk's wires and routing again only the trunk nets that the repair gave a new diode (commit
# 34b3500) left 14 trunk nets partly unrouted in a test of the third round on run r15's database, and moved
# the tree in the second round (the latest register 3.030 ns, the earliest 2.156 ns, where they had been
# 3.295 and 2.559 ns before routing, in the round's own view), so every trunk net is routed again.
proc eco_with_ndr_nets {changed} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && $net ni $changed} {
      lappend changed $net
    }
  }
  return $changed
}

# The incremental global route has already removed the wires of the nets that it routed again.
proc eco_remove_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# the ports that carry the samples in functional mode; the tester drives them in shift
proc sample_ports {} {
  return [get_ports {h_valid h_i[*] h_q[*] v_valid v_i[*] v_q[*]}]
}

# clock pins of registers, memories and clock gates
proc clock_sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -quiet -filter "ref_name=~*lgcp*" *] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction==input && lib_pin_name==CLK"]
  }
  return $pins
}

# The slowest edge at a pin at the typical corner, from report_slews, which prints each edge's slews as
# min:max; get_property gives the slowest over all corners.
proc typical_slew {pin} {
  # with_output_to_variable runs its body outside this procedure, so the command carries the pin itself
  with_output_to_variable report [list report_slews -scenes typ $pin]
  if {![regexp {\^ ([-0-9.e]+):([-0-9.e]+) v ([-0-9.e]+):([-0-9.e]+)} $report -> r1 r2 f1 f2]} {
    error "ECO2: report_slews of [get_full_name $pin] not read: $report"
  }
  return [expr {max($r1, $r2, $f1, $f2)}]
}

# clock nets whose clock pins see a slow edge, each with those pins
proc slow_clock_nets {limit typical_limit} {
  set nets [dict create]
  foreach pin [clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $limit || [typical_slew $pin] > $typical_limit} {
      set net [get_nets -of_objects $pin]
      dict lappend nets [get_full_name $net] $pin
    }
  }
  return $nets
}

# the location of a pin, which on an SRAM lies far from the macro's origin
proc eco_pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  }
  return [list $x $y]
}

# A sg13g2_buf_16 at the slow clock pins of each clock net whose clock pins see a slow edge. Such a pin lies
# far from its net's driver, often on the far side of an SRAM, since no vertical signal layer crosses one. Only
# the slow pins move to the new net, so the net's other loads keep their arrival: run r16 buffered every load
# of each such net beside the loads' centre, which clocked the lane's trellis and block clock gates one buffer
# later and the block_level16 registers beside the driver a buffer and a wire back later, and the project's
# skew check failed at 0.643 ns; its buffer beside the centre also left the survivor SRAM's clock pin at 0.279
# ns of slew at slow, at the end of the same long wire. A lone slow pin gets its buffer at the pin; several
# get it at the standard-cell pin among them nearest their centre (the centre itself may lie over an SRAM,
# where the placer finds no row: run r13's first try stopped with a floating-point exception there).
# Returns the number of buffers.
set ::eco_clock_nets {}
proc eco_clock_buffers {limit typical_limit} {
  set clock_buffers 0
  dict for {name pins} [slow_clock_nets $limit $typical_limit] {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [eco_pin_location $pin] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $pins]
    set cx [expr {$x / $count}]
    set cy [expr {$y / $count}]
    if {$count == 1} {
      set site [list $cx $cy]
    } else {
      set best ""
      foreach pin $pins {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
          continue
        }
        set location [eco_pin_location $pin]
        set distance [expr {abs([lindex $location 0] - $cx) + abs([lindex $location 1] - $cy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set site $location
        }
      }
      if {$best eq ""} {
        error "ECO: clock net $name has several slow SRAM clock pins and no slow standard-cell pin to buffer beside"
      }
    }
    set names [lmap pin $pins {get_full_name $pin}]
    set slews [lmap pin $pins {format %.3f [get_property $pin slew_max]}]
    puts "ECO2: clock net $name: buffer at [ord::dbu_to_microns [lindex $site 0]] [ord::dbu_to_microns [lindex $site 1]]\
      for [llength [get_pins -of_objects [get_nets $name] -filter "direction==input"]] loads' $count slow pins: $names (slew at slow $slews ns)"
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 -buffer_name eco_clock_buffer -net_name eco_clock_net \
      -location [list [ord::dbu_to_microns [lindex $site 0]] [ord::dbu_to_microns [lindex $site 1]]]
    lappend ::eco_clock_nets [get_nets -of_objects [lindex $pins 0]]
    incr clock_buffers
  }
  return $clock_buffers
}

# parasitics of the first round's input
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
  eco_check_net_names
  eco_extract $::env(ECO_EXTRACT)
  puts ECO_EXTRACT_DONE
}
