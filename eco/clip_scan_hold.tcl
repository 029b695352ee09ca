# shift hold at the scan inputs that the first ECO stitched, on the routed and extracted wires of its edit
# A new flop's clock leaf and its chain neighbours' leaves differ, so the scan data inputs of the new flops and
# of their successors get a delay cell at the pin wherever shift hold at any corner is under
# ECO_SCAN_HOLD_MARGIN. Only shift reads a scan data input, so no functional path changes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(ECO_PARASITICS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco1_scan_hold.rpt w]
source $::env(ECO_DIR)/eco_cells.tcl
source $::env(ECO_DIR)/eco_route_nets.tcl
eco_summary before
set start $::env(RESULTS_DIR)/eco1_scan_hold_start_wires.json
wire_diff dump $::env(RESULTS_DIR)/$::env(ECO_IN) $start

# the stitched scan inputs, from the edit's report
set wanted [dict create]
set channel [open $::env(REPORTS_DIR)/eco1_cells.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^scan: (\S+) into chain \d+ after \S+, before (\S+),} $line -> flop next]} {
    dict set wanted [string map {\\ ""} $flop] 1
    dict set wanted [string map {\\ ""} $next] 1
  }
}
close $channel
# The report gives database names (brackets escaped); the timer's names may drop the escapes, so both are
# compared without backslashes.
set pins {}
foreach cell [get_cells *] {
  if {[dict exists $wanted [string map {\\ ""} [get_full_name $cell]]]} {
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name==SCD"]
  }
}
if {[dict size $wanted] < 8 || [llength $pins] != [dict size $wanted]} {
  error "ECO1: [llength $pins] of [dict size $wanted] stitched scan inputs found"
}

source $::env(FLOW_DIR)/hooks/route_layers.tcl
global_route -start_incremental
set before [eco_snapshot]
set margin $::env(ECO_SCAN_HOLD_MARGIN)
set added 0
foreach pin $pins {
  for {set round 0} {$round < 3} {incr round} {
    set slack [get_property $pin slack_min]
    note [format "scan hold %s: %.3f ns" [get_full_name $pin] $slack]
    if {$slack >= $margin} {
      break
    }
    lassign [eco_pin_location $pin] x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name eco1_scan_hold \
      -net_name eco1_scan_hold_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend ::new_cells [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction==output"]]]
    incr added
  }
}
note "$added delay cells at stitched scan inputs"

if {$added} {
  set fillers [save_fillers]
  remove_fillers
  eco_legalise $before
  set changed [eco_changed_nets $before]
  note "[llength $changed] nets changed: [lmap net $changed {$net getName}]"
  eco_check_net_names
  eco_remove_wires $changed
  global_route -end_incremental
  route_changed_nets eco1_scan_hold_route $start $changed
  set new [added_cells $before]
  set removed [restore_fillers $fillers $new ECO1_HOLD_FILL_]
  note "[llength $new] cells added, [llength $removed] fill cells given way: $removed"
  global_connect
  check_placement -verbose
} else {
  global_route -end_incremental
}

# the nets of the round's database that differ from the release's, counted as signoff's frozen item counts
# nets_rerouted (new nets, nets whose pins changed, nets whose wires or vias changed and nets whose wires were
# written again with the same geometry: on release 1.2's ECO database these made signoff's 252)
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
set counts [wire_diff count $::env(RESULTS_DIR)/eco1_release_wires.json $::env(RESULTS_DIR)/$::env(ECO_OUT).odb]
set total 0
foreach kind {new pins wires rewritten unrouted} {
  if {![regexp -line "^$kind (\\d+)\$" $counts -> count]} {
    error "ECO1: wire_diff count gave no $kind line"
  }
  set figure($kind) $count
  incr total $count
}
if {$figure(unrouted)} {
  error "ECO1: $figure(unrouted) nets that the release routed have no wires"
}
note "nets that differ from the release: $total ($figure(new) new, $figure(pins) with changed pins, $figure(wires) with\
  changed wires, $figure(rewritten) written again with the same geometry)"
foreach line [split $counts "\n"] {
  if {[string match "net *" $line]} {
    puts $report "differs from the release: [lrange $line 1 end]"
  }
}
close $report
eco_extract $::env(ECO_OUT)
eco_read_parasitics $::env(ECO_OUT)
eco_summary after
foreach pin $pins {
  puts [format "ECO1 scan hold %s: %.3f ns" [get_full_name $pin] [get_property $pin slack_min]]
}
puts ECO1_SCAN_HOLD_DONE
