# Register clock arrivals of clk_core in one mode, as the clock-tree check measures them (scripts/clock_tree.tcl:
# slow corner, SPEF, derates 1.0, from the clock's pad), written one register a line to $::env(OUT), and the
# expanded clock path of each register clock pin named in $::env(PINS) (or, if empty, of this database's
# earliest and latest), and the clock pins below the nets named in $::env(NETS), for
# scripts/clock_arrival_diff.py.
foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(SET_RC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max

set clock clk_core
set period [get_property [get_clocks $clock] period]
set origin [get_property [get_pins pad_${clock}/pad] arrival_max_rise]
set out [open $::env(OUT) w]
set earliest ""
set latest ""
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set names [get_full_name [get_property $pin clocks]]
    if {[lsearch -exact $names $clock] < 0 || [llength $names] > 1} continue
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [expr {[get_property $pin arrival_max_$edge] - $origin}]
    if {$edge eq "fall"} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    set name [get_full_name $pin]
    puts $out "$name [get_full_name [get_nets -of_objects $pin]] $arrival"
    if {$earliest eq "" || $arrival < $early_time} {
      set earliest $name
      set early_time $arrival
    }
    if {$latest eq "" || $arrival > $late_time} {
      set latest $name
      set late_time $arrival
    }
  }
}
close $out

# every clock pin below each net named in $::env(NETS), through buffers, inverters and delay cells, one
# "NET PIN" a line to $::env(OUT).below
set below [open $::env(OUT).below w]
foreach name $::env(NETS) {
  set stack [list [get_nets $name]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        # the tree's dummy load cells drive nothing
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$next ne "" && $next ne "NULL"} {
          lappend stack $next
        }
      } else {
        puts $below "$name [get_full_name $pin]"
      }
    }
  }
}
close $below

set pins $::env(PINS)
if {$pins eq ""} {
  set pins [list $earliest $latest]
}
foreach name $pins {
  puts "PATH_BEGIN $name"
  # The launch half of a minimum path from the register's own output lists every clock stage to its clock pin.
  set cell [get_cells -of_objects [get_pins $name]]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  report_checks -path_delay min -from [get_pins $name] -through [lindex $outputs 0] -format full_clock_expanded \
    -digits 4 -fields {fanout cap slew}
  puts "PATH_END"
}
puts CLOCK_ARRIVALS_DONE
