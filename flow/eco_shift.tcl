# second ECO round on the routed database: scan shift skew and hold, and the route
# The first round (eco.tcl) sees the functional SDC only and places its cells. This
# one reads the shift SDC, with parasitics extracted from the routed wires (those of the first round's cells
# are stale or missing), and
# - delays the test input of each clock multiplexer, so that the registers of clk_sample and clk_ring, which
#   take clk_core through it in shift, land nearer the middle of the clk_core registers' spread. The tree
#   stage set that delay on placement estimates; on the routed chip of run r10 the sample registers arrived
#   from 2.36 ns, 0.75 ns ahead of the latest clk_core register (the project's skew limit is 0.6 ns);
# - gives each clock net whose clock pins see a slow edge a buffer beside its loads (eco_clock_buffers);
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

# the worst hold slack in shift at an endpoint other than a scan data input (those get delay cells below)
proc worst_hold_off_scan {} {
  foreach path [find_timing_paths -path_delay min -slack_max 1.0 -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
      return [get_property $path slack]
    }
  }
  return 1.0
}

# Delay cells at a multiplexer's test input, until its registers' spread is centred on that of the clk_core
# registers that no multiplexer feeds. Only the test input, which clk_core drives in shift, is delayed, so
# the functional clock through the other input keeps its timing. A later clock at those registers costs hold
# on the paths into them from the input ports, which the tester drives right after the clock in shift and
# which no delay cell may lengthen, since the same ports carry the samples in functional mode with little
# setup to spare. A cell that takes such a hold slack below the lesser of ECO_TAP_HOLD and its value before
# is taken out again, and the centring stops there (run r12 centred fully and left shift hold at -0.059 ns
# from v_valid).
set ::tap_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.12}
proc centre_mux_tap {mux test_input core_pins} {
  set group [dict create]
  foreach pin [clock_sinks_below [get_nets -of_objects [get_pins $mux/X]]] {
    dict set group $pin 1
  }
  lassign [spread [shift_arrivals $core_pins]] core_earliest core_latest
  set target [expr {($core_earliest + $core_latest) / 2.0}]
  set input [get_pins $mux/$test_input]
  set location [[sta::sta_to_db_inst [get_cells $mux]] getLocation]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  lassign [spread [shift_arrivals $group]] first last
  set start_first $first
  set start_last $last
  set cells 0
  for {set round 0} {$round < 8} {incr round} {
    set need [expr {$target - ($first + $last) / 2.0}]
    set chosen ""
    foreach {cell delay} $::tap_cells {
      if {$delay <= $need + 0.04} {
        set chosen $cell
        break
      }
    }
    if {$need < 0.06 || $chosen eq ""} {
      break
    }
    set hold_before [worst_hold_off_scan]
    set input_net [get_nets -of_objects $input]
    insert_buffer -load_pins $input -buffer_cell $chosen -location $location \
      -buffer_name eco_tap_delay -net_name eco_tap_delay_net
    set hold_after [worst_hold_off_scan]
    if {$hold_after < min($hold_before, $::env(ECO_TAP_HOLD))} {
      set tap_net [get_nets -of_objects $input]
      set tap_cell [get_cells -of_objects [get_pins -of_objects $tap_net -filter "direction==output"]]
      puts [format "ECO2 tap %s: %s taken out again, hold off the scan inputs %.3f ns to %.3f ns" \
        $mux [get_property $tap_cell ref_name] $hold_before $hold_after]
      disconnect_pin [get_full_name $tap_net] $input
      connect_pin [get_full_name $input_net] $input
      delete_instance $tap_cell
      delete_net $tap_net
      break
    }
    incr cells
    lassign [spread [shift_arrivals $group]] first last
  }
  puts [format "ECO2 tap %s: %d registers from %.3f-%.3f to %.3f-%.3f ns with %d delay cells; clk_core registers %.3f-%.3f ns" \
    $mux [dict size $group] $start_first $start_last $first $last $cells $core_earliest $core_latest]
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



# Clock nets with slow edges at their clock pins get a buffer beside their loads. signoff holds clock-pin
# slew to 150 ps at the typical corner, which this session loads beside slow and fast (CORNERS). (Run r13's
# first tries put these buffers in the functional round; inserted next to its global-route estimate, they
# stopped the session, with a floating-point exception and then with RSZ-0074.)
puts "ECO2: [eco_clock_buffers $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_SLEW_TYP)] clock nets get a buffer beside their loads"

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
foreach mux $muxes {
  centre_mux_tap $mux A1 $core_pins
}
shift_skew "after the taps"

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

# Nets with a non-default rule are routed again as well. Run r09 left 12 clock trunk nets open at the
# antenna diodes that the router's repair loop had added, and the router keeps a net's old wires.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $changed} {
    lappend changed $net
  }
}
eco_remove_wires $changed
puts "ECO2: [llength $changed] nets changed"
global_route -end_incremental
puts "ECO2: [llength [eco_unrouted_nets]] nets to route"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_shift_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_shift_antennas.log
if {![design_is_routed]} {
  error "ECO2: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's patches (a run that wrote it after
# showed 8,400 Metal2 minimum-area faults in signoff's routing check).
write_db $::env(RESULTS_DIR)/5_5_eco_shift.odb
eco_extract 5_5_eco_shift_after
eco_read_parasitics 5_5_eco_shift_after
eco_summary after
shift_skew after
puts "ECO2 after: [dict size [slow_clock_nets $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_SLEW_TYP)]] clock nets with clock pins over $::env(ECO_CLOCK_SLEW) ns at slow or $::env(ECO_CLOCK_SLEW_TYP) ns at typical"
report_checks -path_delay min -group_path_count 3 -format end
puts ECO2_DONE
