# second ECO round on the routed database: scan shift hold, clock-pin slew, and the route
# The first round (eco.tcl) sees the functional SDC only and places its cells. This one reads the shift SDC,
# with parasitics extracted from the routed wires (those of the first round's cells are stale or missing), and
# - mends hold misses at scan data inputs with delay cells on the input pin's own branch, which no
#   functional path passes (as flow/repair_mode.tcl does before routing);
# - gives each clock net whose register clock pins see a slow edge a buffer beside its registers. Such a
#   net's driver was legalised on the far side of an SRAM, and its wire runs round the macro, since no
#   vertical signal layer crosses one. signoff holds clock-pin slew to 150 ps at the typical corner; at the
#   slow corner loaded here that is about 0.22 ns.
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

proc slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}

read_spef $::env(RESULTS_DIR)/5_5_eco_shift_before.spef
eco_summary before
remove_fillers
source $::env(FLOW_DIR)/hooks/route_layers.tcl
global_route -start_incremental
set before [eco_snapshot]

# clock nets with slow edges at their registers
set clock_buffers 0
dict for {name net} [slow_clock_nets $::env(ECO_CLOCK_SLEW)] {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set x 0
  set y 0
  foreach pin $loads {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $loads]
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_16 -buffer_name eco_clock_buffer -net_name eco_clock_net \
    -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  incr clock_buffers
}
puts "ECO2: $clock_buffers clock nets get a buffer beside their registers"

# scan data inputs
set scan_cells 0
for {set round 0} {$round < 6} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100000 \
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
read_spef $::env(RESULTS_DIR)/5_5_eco_shift_after.spef
eco_summary after
puts "ECO2 after: [dict size [slow_clock_nets $::env(ECO_CLOCK_SLEW)]] clock nets with register clock pins over $::env(ECO_CLOCK_SLEW) ns"
report_checks -path_delay min -group_path_count 3 -format end
puts ECO2_DONE
