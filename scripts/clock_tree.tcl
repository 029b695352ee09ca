foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(SET_RC)
# Clock nets get no estimated parasitics while their clocks are ideal, so the clocks are propagated before
# the estimate. A SPEF is read before they are (the other order crashes OpenROAD's arrival query).
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Insertion and skew belong to the built tree, so they are taken without the SDC's on-chip variation derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
# A full timing update ahead of the first property query: without it, an arrival query on the routed
# database with its SPEF crashed OpenROAD.
report_worst_slack -max

# all_registers -clock ignores case analysis, so the clocks that reach each pin decide. SRAM clock pins are kept
# apart, since the tree builder may clock them early on purpose.
# Insertion counts from the clock's pad (pad_CLOCK/pad), so the board driver's delay into the pad drops out.
proc arrivals {clock} {
  set period [get_property [get_clocks $clock] period]
  set origin [get_property [get_pins pad_${clock}/pad] arrival_max_rise]
  set result {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set names [get_full_name [get_property $pin clocks]]
      if {[lsearch -exact $names $clock] < 0} continue
      if {[llength $names] > 1} {
        incr ::shared_pins
        continue
      }
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend ::macro_pins $pin [expr {[get_property $pin arrival_max_$edge] - $origin}]
        continue
      }
      set arrival [expr {[get_property $pin arrival_max_$edge] - $origin}]
      if {$edge eq "fall"} {
        set arrival [expr {$arrival - $period / 2.0}]
      }
      lappend result $pin $arrival
    }
  }
  return $result
}
set shared_pins 0
set macro_pins {}

proc report_spread {tag pairs} {
  set count 0
  set latest -1e9
  set earliest 1e9
  set sinks [dict create]
  foreach {pin arrival} $pairs {
    incr count
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    dict incr sinks [get_full_name [get_nets -of_objects $pin]]
  }
  if {$count == 0} {
    puts "$tag registers 0"
    return
  }
  set largest 0
  dict for {net number} $sinks {
    if {$number > $largest} {
      set largest $number
      set largest_net $net
    }
  }
  puts [format "%s registers %d latest %.4f earliest %.4f latest_pin %s earliest_pin %s largest_net_sinks %d largest_net %s" \
    $tag $count $latest $earliest $latest_pin $earliest_pin $largest $largest_net]
}

# core tree, with the SRAMs apart
report_spread TREE [arrivals clk_core]
report_spread MACROS $macro_pins

# sample port registers, in functional mode only
if {[llength [get_clocks -quiet clk_sample]] > 0} {
  set port_registers [dict create]
  foreach path [find_timing_paths -from [get_ports {h_valid h_i[*] h_q[*] v_valid v_i[*] v_q[*]}] \
                   -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [get_ports {out_valid out_data[*]}] -group_path_count 10000 -endpoint_path_count 100] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pairs {}
  foreach {pin arrival} [arrivals clk_sample] {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pairs $pin $arrival
    }
  }
  report_spread PORTS $pairs
}
puts "SHARED pins $shared_pins"
puts "CLOCK_TREE_DONE"
