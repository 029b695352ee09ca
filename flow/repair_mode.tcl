# timing repair of one mode on a placed database with a clock tree
# The flow's own repair sees the functional SDC only. The scan shift mode is judged in a session of its
# own, since one session holds one set of constraints: this script reads REPAIR_IN, the SDC in
# REPAIR_SDC, repairs as REPAIR_ARGS asks (none: report only), legalises and writes REPAIR_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_IN)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The recorder outputs are judged one corner at a time by report_cts.tcl, as in the tree step.
if {[llength [get_clocks -quiet clk_out]]} {
  set_false_path -to [get_ports {out_valid out_data[*]}]
}
estimate_parasitics -placement

proc mode_summary {label} {
  puts [format "REPAIR_MODE %s setup %.3f hold %.3f" $label [sta::worst_slack -max] [sta::worst_slack -min]]
  puts [format "REPAIR_MODE %s hold_violations %d setup_violations %d" $label \
    [sta::endpoint_violation_count min] [sta::endpoint_violation_count max]]
}

# Scan data inputs are read only in shift, so their hold misses are mended by delay cells on the
# input pin's own branch, which no functional path passes. repair_timing would put its buffers on the
# shared net ahead of the branch, where they slow the functional path too and the next functional repair
# takes them out again.
proc repair_scan_hold {margin} {
  set inserted 0
  for {set round 0} {$round < 12} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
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
      insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name scan_hold -net_name scan_hold_net \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      incr inserted
    }
    estimate_parasitics -placement
  }
  puts "scan hold: $inserted delay cells on scan data inputs"
}

mode_summary before
if {[info exists ::env(REPAIR_SCAN_HOLD)] && $::env(REPAIR_SCAN_HOLD)} {
  repair_scan_hold $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  estimate_parasitics -placement
  mode_summary scan_hold
}
if {$::env(REPAIR_ARGS) ne "none"} {
  repair_timing {*}$::env(REPAIR_ARGS)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  mode_summary after
}
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUT)
puts REPAIR_MODE_DONE
