# timing ECO on the routed database, first round: functional mode
# Global route estimates missed nets that detailed routing took round the SRAMs, which block Metal1 to
# Metal4 (a vertical net can cross a macro on none of the signal layers), so the routed chip is timed on
# parasitics extracted from its own wires and repaired here: slew, capacitance and fanout first, then setup
# and hold at both corners. The cells are placed and legalised only; the second round (eco_shift.tcl)
# routes the chip again once it has made its own changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The tree and scan hooks named the nets of their inserted buffers after the buffers, and insert_buffer
# numbers both from one counter, so some nets carry the name of an instance. A SPEF names both, and its
# reader then takes such a net's internal nodes for instance pins, so those nets are renamed first.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from instances"

proc eco_summary {label} {
  puts [format "ECO %s setup %.3f hold %.3f setup_violations %d hold_violations %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts [format "ECO %s max_slew_violations %d max_cap_violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

extract 5_4_eco_before
eco_summary before

# The global route gives the resizer its estimates for the nets that it changes; the others keep their
# extracted parasitics.
remove_fillers
source $::env(FLOW_DIR)/hooks/route_layers.tcl
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
eco_summary repaired

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts ECO_DONE
