# clock leaves of the released database, for the first ECO's new clock sinks
# One session a mode: each register clock net is written with its load count, whether a clock gate lies
# between it and its clock's pad, its sinks' earliest and latest arrivals and its slowest typical edge,
# together with the window of each clock's register arrivals, as the project's clock-tree check takes them.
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

# arrivals from each clock's pad, falling-edge sinks moved by half a period, as the clock-tree check does
set origins [dict create]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set pad [get_pins -quiet pad_${name}/pad]
  if {$pad ne ""} {
    dict set origins $name [get_property $pad arrival_max_rise]
  }
}

set out [open $::env(ECO_LEAVES) w]
set windows [dict create]
set leaves [dict create]
foreach pin [clock_sink_pins] {
  set clocks [get_full_name [get_property $pin clocks]]
  if {[llength $clocks] != 1 || ![dict exists $origins $clocks]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set arrival [expr {[get_property $pin arrival_max_rise] - [dict get $origins $clocks]}]
  set net [get_full_name [get_nets -of_objects $pin]]
  set register [expr {![string match RM_IHPSG13_* [get_property $cell ref_name]]
                      && ![regexp {lgcp} [get_property $cell ref_name]]}]
  if {$register} {
    if {![dict exists $windows $clocks]} {
      dict set windows $clocks [list $arrival $arrival]
    }
    lassign [dict get $windows $clocks] earliest latest
    dict set windows $clocks [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
  }
  if {![dict exists $leaves $net]} {
    dict set leaves $net [list $clocks $arrival $arrival 0.0]
  }
  lassign [dict get $leaves $net] clock earliest latest slew
  dict set leaves $net [list $clock [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}] \
    [expr {max($slew, [typical_slew $pin])}]]
}

dict for {clock window} $windows {
  puts $out [format "window %s %.4f %.4f" $clock {*}$window]
}
dict for {name figures} $leaves {
  lassign $figures clock earliest latest slew
  set net [get_nets $name]
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  puts $out [format "leaf %s %s %d %d %.4f %.4f %.4f" $name $clock $loads [gated $net] $earliest $latest $slew]
}
close $out
puts "ECO1 leaves: [dict size $leaves] clock nets, [dict size $windows] clock windows in $::env(ECO_LEAVES)"
puts ECO1_LEAVES_DONE
