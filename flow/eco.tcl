# timing ECO on the routed database, first round: functional mode
# Global route estimates missed nets that detailed routing took round the SRAMs, which block Metal1 to
# Metal4 (a vertical net can cross a macro on none of the signal layers), so the routed chip is timed on
# parasitics extracted from its own wires and repaired here: slew, capacitance and fanout first, then setup
# and hold at both corners. The new and resized cells are legalised round the others, and only the nets
# whose pins changed or moved lose their wires; the second round (eco_shift.tcl) routes them once it has
# made its own changes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_summary {label} {
  puts [format "ECO %s setup %.3f hold %.3f setup_violations %d hold_violations %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts [format "ECO %s max_slew_violations %d max_cap_violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

eco_check_net_names
eco_read_parasitics 5_4_eco_before
eco_summary before
set before [eco_snapshot]

# Delay cells of the tree stage's hold repair on the paths that miss setup on the extracted wires. In run
# r13 the worst path (-0.126 ns at slow in signoff) ran through three sg13g2_dlygate4sd3_1 of 0.65 to 0.70 ns
# each, whose output pins kept 0.69 to 1.03 ns of hold slack at fast. Each such cell takes the smallest
# delay cell that leaves its output pin HOLD_SLACK_MARGIN of hold at every corner. Only the master changes,
# so the extracted parasitics stay on its nets, and the swap is timed on the routed wires; the nets are
# routed again in the second round, since their pins moved. The swap comes before the incremental global
# route and its estimate: made after them, it left nets that the estimate did not clear, and the resizer
# stopped with EST-0104 (inconsistent parasitics state), with or without a second estimate.
puts "ECO: [eco_swap_delay_cells $::env(ECO_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) 5_4_eco_before] delay cells made smaller on setup paths"
eco_read_parasitics 5_4_eco_before
eco_summary swapped

# The resizer times the nets that it changes on their incremental global routes, and the others on the
# extracted parasitics, which are read again over the global-route estimate.
remove_fillers
source $::env(FLOW_DIR)/hooks/route_layers.tcl
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_parasitics 5_4_eco_before

# Slew and capacitance are repaired with a margin, since the changed nets are timed on global-route estimates
# and the second round routes them again: run r10 ended with 5 nets up to 336 fF against 300 fF and one SRAM
# data input at 0.606 ns against 0.595 ns.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# A resized cell's nets are timed on their global-route estimate, which can read far shorter than the routed
# wire: in run r12, two resized buffers took the worst path from -0.451 to +0.106 ns, and the routed chip
# read -0.233 ns. So after each repair the extracted parasitics are read again, which puts back the routed
# wires of every net that kept its name, and the repair goes on while setup still misses its margin.
for {set round 0} {$round < 4} {incr round} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  eco_read_parasitics 5_4_eco_before
  set worst [sta::worst_slack -max]
  puts [format "ECO setup round %d: %.3f ns on the extracted wires of the unchanged nets" $round $worst]
  if {$worst >= $::env(ECO_SETUP_MARGIN) / 2.0} {
    break
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_legalise $before
check_placement -verbose
eco_read_parasitics 5_4_eco_before
eco_summary repaired

# Functional setup slack at the register and SRAM data pins that the second round may give delay cells for
# shift hold: those that the sample ports reach, those with less than 0.3 ns of functional hold, whose clock
# that round's clock buffers and tap cells may take later (in run r14 a clock buffer of that round took
# table_next to table_copy of the H lane's I traceback from about +0.07 ns to -0.0007 ns of hold at fast), and
# the synchronizers' first stages, whose crossing paths have no functional hold check but share one clock in
# shift (run r29: 0.008 ns short at u_sample_request_sync.stage1 with no figure, so no delay cell).
# Its delay cells may spend this and no more. The endpoints are collected before any pin is queried.
set data_pins {}
foreach path [find_timing_paths -from [sample_ports] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend data_pins [get_property $path endpoint]
}
set first_stages [get_pins -quiet -hierarchical *_sync.stage1*/D]
if {[llength $first_stages] > 0} {
  foreach path [find_timing_paths -to $first_stages -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend data_pins [get_property $path endpoint]
  }
}
foreach path [find_timing_paths -path_delay min -slack_max 0.3 -group_path_count 100000 -endpoint_path_count 1] {
  lappend data_pins [get_property $path endpoint]
}
set data_setup [dict create]
foreach pin $data_pins {
  set name [get_full_name $pin]
  if {[dict exists $data_setup $name]} {
    continue
  }
  if {[string match */D $name] || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set data_setup $name [get_property $pin slack_max]
  }
}
set file [open $::env(RESULTS_DIR)/5_4_eco_data_setup.txt w]
dict for {name slack} $data_setup {
  puts $file "$name $slack"
}
close $file
puts "ECO: functional setup of [dict size $data_setup] register data pins written for the shift round"

# global guides of the changed nets, and their wires off
set changed [eco_changed_nets $before]
eco_remove_wires $changed
puts "ECO: [llength $changed] nets changed, [llength [eco_unrouted_nets]] nets without wires"
global_route -end_incremental

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_extract 5_5_eco_shift_before
puts ECO_DONE
