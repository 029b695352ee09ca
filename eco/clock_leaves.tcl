# The leaf rule for the first ECO's new clock sinks, on the released database, one session a mode.
#
# A leaf is a clock net whose every load is a register clock pin, driven by a buffer or inverter of the tree,
# with no clock gate between it and its clock's pad. A net that also drives a buffer, inverter or delay cell
# (the tree's dummy load cells among them) is taken with every register below it, for the window, the hold
# test and the moves; a net that drives a memory or a clock gate is never taken. A leaf is
# judged with every new sink given to it connected and its parasitics estimated, at the timer's own resolution:
#   - at most ECO1_LEAF_MAX_LOADS loads (8: the kit's fanout limit);
#   - every clock pin on it under ECO1_LEAF_SLEW at the typical corner;
#   - every register on it, the new ones too, inside the window of its clock's register arrivals in this mode
#     (slow corner, derates 1.0, from the clock's pad, as the project's clock-tree check measures them), with
#     ECO1_ARRIVAL_MARGIN to spare at the late end;
#   - hold slack at each release register on it (fast and slow, before the change) no smaller than the move
#     that the new load gives its clock pin, plus ECO1_LEAF_HOLD_MARGIN.
# The figures are the extraction's (the release's SPEF) moved by the estimate's change: each pin's figure with
# the new loads, less its figure without them, both from estimate_parasitics -placement; a new sink's figure is
# the estimate's with the mean of the leaf's own pins' difference between extraction and estimate added.
#
# Where no leaf passes for a sink, the fallback: a copy of a leaf's own driver, its input on that driver's input
# net (at most seven loads there before it), placed at the sink's site, driving the sink alone. It is judged by
# the new sink's arrival in the window and by the registers below the driver's input net (the nearest
# ECO1_FALLBACK_CANDIDATES leaves' drivers are tried) (the sibling leaves'),
# whose clock may move by no more than ECO1_SIBLING_MOVE and whose hold slack must cover that move. No
# existing pin moves onto it.
#
# ECO_LEAF_ROLE = choose: each sink, in the edit's order, takes the nearest leaf (ECO1_LEAF_CANDIDATES nearest
#   at most) that passes with every sink given to it so far, else the fallback; writes ECO_LEAF_CHOICE.
# ECO_LEAF_ROLE = judge: the choice in ECO_LEAF_CHOICE applied and judged; the leaves and drivers that fail are
#   written to ECO_LEAF_FAILS, one "fail NET reason" a line.
# With ECO1_LEAF_TRIAL = 1 (the fallback's trial, with the rule's bounds tightened), a sink for which no copy
#   passes either is noted and left unconnected, and the session goes on.
# Leaves named in the file ECO_LEAF_EXCLUDE (one a line; the file may be absent) are not chosen.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(ECO_PARASITICS)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max

set block [ord::get_db_block]
set report [open $::env(ECO_LEAF_REPORT) w]
source $::env(ECO_DIR)/eco_cells.tcl
source $::env(ECO_DIR)/clip_sinks.tcl
set role $::env(ECO_LEAF_ROLE)
set slew_limit $::env(ECO1_LEAF_SLEW)
set arrival_margin $::env(ECO1_ARRIVAL_MARGIN)
set hold_margin $::env(ECO1_LEAF_HOLD_MARGIN)
set sibling_move $::env(ECO1_SIBLING_MOVE)
set candidate_count $::env(ECO1_LEAF_CANDIDATES)
set fallback_count $::env(ECO1_FALLBACK_CANDIDATES)
set max_loads $::env(ECO1_LEAF_MAX_LOADS)
note "leaf rule, $role, [file tail $::env(ECO_SDC)]: slew under $slew_limit ns at typical, $arrival_margin ns inside\
  the window's late end, hold slack at least the move plus $hold_margin ns, fallback siblings within $sibling_move ns"

set excluded [dict create]
if {[file exists $::env(ECO_LEAF_EXCLUDE)]} {
  set channel [open $::env(ECO_LEAF_EXCLUDE)]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] == 1} {
      dict set excluded [lindex $line 0] 1
    } elseif {$line ne ""} {
      error "ECO1: line not read in $::env(ECO_LEAF_EXCLUDE): $line"
    }
  }
  close $channel
}

# the timer's slowest edge at a pin at the typical corner, to five digits
proc typ_slew {pin} {
  with_output_to_variable text [list report_slews -scenes typ -digits 5 $pin]
  if {![regexp {\^ ([-0-9.e]+):([-0-9.e]+) v ([-0-9.e]+):([-0-9.e]+)} $text -> r1 r2 f1 f2]} {
    error "ECO1: report_slews of [get_full_name $pin] not read: $text"
  }
  return [expr {max($r1, $r2, $f1, $f2)}]
}

# a clock gate anywhere between the net and a port or clock multiplexer
proc gated {net} {
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set master [get_property [get_cells -of_objects $drivers] ref_name]
    if {[regexp {lgcp} $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction==input"]]
  }
}

proc is_register_clock {pin} {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  expr {[get_property $pin lib_pin_name] eq "CLK" && ![string match RM_IHPSG13_* $ref] && ![regexp {lgcp} $ref]}
}

# every register clock pin below a net, through buffers and inverters
proc registers_below {net} {
  set pins {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_register_clock $pin]} {
        lappend pins $pin
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        # the tree's dummy load cells drive nothing
        set below [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$below ne "" && $below ne "NULL"} {
          lappend stack $below
        }
      }
    }
  }
  return $pins
}

# arrivals from each clock's pad, as the clock-tree check takes them
set origins [dict create]
foreach clock [get_clocks *] {
  set pad [get_pins -quiet pad_[get_full_name $clock]/pad]
  if {$pad ne ""} {
    dict set origins [get_full_name $clock] [get_property $pad arrival_max_rise]
  }
}
proc pin_clock {pin} {
  set clocks [get_full_name [get_property $pin clocks]]
  if {[llength $clocks] != 1 || ![dict exists $::origins $clocks]} {
    return ""
  }
  return $clocks
}
proc late {pin} {
  expr {[get_property $pin arrival_max_rise] - [dict get $::origins [pin_clock $pin]]}
}
proc early {pin} {
  expr {[get_property $pin arrival_min_rise] - [dict get $::origins [pin_clock $pin]]}
}
# the least hold slack at a register's inputs other than its clock
proc register_hold {pin} {
  set slack ""
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
    if {[get_property $input lib_pin_name] eq "CLK"} {
      continue
    }
    set value [get_property $input slack_min]
    if {$value eq "" || [string match -nocase *inf* $value]} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

# windows and leaves, on the extraction
set windows [dict create]
set leaf_nets [dict create]
foreach pin [clock_sink_pins] {
  set clock [pin_clock $pin]
  if {$clock eq ""} {
    continue
  }
  if {[is_register_clock $pin]} {
    set arrival [late $pin]
    if {![dict exists $windows $clock]} {
      dict set windows $clock [list $arrival $arrival]
    }
    lassign [dict get $windows $clock] first last
    dict set windows $clock [list [expr {min($first, $arrival)}] [expr {max($last, $arrival)}]]
  }
  dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] $clock
}
dict for {clock window} $windows {
  note [format "window %s %.4f %.4f ns" $clock {*}$window]
}
set leaves [dict create]
dict for {name clock} $leaf_nets {
  set net [get_nets $name]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set pure 1
  foreach pin $loads {
    if {![is_register_clock $pin]
        && ![regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set pure 0
      break
    }
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {!$pure || [llength $driver] != 1
      || ![regexp {^sg13g2_(buf|inv)} [get_property [get_cells -of_objects $driver] ref_name]] || [gated $net]} {
    continue
  }
  dict set leaves $name $clock
  set leaf_clock_of($name) $clock
}
note "[dict size $leaves] leaves of [dict size $leaf_nets] register clock nets"

# the sinks, as new registers with only their clock pin to connect
set sinks [clip_sinks]
set sink_clock [dict create]
set sink_site [dict create]
foreach sink $sinks {
  lassign $sink name reference clock site
  set inst [odb::dbInst_create $block [$reference getMaster] $name]
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  dict set sink_clock $name $clock
  dict set sink_site $name $site
}

# a sink's clock pin in the timer, once it is connected (the timer's names may lack the database's escapes)
proc sink_pin {sink} {
  set net [[[$::block findInst $sink] findITerm CLK] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] eq [string map {\\ ""} $sink]} {
      return $pin
    }
  }
  error "ECO1: clock pin of $sink not found on [$net getName]"
}

proc distance {name site} {
  set best ""
  foreach iterm [[$::block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    set value [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
    if {$best eq "" || $value < $best} {
      set best $value
    }
  }
  return $best
}

# the nearest leaves of the sink's clock in functional mode, which the choice file gives in the judge role
proc candidates {sink} {
  set site [dict get $::sink_site $sink]
  set clock [dict get $::sink_clock $sink]
  set ranked {}
  dict for {name leaf_clock} $::leaves {
    if {$::role eq "choose" && $leaf_clock ne $clock} {
      continue
    }
    lappend ranked [list $name [distance $name $site]]
  }
  lmap entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$::candidate_count - 1}]] {lindex $entry 0}
}

# a leaf's own load pins and the register clock pins below it (a tree's dummy load cell drives nothing)
proc leaf_pins {leaf} {
  set net [get_nets $leaf]
  lsort -unique [concat [get_pins -of_objects $net -filter "direction==input"] [registers_below $net]]
}

# extraction figures of pins: late and early arrival, typical slew (leaf pins only) and hold slack
set extracted [dict create]
proc measure_extracted {pins with_slew} {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $::extracted $name]} {
      continue
    }
    dict set ::extracted $name [list [late $pin] [early $pin] [expr {$with_slew ? [typ_slew $pin] : ""}] \
      [register_hold $pin]]
  }
}
proc measure_estimate {pins with_slew} {
  set figures [dict create]
  foreach pin $pins {
    dict set figures [get_full_name $pin] [list [late $pin] [early $pin] [expr {$with_slew ? [typ_slew $pin] : ""}]]
  }
  return $figures
}

# the driver of a leaf and the net at its input, with the input's load count
proc driver_of {name} {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set input [get_pins -of_objects $cell -filter "direction==input"]
  list $cell $input [get_nets -of_objects $input]
}

set choice [dict create]
if {$role eq "choose"} {
  foreach sink $sinks {
    set name [lindex $sink 0]
    dict set choice $name [list leaves [candidates $name]]
  }
} else {
  set channel [open $::env(ECO_LEAF_CHOICE)]
  foreach line [split [string trim [read $channel]] "\n"] {
    switch -- [lindex $line 0] {
      leaf {
        dict set choice [lindex $line 1] [list leaves [list [lindex $line 2]]]
      }
      buffer {
        dict set choice [lindex $line 1] [list buffer [lrange $line 2 end]]
      }
      default {
        error "ECO1: line not read in $::env(ECO_LEAF_CHOICE): $line"
      }
    }
  }
  close $channel
  if {[dict size $choice] != [llength $sinks]} {
    error "ECO1: the choice names [dict size $choice] sinks for [llength $sinks]"
  }
}

# extraction figures of every candidate's pins and of the registers below each candidate's driver input
dict for {name entry} $choice {
  lassign $entry kind value
  if {$kind eq "leaves"} {
    foreach leaf $value {
      measure_extracted [leaf_pins $leaf] 1
    }
    if {$role eq "choose"} {
      foreach leaf [lrange $value 0 [expr {$fallback_count - 1}]] {
        measure_extracted [registers_below [lindex [driver_of $leaf] 2]] 0
      }
    }
  } else {
    measure_extracted [registers_below [get_nets [lindex $value 2]]] 0
  }
}
note "[dict size $extracted] clock pins measured on the extraction"

estimate_parasitics -placement

# A leaf with its sinks connected, against est0 (its pins' estimate without them): returns {ok reason}.
proc judge_leaf {leaf est0 new} {
  set net [get_nets $leaf]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set pins [registers_below $net]
  set est1 [measure_estimate [leaf_pins $leaf] 1]
  if {![dict exists $::leaves $leaf]} {
    return [list 0 "$leaf is not a leaf in this mode" [list "not a leaf in this mode"]]
  }
  set clock [dict get $::leaves $leaf]
  set mode_clock [pin_clock [lindex $pins 0]]
  lassign [dict get $::windows $mode_clock] first last
  set offsets {}
  set slew_offsets {}
  dict for {pin figures} $est0 {
    if {[dict exists $::extracted $pin]} {
      lassign [dict get $::extracted $pin] late early slew
      lappend offsets [expr {$late - [lindex $figures 0]}]
      lappend slew_offsets [expr {$slew - [lindex $figures 2]}]
    }
  }
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set slew_offset [expr {[tcl::mathop::+ {*}$slew_offsets] / [llength $slew_offsets]}]
  set reasons {}
  set worst_slew 0
  set latest -1e9
  set least_room 1e9
  set most_move 0
  foreach pin $pins {
    set name [get_full_name $pin]
    lassign [dict get $est1 $name] late1 early1 slew1
    if {[dict exists $est0 $name] && [dict exists $::extracted $name]} {
      lassign [dict get $est0 $name] late0 early0 slew0
      lassign [dict get $::extracted $name] late early slew hold
      set move [expr {max($late1 - $late0, $early1 - $early0, 0.0)}]
      set arrival [expr {$late + $late1 - $late0}]
      set slew [expr {$slew + $slew1 - $slew0}]
      set room [expr {$hold - $move - $::hold_margin}]
      set least_room [expr {min($least_room, $room)}]
      set most_move [expr {max($most_move, $move)}]
      if {$room < 0} {
        lappend reasons [format "hold at %s %.4f ns for a move of %.4f ns" $name $hold $move]
      }
    } else {
      set arrival [expr {$late1 + $offset}]
      set slew [expr {$slew1 + $slew_offset}]
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    set latest [expr {max($latest, $arrival)}]
    if {$slew >= $::slew_limit} {
      lappend reasons [format "slew %.4f ns at %s" $slew $name]
    }
    if {$arrival < $first || $arrival > $last - $::arrival_margin} {
      lappend reasons [format "arrival %.4f ns at %s outside %.4f to %.4f" $arrival $name $first \
        [expr {$last - $::arrival_margin}]]
    }
  }
  if {[llength $loads] > $::max_loads} {
    lappend reasons "[llength $loads] loads"
  }
  set text [format "%s (%s, %d loads with %d new, %d registers): slew %.4f ns, latest %.4f ns in %.4f to %.4f, move up to %.4f ns,\
    hold room %.4f ns" $leaf $clock [llength $loads] [llength $new] [llength $pins] $worst_slew $latest $first $last $most_move $least_room]
  list [expr {![llength $reasons]}] $text $reasons
}

# the fallback: a copy of the leaf's driver at the sink's site, judged against est0 (the siblings' estimate)
set buffers 0
proc add_buffer {sink leaf} {
  lassign [driver_of $leaf] cell input input_net
  set master [get_property $cell ref_name]
  set db_input_net [sta::sta_to_db_net $input_net]
  set count [input_count $db_input_net]
  if {$count > 7} {
    return [list "" "[get_full_name $input_net] has $count loads"]
  }
  set name eco1_clock_buffer_[incr ::buffers]
  set site [dict get $::sink_site $sink]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  set in_pin [get_property $input lib_pin_name]
  [$inst findITerm $in_pin] connect $db_input_net
  set out [new_net ${name}_out]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$inst findITerm [$mterm getName]] connect $out
    }
  }
  [[$::block findInst $sink] findITerm CLK] connect $out
  list $inst [list $master $in_pin [get_full_name $input_net] {*}$site]
}

proc remove_buffer {sink inst} {
  set out ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set out [[$inst findITerm [$mterm getName]] getNet]
    }
  }
  [[$::block findInst $sink] findITerm CLK] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc judge_buffer {sink spec est0} {
  lassign $spec master in_pin input_net x y
  set pin [sink_pin $sink]
  set clock [pin_clock $pin]
  lassign [dict get $::windows $clock] first last
  set siblings [registers_below [get_nets $input_net]]
  set est1 [measure_estimate $siblings 0]
  set offsets {}
  set reasons {}
  set most_move 0
  dict for {name figures} $est0 {
    lassign [dict get $::extracted $name] late early slew hold
    lappend offsets [expr {$late - [lindex $figures 0]}]
    lassign [dict get $est1 $name] late1 early1
    set move [expr {max(abs($late1 - [lindex $figures 0]), abs($early1 - [lindex $figures 1]))}]
    set most_move [expr {max($most_move, $move)}]
    if {$move > $::sibling_move} {
      lappend reasons [format "sibling %s moves %.4f ns" $name $move]
    }
    if {$hold - $move < $::hold_margin} {
      lappend reasons [format "hold at sibling %s %.4f ns for a move of %.4f ns" $name $hold $move]
    }
  }
  set offset [expr {[llength $offsets] ? [tcl::mathop::+ {*}$offsets] / [llength $offsets] : 0.0}]
  set arrival [expr {[late $pin] + $offset}]
  set slew [typ_slew $pin]
  if {$arrival < $first || $arrival > $last - $::arrival_margin} {
    lappend reasons [format "sink arrival %.4f ns outside %.4f to %.4f" $arrival $first [expr {$last - $::arrival_margin}]]
  }
  if {$slew >= $::slew_limit} {
    lappend reasons [format "sink slew %.4f ns" $slew]
  }
  set text [format "buffer %s from %s (%s) at %.2f %.2f um for %s: sink arrival %.4f ns in %.4f to %.4f, sink slew\
    %.4f ns (estimate), %d sibling registers moved up to %.4f ns" $master $input_net $in_pin [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $sink $arrival $first $last $slew [dict size $est0] $most_move]
  list [expr {![llength $reasons]}] $text $reasons
}

set given [dict create]
set fails {}
if {$role eq "choose"} {
  set out [open $::env(ECO_LEAF_CHOICE) w]
  foreach sink $sinks {
    set sink [lindex $sink 0]
    set done 0
    foreach leaf [lindex [dict get $choice $sink] 1] {
      if {[dict exists $excluded $leaf]} {
        note "$sink: $leaf excluded"
        continue
      }
      set net [get_nets $leaf]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set pins [leaf_pins $leaf]
      # the fanout and the extraction's latest arrival need no estimate
      if {[llength $loads] + 1 > $max_loads} {
        note "$sink: not $leaf: [expr {[llength $loads] + 1}] loads"
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {
        expr {[dict exists $extracted [get_full_name $pin]] ? [lindex [dict get $extracted [get_full_name $pin]] 0] : -1e9}}]]
      lassign [dict get $windows $leaf_clock_of($leaf)] first last
      if {$latest > $last - $arrival_margin} {
        note [format "%s: not %s: latest arrival %.4f ns on the extraction, past %.4f" $sink $leaf $latest \
          [expr {$last - $arrival_margin}]]
        continue
      }
      set est0 [measure_estimate $pins 1]
      set new [expr {[dict exists $given $leaf] ? [dict get $given $leaf] : {}}]
      [[$block findInst $sink] findITerm CLK] connect [$block findNet $leaf]
      estimate_parasitics -placement
      lassign [judge_leaf $leaf $est0 [linsert $new end $sink]] ok text reasons
      if {$ok} {
        note "$sink: leaf $text"
        dict lappend given $leaf $sink
        puts $out [list leaf $sink $leaf]
        set done 1
        break
      }
      note "$sink: not $text: [join $reasons {; }]"
      [[$block findInst $sink] findITerm CLK] disconnect
      estimate_parasitics -placement
    }
    if {$done} {
      continue
    }
    note "$sink: no leaf passes; fallback"
    foreach leaf [lrange [lindex [dict get $choice $sink] 1] 0 [expr {$fallback_count - 1}]] {
      set est0 [measure_estimate [registers_below [lindex [driver_of $leaf] 2]] 0]
      lassign [add_buffer $sink $leaf] inst spec
      if {$inst eq ""} {
        note "$sink: no copy of the driver of $leaf: $spec"
        continue
      }
      estimate_parasitics -placement
      lassign [judge_buffer $sink $spec $est0] ok text reasons
      if {$ok} {
        note "$sink: $text"
        puts $out [list buffer $sink {*}$spec]
        set done 1
        break
      }
      note "$sink: not $text: [join $reasons {; }]"
      remove_buffer $sink $inst
      estimate_parasitics -placement
    }
    if {!$done && $::env(ECO1_LEAF_TRIAL)} {
      note "$sink: trial: no copy of a leaf's driver passes either"
    } elseif {!$done} {
      error "ECO1: no leaf and no copy of a leaf's driver passes for $sink"
    }
  }
  close $out
} else {
  # every sink connected at once, then each leaf and each buffer judged
  set est0 [dict create]
  dict for {sink entry} $choice {
    lassign $entry kind value
    if {$kind eq "leaves"} {
      set leaf [lindex $value 0]
      if {![dict exists $est0 $leaf]} {
        dict set est0 $leaf [measure_estimate [leaf_pins $leaf] 1]
      }
      dict lappend given $leaf $sink
    } else {
      dict set est0 buffer:$sink [measure_estimate [registers_below [get_nets [lindex $value 2]]] 0]
    }
  }
  dict for {sink entry} $choice {
    lassign $entry kind value
    if {$kind eq "leaves"} {
      [[$block findInst $sink] findITerm CLK] connect [$block findNet [lindex $value 0]]
    } else {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $value 0]] eco1_clock_buffer_[incr buffers]]
      $inst setLocation [lindex $value 3] [lindex $value 4]
      $inst setPlacementStatus PLACED
      [$inst findITerm [lindex $value 1]] connect [$block findNet [lindex $value 2]]
      set out_net [new_net [$inst getName]_out]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$inst findITerm [$mterm getName]] connect $out_net
        }
      }
      [[$block findInst $sink] findITerm CLK] connect $out_net
    }
  }
  estimate_parasitics -placement
  set out [open $::env(ECO_LEAF_FAILS) w]
  dict for {key figures} $est0 {
    if {[string match buffer:* $key]} {
      set sink [string range $key 7 end]
      lassign [judge_buffer $sink [lindex [dict get $choice $sink] 1] $figures] ok text reasons
      set failed [lindex [dict get $choice $sink] 1 2]
    } else {
      lassign [judge_leaf $key $figures [dict get $given $key]] ok text reasons
      set failed $key
    }
    if {$ok} {
      note "passes: $text"
    } else {
      note "fails: $text: [join $reasons {; }]"
      puts $out "fail $failed [join $reasons {; }]"
    }
  }
  close $out
}
close $report
puts ECO1_LEAVES_DONE
