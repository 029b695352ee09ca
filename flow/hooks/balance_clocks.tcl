# The tree builder leaves gated branches up to 1 ns apart, so early branches get delay cells at the input
# of a clock gate or tree buffer. Arrivals are the late rising ones of the loaded corners, which the slow
# corner sets.

# nominal delays at the slow corner into one light load, largest first
set ::balance_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.12}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc is_clock_gate {cell} {
  return [string match *lgcp* [get_property $cell ref_name]]
}

proc is_tree_buffer {cell} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [get_property $cell ref_name]]
}

# Tree nodes below a net, parents before children, as {entry_pin registers}. An entry pin is the
# input of a clock gate, buffer or inverter. Its registers are every clock pin of the given set below it.
proc clock_tree_nodes {root_net selected} {
  set nodes {}
  set stack [list [list $root_net ""]]
  set order {}
  set below [dict create]
  # depth-first walk, recording each node's parent chain
  while {[llength $stack]} {
    set item [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lassign $item net chain
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[is_clock_gate $cell] || [is_tree_buffer $cell]} {
        lappend order $load
        dict set below $load {}
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$output ne ""} {
          lappend stack [list $output [concat $chain [list $load]]]
        }
      } elseif {[dict exists $selected $load]} {
        foreach node $chain {
          dict lappend below $node $load
        }
      }
    }
  }
  foreach node $order {
    lappend nodes $node [dict get $below $node]
  }
  return $nodes
}

# Delay each node whose earliest register is before the window's start, as far as its latest register
# stays at or below the window's end. Parents come first, so one cell high in the tree serves many registers.
proc balance_tree {label root_net pins window_end window} {
  set count 0
  set window_start [expr {$window_end - $window}]
  set selected [dict create]
  foreach pin $pins {
    dict set selected $pin 1
  }
  set block [ord::get_db_block]
  foreach {entry registers} [clock_tree_nodes $root_net $selected] {
    if {![llength $registers]} {
      continue
    }
    for {set round 0} {$round < 4} {incr round} {
      set earliest 1e9
      set latest -1e9
      foreach pin $registers {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
          set earliest [expr {min($earliest, $arrival)}]
          set latest [expr {max($latest, $arrival)}]
        }
      }
      set need [expr {$window_start - $earliest}]
      set room [expr {$window_end - $latest}]
      set chosen ""
      foreach {cell delay} $::balance_cells {
        if {$delay + 0.05 <= $room && $delay <= $need + 0.05} {
          set chosen $cell
          break
        }
      }
      if {$need < 0.05 || $chosen eq ""} {
        break
      }
      set location [[sta::sta_to_db_inst [get_cells -of_objects $entry]] getLocation]
      insert_buffer -load_pins $entry -buffer_cell $chosen -buffer_name clock_balance -net_name clock_balance_net \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      incr count
    }
  }
  puts "clock balance $label: $count delay cells, window [format %.3f $window_start] to [format %.3f $window_end] ns"
}

# flip-flop clock pins that this clock alone reaches
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_* [get_property $cell ref_name]] && [get_full_name [get_property $pin clocks]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# A window may be given a later end than the clock's latest register (window_end, in the session's arrivals),
# so that registers that join the clock in another mode fit inside it.
proc balance_clock {clock root_pin window {window_end -1e9}} {
  set pins [clock_register_pins $clock]
  set latest $window_end
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  balance_tree $clock [get_nets -of_objects [get_pins $root_pin]] $pins $latest $window
}

# The tree builder's fanout buffers can drive 16 loads, against the kit's limit of 8 on clock nets too.
# Loads past the limit are moved, a group of them at a time, onto a buffer of the driver's own type.
proc split_clock_fanout {root_pins limit} {
  set count 0
  foreach root_pin $root_pins {
    set nets [list [get_nets -of_objects [get_pins $root_pin]]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        foreach load $loads {
          set cell [get_cells -of_objects $load]
          if {[is_clock_gate $cell] || [is_tree_buffer $cell]} {
            set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            if {$output ne ""} {
              lappend next $output
            }
          }
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $loads] <= $limit || $driver eq ""} {
          continue
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {![string match sg13g2_buf_* $master]} {
          continue
        }
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
          set group [lrange $loads $first [expr {$first + $limit - 1}]]
          set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $group 0]]] getLocation]
          insert_buffer -load_pins $group -buffer_cell $master -buffer_name clock_split -net_name clock_split_net \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
          incr count
        }
      }
      set nets $next
    }
  }
  puts "clock fanout: $count buffers added"
}

# shift-mode balance at a clock multiplexer
# In scan shift the multiplexer passes clk_core to the registers of another clock, whose tree adds its own
# delay after the multiplexer. The tree builder hangs the multiplexer's clk_core input on a leaf, so those
# registers come up to 0.5 ns after the latest clk_core register. The input is moved to an earlier net of
# the same branch, through a buffer, and delay cells then bring its arrival to the point where the other
# clock's registers, with the delay after the input as it is measured through the functional input, land on
# the middle of the window that balance_clock leaves the clk_core registers in (window ns up to the latest).
proc mux_tap {mux clock functional_input test_input window} {
  set core_pins [clock_register_pins clk_core]
  set earliest 1e9
  set latest -1e9
  foreach pin $core_pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set sum 0.0
  set count 0
  set last -1e9
  foreach pin [clock_register_pins $clock] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      set last [expr {max($last, $arrival)}]
      incr count
    }
  }
  set input_arrival [clock_arrival [get_pins $mux/$functional_input]]
  if {$count == 0 || $input_arrival eq ""} {
    error "mux_tap: no arrivals for $clock at $mux"
  }
  set after [expr {$sum / $count - $input_arrival}]
  set last_after [expr {$last - $input_arrival}]
  set target [expr {$latest - $window / 2.0 - $after}]

  # candidate nets from the test input back to the pad, through single-input tree cells
  set load [get_pins $mux/$test_input]
  set chain {}
  set pin $load
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    lappend chain $net [clock_arrival $driver] $driver
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1 || ![is_tree_buffer $cell]} {
      break
    }
    set pin $inputs
  }
  set chosen ""
  foreach {net arrival driver} $chain {
    if {$arrival ne "" && $arrival + 0.25 <= $target} {
      set chosen $net
      set chosen_driver $driver
      break
    }
  }
  if {$chosen eq ""} {
    lassign [lrange $chain end-2 end] chosen arrival chosen_driver
  }
  set before [clock_arrival $load]
  disconnect_pin [get_full_name [get_nets -of_objects $load]] $load
  connect_pin [get_full_name $chosen] $load
  # insert_buffer stops on stale parasitics after a pin is moved (EST-0104)
  estimate_parasitics -placement
  # the buffer goes halfway between the branch's driver and the multiplexer
  set from [[sta::sta_to_db_inst [get_cells -of_objects $chosen_driver]] getLocation]
  set to [[sta::sta_to_db_inst [get_cells $mux]] getLocation]
  set x [ord::dbu_to_microns [expr {([lindex $from 0] + [lindex $to 0]) / 2}]]
  set y [ord::dbu_to_microns [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  insert_buffer -load_pins [get_pins $mux/$test_input] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name clock_mux_tap -net_name clock_mux_tap_net
  estimate_parasitics -placement
  set cells 0
  set location [list [ord::dbu_to_microns [lindex $to 0]] [ord::dbu_to_microns [lindex $to 1]]]
  for {set round 0} {$round < 8} {incr round} {
    set arrival [clock_arrival [get_pins $mux/$test_input]]
    set need [expr {$target - $arrival}]
    set cell ""
    foreach {candidate delay} $::balance_cells {
      if {$delay <= $need + 0.05} {
        set cell $candidate
        break
      }
    }
    if {$need < 0.08 || $cell eq ""} {
      break
    }
    insert_buffer -load_pins [get_pins $mux/$test_input] -buffer_cell $cell -location $location \
      -buffer_name clock_mux_delay -net_name clock_mux_delay_net
    estimate_parasitics -placement
    incr cells
  }
  puts [format "mux tap %s: clk_core registers %.3f to %.3f ns, %s registers %.3f ns after the input, test input from %.3f to %.3f ns (target %.3f) through %s and %d delay cells" \
    $mux $earliest $latest $clock $after $before [clock_arrival [get_pins $mux/$test_input]] $target \
    [get_full_name $chosen] $cells]
  # the latest arrival of the other clock's registers in shift, for the clk_core window
  return [expr {[clock_arrival [get_pins $mux/$test_input]] + $last_after}]
}
