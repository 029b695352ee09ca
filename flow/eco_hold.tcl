# third ECO round on the routed database: the last hold misses, timed on the routed wires
# The second round (eco_shift.tcl) adds clock buffers and delay cells whose nets have no wires while it
# times them, so the registers behind a new clock buffer read their clock early there: in run r15 the
# buffer's routed net took the clock of the H lane's traceback copy registers about 0.15 ns later, and 16
# scan data inputs behind it missed hold at fast by up to 0.027 ns in signoff. This round reads the
# extraction of the second round's routed database, in shift mode at the slow, fast and typical corners,
# and gives each endpoint with less than ECO_FINAL_HOLD_MARGIN of hold a delay cell at its pin: a scan
# data input freely, since only shift reads it; a register or SRAM data pin while the functional setup
# slack that the first round measured there, less ECO_SETUP_MARGIN and less what the second round's delay
# cells spent there, covers the cell's delay at slow. In the core domain, shift and functional hold are the
# same paths on the same clock tree. The new cells' nets are a few microns long; the nets whose pins
# changed, and the clock trunk nets, as in the second round, are routed again.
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
  puts [format "ECO3 %s setup %.3f hold %.3f setup_violations %d hold_violations %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# the slowest delay through a cell from A to X at the slow corner, on this session's data arrivals
proc slow_cell_delay {cell} {
  set a [get_pins $cell/A]
  set x [get_pins $cell/X]
  return [expr {max([get_property $x arrival_max_rise] - [get_property $a arrival_max_rise],
                    [get_property $x arrival_max_fall] - [get_property $a arrival_max_fall])}]
}

set data_setup [eco_read_pin_figures 5_4_eco_data_setup.txt]
set data_spent [eco_read_pin_figures 5_5_eco_data_spent.txt]

eco_read_parasitics 5_5_eco_shift_after
eco_summary before
remove_fillers
source $::env(FLOW_DIR)/hooks/route_layers.tcl
global_route -start_incremental
set before [eco_snapshot]

set margin $::env(ECO_FINAL_HOLD_MARGIN)
set scan_cells 0
set data_cells 0
set short {}
set unknown {}
set predicted 0.4
for {set round 0} {$round < 3} {incr round} {
  # endpoints first, then the edits, since an edit can invalidate the path ends
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {$name ni $short && $name ni $unknown} {
      lappend pins $name $pin
    }
  }
  set added 0
  foreach {name pin} $pins {
    set scan [string match */SCD $name]
    if {!$scan} {
      if {![dict exists $data_setup $name]} {
        puts "ECO3: $name: no functional setup figure from the first round, no delay cell"
        lappend unknown $name
        continue
      }
      set spent [expr {[dict exists $data_spent $name] ? [dict get $data_spent $name] : 0.0}]
      set budget [expr {[dict get $data_setup $name] - $::env(ECO_SETUP_MARGIN) - $spent}]
      if {$budget < $predicted} {
        puts [format "ECO3: %s: %.3f ns of functional setup left for a delay cell, %.3f ns needed" $name $budget $predicted]
        lappend short $name
        continue
      }
    }
    # at the pin itself, which on an SRAM lies far from the macro's origin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco_final_hold \
      -net_name eco_final_hold_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$scan} {
      incr scan_cells
    } else {
      set cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
      set delay [slow_cell_delay $cell]
      set predicted [expr {max($predicted, $delay)}]
      dict set data_spent $name [expr {$spent + $delay}]
      incr data_cells
    }
    incr added
  }
  puts "ECO3 round $round: [llength $pins] endpoints under $margin ns of hold, $added delay cells"
  if {!$added} {
    break
  }
}
puts [format "ECO3: %d delay cells on scan data inputs, %d on data pins; %d short of setup, %d without a figure" \
  $scan_cells $data_cells [llength $short] [llength $unknown]]
eco_summary repaired
eco_legalise $before
check_placement -verbose

# the changed nets, and the clock trunk nets (eco_with_ndr_nets), which the antenna repair may give diodes
set changed [eco_with_ndr_nets [eco_changed_nets $before]]
eco_remove_wires $changed
puts "ECO3: [llength $changed] nets changed"
global_route -end_incremental
puts "ECO3: [llength [eco_unrouted_nets]] nets to route"
eco_detail_route 5_6_eco_hold ECO3

# The database is written before the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_6_eco_hold.odb
eco_extract 5_6_eco_hold_after
eco_read_parasitics 5_6_eco_hold_after
eco_summary after
report_checks -path_delay min -group_path_count 3 -format end
puts ECO3_DONE
