# The worst setup endpoints as global route estimates them, then the same endpoints on the routed chip.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(COMPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# global route is run again, since the database keeps only its guides
if {[string match 5_1_* $::env(COMPARE_ODB)]} {
  source $::env(FLOW_DIR)/hooks/route_layers.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max

set out [open $::env(COMPARE_OUT) w]
if {[info exists ::env(COMPARE_ENDPOINTS)] && [file exists $::env(COMPARE_ENDPOINTS)]} {
  set endpoints {}
  set source [open $::env(COMPARE_ENDPOINTS)]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] >= 2} {
      lappend endpoints [lindex $line 0]
    }
  }
  close $source
} else {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
# an endpoint is a register pin or an output port
foreach endpoint $endpoints {
  set target [get_pins -quiet $endpoint]
  if {![llength $target]} {
    set target [get_ports $endpoint]
  }
  set path [lindex [find_timing_paths -to $target -path_delay max] 0]
  puts $out [format "%s %.3f" $endpoint [get_property $path slack]]
}
close $out
puts "path_compare: [llength $endpoints] endpoints written to $::env(COMPARE_OUT)"
