# second ECO round on the routed database: scan shift skew and hold, and the route
# The first round (eco.tcl) sees the functional SDC only and places its cells. This
# one reads the shift SDC, with parasitics extracted from the routed wires (those of the first round's cells
# are stale or missing), and
# - delays the test input of each clock multiplexer, so that the registers of clk_sample and clk_ring, which
#   take clk_core through it in shift, land nearer the middle of the clk_core registers' spread. The tree
#   stage set that delay on placement estimates; on the routed chip of run r10 the sample registers arrived
#   from 2.36 ns, 0.75 ns ahead of the latest clk_core register (the project's skew limit is 0.6 ns);
# - gives the slow clock pins of each clock net whose clock pins see a slow edge a buffer of their own, at
#   those pins (eco_clock_buffers);
# - mends shift hold at the data pins of the registers whose clock it took later, and of the sample port
#   registers, which the tester drives right after the clock, with delay cells within the functional setup
#   slack that the first round measured there;
# - mends hold misses at scan data inputs with delay cells on the input pin's own branch, which no
#   functional path passes (as flow/repair_mode.tcl does before routing).
# It then routes the nets that either round left without wires, from global guides updated incrementally,
# and keeps every other net's wires, so that the routes which the first round was timed on stay as they are.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_summary {label} {
  puts [format "ECO2 %s setup %.3f hold %.3f setup_violations %d hold_violations %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# register clock pins below a net, through tree buffers, inverters, delay cells and clock gates
proc clock_sinks_below {net} {
  set sinks {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|dlygate|inv|lgcp|slgcp)} $master]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$output ne ""} {
          lappend stack $output
        }
      } else {
        lappend sinks [get_full_name $load]
      }
    }
  }
  return $sinks
}

# clk_core arrivals at register clock pins from the clock's pad, as the project's clock-tree check takes
# them (memories apart), for the given pins or for every such pin when none are given
proc shift_arrivals {{only {}}} {
  set origin [get_property [get_pins pad_clk_core/pad] arrival_max_rise]
  set result [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    if {[llength $only] && ![dict exists $only $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      dict set result $name [expr {$arrival - $origin}]
    }
  }
  return $result
}

proc spread {arrivals} {
  set earliest 1e9
  set latest -1e9
  dict for {pin arrival} $arrivals {
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# functional setup slack at register data pins, as the first round measured it (eco.tcl)
set ::data_setup [eco_read_pin_figures 5_4_eco_data_setup.txt]
if {[dict size $::data_setup] == 0} {
  error "ECO2: no register data pin in 5_4_eco_data_setup.txt"
}

# the data pins of the sample port registers
set ::port_pins [dict create]
foreach path [find_timing_paths -from [sample_ports] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string match */D $name]} {
    dict set ::port_pins $name 1
  }
}

# the worst hold slack in shift at an endpoint other than a scan data input or a sample port register's data
# pin (both get delay cells below)
proc worst_hold_off_scan {} {
  foreach path [find_timing_paths -path_delay min -slack_max 1.0 -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match */SCD $endpoint] && ![dict exists $::port_pins $endpoint]} {
      return [get_property $path slack]
    }
  }
  return 1.0
}

# the slowest delay through a cell from A to X at the slow corner, on this session's data arrivals
proc slow_cell_delay {cell} {
  set a [get_pins $cell/A]
  set x [get_pins $cell/X]
  return [expr {max([get_property $x arrival_max_rise] - [get_property $a arrival_max_rise],
                    [get_property $x arrival_max_fall] - [get_property $a arrival_max_fall])}]
}

# Delay cells at a multiplexer's test input, until its registers' spread is centred on that of the clk_core
# registers that no multiplexer feeds. Only the test input, which clk_core drives in shift, is delayed, so
# the functional clock through the other input keeps its timing. Each round tries every cell of tap_cells at
# the input, measures the registers' arrivals, takes the cell out again, and then inserts the one that brings
# the spread's middle nearest the target, while that leaves 0.01 ns or more to gain (run r13's fixed step of
# a sg13g2_buf_1, 0.12 ns, left 0.06 ns of the 0.18 ns that was needed). The shift SDC does not time hold
# from the tester's inputs to the scan flops' D pins, which shift mode never captures; a cell that takes the
# remaining shift hold off the scan data inputs below the lesser of ECO_TAP_HOLD and its value before is not
# taken (in run r13 the sample ports' hold at those D pins stopped the centring at its first cell).
set ::tap_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_4}
proc insert_tap {mux test_input cell location} {
  insert_buffer -load_pins [get_pins $mux/$test_input] -buffer_cell $cell -location $location \
    -buffer_name eco_tap_delay -net_name eco_tap_delay_net
}
proc remove_tap {mux test_input input_net} {
  set input [get_pins $mux/$test_input]
  set tap_net [get_nets -of_objects $input]
  set tap_cell [get_cells -of_objects [get_pins -of_objects $tap_net -filter "direction==output"]]
  disconnect_pin [get_full_name $tap_net] $input
  connect_pin [get_full_name $input_net] $input
  delete_instance $tap_cell
  delete_net $tap_net
}
proc centre_mux_tap {mux test_input core_pins} {
  set group [dict create]
  foreach pin [clock_sinks_below [get_nets -of_objects [get_pins $mux/X]]] {
    dict set group $pin 1
  }
  lassign [spread [shift_arrivals $core_pins]] core_earliest core_latest
  set target [expr {($core_earliest + $core_latest) / 2.0}]
  set location [[sta::sta_to_db_inst [get_cells $mux]] getLocation]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  lassign [spread [shift_arrivals $group]] first last
  set start_first $first
  set start_last $last
  set cells {}
  for {set round 0} {$round < 8} {incr round} {
    set error [expr {abs($target - ($first + $last) / 2.0)}]
    if {$target - ($first + $last) / 2.0 < 0.01} {
      break
    }
    set hold_before [worst_hold_off_scan]
    set hold_floor [expr {min($hold_before, $::env(ECO_TAP_HOLD))}]
    set best ""
    set best_error [expr {$error - 0.01}]
    foreach cell $::tap_cells {
      set input_net [get_nets -of_objects [get_pins $mux/$test_input]]
      insert_tap $mux $test_input $cell $location
      lassign [spread [shift_arrivals $group]] trial_first trial_last
      set trial_error [expr {abs($target - ($trial_first + $trial_last) / 2.0)}]
      set trial_hold [worst_hold_off_scan]
      remove_tap $mux $test_input $input_net
      puts [format "ECO2 tap %s round %d: %s gives %.3f-%.3f ns (target middle %.3f), hold off the scan inputs %.3f ns" \
        $mux $round $cell $trial_first $trial_last $target $trial_hold]
      if {$trial_hold >= $hold_floor && $trial_error < $best_error} {
        set best $cell
        set best_error $trial_error
      }
    }
    # each trial cell was taken out again, so the arrivals are those of the round's start
    lassign [spread [shift_arrivals $group]] check_first check_last
    if {abs($check_first - $first) > 0.001 || abs($check_last - $last) > 0.001} {
      puts [format "ECO2 tap %s round %d: arrivals %.3f-%.3f ns after the trials, %.3f-%.3f ns before; parasitics read again" \
        $mux $round $check_first $check_last $first $last]
      eco_read_parasitics 5_5_eco_shift_before
    }
    if {$best eq ""} {
      break
    }
    insert_tap $mux $test_input $best $location
    lappend cells $best
    lassign [spread [shift_arrivals $group]] first last
  }
  puts [format "ECO2 tap %s: %d registers from %.3f-%.3f to %.3f-%.3f ns with %d delay cells (%s); clk_core registers %.3f-%.3f ns" \
    $mux [dict size $group] $start_first $start_last $first $last [llength $cells] [join $cells " "] $core_earliest $core_latest]
  return [llength $cells]
}

proc shift_skew {label} {
  lassign [spread [shift_arrivals]] earliest latest
  puts [format "ECO2 %s shift arrivals %.3f to %.3f ns, skew %.3f ns" $label $earliest $latest [expr {$latest - $earliest}]]
}

eco_read_parasitics 5_5_eco_shift_before
eco_summary before
shift_skew before
remove_fillers
source $::env(FLOW_DIR)/hooks/route_layers.tcl
global_route -start_incremental
set before [eco_snapshot]



# The slow clock pins of each clock net get a buffer of their own, at those pins. signoff holds clock-pin
# slew to 150 ps at the typical corner, which this session loads beside slow and fast (CORNERS). (Run r13's
# first tries put these buffers in the functional round; inserted next to its global-route estimate, they
# stopped the session, with a floating-point exception and then with RSZ-0074.)
puts "ECO2: [eco_clock_buffers $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_SLEW_TYP)] clock nets get a buffer at their slow clock pins"

# clk_core registers that no multiplexer feeds, then each multiplexer's test input
set muxed [dict create]
set muxes {u_clk_sample_mux.u_cell u_clk_ring_mux.u_cell}
foreach mux $muxes {
  foreach pin [clock_sinks_below [get_nets -of_objects [get_pins $mux/X]]] {
    dict set muxed $pin 1
  }
}
set core_pins [dict create]
dict for {pin arrival} [shift_arrivals] {
  if {![dict exists $muxed $pin]} {
    dict set core_pins $pin 1
  }
}
set tapped_muxes {}
foreach mux $muxes {
  if {[centre_mux_tap $mux A1 $core_pins] > 0} {
    lappend tapped_muxes $mux
  }
}
shift_skew "after the taps"

# Shift hold at register and SRAM data pins whose clock this round took later, or whose data the tester
# drives: the registers and SRAMs below the new clock buffers and below each multiplexer that got a tap cell
# (in run r15 the survivor SRAM behind a new clock buffer read -0.02 ns at A_DIN once
# routed), and the sample port registers (the tester drives those ports right after the clock). Before routing, the new clock nets have no
# wire, so their registers' clock reads early here and hold reads better than it will. Their data pins get
# delay cells on their own branch, held to the scan inputs' margin, while the functional setup slack that the
# first round measured there, less ECO_SETUP_MARGIN, covers the cells' delay at slow. A cell is counted at the
# largest such delay measured so far (0.4 ns before the first), and then at its own. A pin without a
# functional setup figure gets no cell and is counted. Run r13 left 0.754 ns of functional setup at the worst
# port register (h_i[6]).
set retimed_nets $::eco_clock_nets
foreach mux $tapped_muxes {
  lappend retimed_nets [get_nets -of_objects [get_pins $mux/X]]
}
set retimed_cells [dict create]
foreach net $retimed_nets {
  foreach pin [clock_sinks_below $net] {
    dict set retimed_cells [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
}
# an endpoint other than a scan data input, on a register or SRAM below those nets, or a port register's data pin
proc retimed_endpoint {name cells} {
  if {[dict exists $::port_pins $name]} {
    return 1
  }
  return [expr {![string match */SCD $name] && [dict exists $cells [string range $name 0 [expr {[string last / $name] - 1}]]]}]
}
set port_cells 0
set port_spent [dict create]
set port_short {}
set port_unknown {}
set predicted 0.4
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_SCAN_HOLD_MARGIN) -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[retimed_endpoint $name $retimed_cells] && $name ni $port_short && $name ni $port_unknown} {
      lappend pins $name $pin
    }
  }
  set added 0
  foreach {name pin} $pins {
    if {![dict exists $::data_setup $name]} {
      puts "ECO2: $name: no functional setup figure from the first round, no delay cell"
      lappend port_unknown $name
      continue
    }
    set spent [expr {[dict exists $port_spent $name] ? [dict get $port_spent $name] : 0.0}]
    set budget [expr {[dict get $::data_setup $name] - $::env(ECO_SETUP_MARGIN) - $spent}]
    if {$budget < $predicted} {
      puts [format "ECO2: %s: %.3f ns of functional setup left for a delay cell, %.3f ns needed" $name $budget $predicted]
      lappend port_short $name
      continue
    }
    # at the pin itself, which on an SRAM lies far from the macro's origin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco_data_hold -net_name eco_data_hold_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
    set delay [slow_cell_delay $cell]
    set predicted [expr {max($predicted, $delay)}]
    dict set port_spent $name [expr {$spent + $delay}]
    incr port_cells
    incr added
  }
  if {!$added} {
    break
  }
}
set most 0.0
set file [open $::env(RESULTS_DIR)/5_5_eco_data_spent.txt w]
dict for {name spent} $port_spent {
  set most [expr {max($most, $spent)}]
  puts $file "$name $spent"
}
close $file
puts [format "ECO2: %d registers and SRAMs retimed, %d port registers; %d delay cells at %d data pins, up to %.3f ns of their functional setup spent; %d short of setup, %d without a figure" \
  [dict size $retimed_cells] [dict size $::port_pins] $port_cells [dict size $port_spent] $most [llength $port_short] [llength $port_unknown]]

# scan data inputs
# The margin is a little wider than the flow's hold margin, since the delay cells' nets are not yet routed
# here: run r12 brought these inputs to 0.1 ns in this round, and once routed they read 0.02 ns (and
# -0.009 ns in signoff, on its minimum RC) at 7 scan inputs behind the buffered clock nets. A margin of
# 0.2 ns took 4,522 delay cells in the first try of run r13, since most scan inputs sit between 0.15 and
# 0.25 ns after the tree stage's repair.
set scan_cells 0
for {set round 0} {$round < 6} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_SCAN_HOLD_MARGIN) -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[string match */SCD [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name eco_scan_hold -net_name eco_scan_hold_net \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr scan_cells
  }
}
puts "ECO2: $scan_cells delay cells on scan data inputs"
eco_legalise $before
check_placement -verbose

# changed nets and those of the first round
set changed [eco_changed_nets $before]

# Nets with a non-default rule are routed again as well (eco_with_ndr_nets).
set changed [eco_with_ndr_nets $changed]
eco_remove_wires $changed
puts "ECO2: [llength $changed] nets changed"
global_route -end_incremental
puts "ECO2: [llength [eco_unrouted_nets]] nets to route"

eco_detail_route 5_5_eco_shift ECO2

# The database is written before the extraction, which drops the router's patches (a run that wrote it after
# showed 8,400 Metal2 minimum-area faults in signoff's routing check).
write_db $::env(RESULTS_DIR)/5_5_eco_shift.odb
eco_extract 5_5_eco_shift_after
eco_read_parasitics 5_5_eco_shift_after
eco_summary after
shift_skew after
set slow_after [slow_clock_nets $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_SLEW_TYP)]
puts "ECO2 after: [dict size $slow_after] clock nets with clock pins over $::env(ECO_CLOCK_SLEW) ns at slow or $::env(ECO_CLOCK_SLEW_TYP) ns at typical"
dict for {name pins} $slow_after {
  puts "ECO2 after: clock net $name: [lmap pin $pins {format {%s %.3f} [get_full_name $pin] [get_property $pin slew_max]}]"
}
report_checks -path_delay min -group_path_count 3 -format end
puts ECO2_DONE
