# first ECO on the released database: the clipping status bits h_clip (ring bit 134) and v_clip (bit 135)
# The cells are those that the patched RTL needs, in free sites beside the logic that they join. No cell of
# the release moves or goes, apart from the fill cells that give way to a new cell.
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
set report [open $::env(REPORTS_DIR)/eco1_cells.rpt w]

source $::env(ECO_DIR)/eco_cells.tcl
source $::env(ECO_DIR)/eco_route_nets.tcl
source $::env(ECO_DIR)/clip_sinks.tcl
set ::leaf_choice [read_leaf_choice $::env(ECO1_LEAF_CHOICE)]
eco_summary before
trace_chains
# the round's start, for the comparison of every net's wires after each router pass
set start $::env(RESULTS_DIR)/eco1_release_wires.json
wire_diff dump $::env(RESULTS_DIR)/$::env(ECO_IN) $start

source $::env(FLOW_DIR)/hooks/route_layers.tcl
global_route -start_incremental
set before [eco_snapshot]

# full scale: a net that is low while the byte is -128 or +127, that is, while bits 6 to 0 agree and bit 7
# differs from them. The sign term compares bit 7 with bit 0, which equals bit 6 whenever the and/nor terms
# let a full scale through, so the function is that of the RTL (signoff's equivalence item proves it).
# Each gate stands at the site unless one of its inputs would cross a macro there (clear_site): in lane H,
# bit 7 of I lies north of the survivor memories and bits 0 to 2 south of them, so only the sign gate goes
# past the memories' open end. Hazard: moving the whole detector there reroutes sample bits that already go
# round the memories and can take one over the 300 fF load limit; action: only the gate whose inputs would
# cross moves.
proc not_full_scale {name site bits} {
  lassign $bits b0 b1 b2 b3 b4 b5 b6 b7
  set ones_low [new_cell sg13g2_and4_1 ${name}_ones_low [clear_site $site [list $b0 $b1 $b2 $b3]] \
    [dict create A $b0 B $b1 C $b2 D $b3]]
  set ones_high [new_cell sg13g2_and3_1 ${name}_ones_high [clear_site $site [list $b4 $b5 $b6]] \
    [dict create A $b4 B $b5 C $b6]]
  set zeros_low [new_cell sg13g2_nor4_1 ${name}_zeros_low [clear_site $site [list $b0 $b1 $b2 $b3]] \
    [dict create A $b0 B $b1 C $b2 D $b3]]
  set zeros_high [new_cell sg13g2_nor3_1 ${name}_zeros_high [clear_site $site [list $b4 $b5 $b6]] \
    [dict create A $b4 B $b5 C $b6]]
  set mixed [new_cell sg13g2_a22oi_1 ${name}_mixed \
    [clear_site $site [list $ones_low $ones_high $zeros_low $zeros_high]] \
    [dict create A1 $ones_low A2 $ones_high B1 $zeros_low B2 $zeros_high]]
  set same_sign [new_cell sg13g2_xnor2_1 ${name}_sign [clear_site $site [list $b7 $b0]] [dict create A $b7 B $b0]]
  return [new_cell sg13g2_or2_1 ${name}_not_full [clear_site $site [list $mixed $same_sign]] \
    [dict create A $mixed B $same_sign]]
}

# status handshake enables, shared by both lanes; the sites are those for which the leaf rule judged the sinks
set sites [clip_sites]
set status [dict get $sites status]
set hold_site [dict get $sites hold]
set ring_site [dict get $sites ring]
set keep_sticky [new_cell sg13g2_xnor2_1 eco1_clear_sample_n $status \
  [dict create A [q {^u_config_ring\.u_clear_sample_sync\.q\$}] B [q {^u_config_ring\.clear_seen_sample\$}]]]
set snapshot_enable [new_cell sg13g2_xnor2_1 eco1_snapshot_enable $status \
  [dict create A [q {^u_config_ring\.u_sample_ack_sync\.q\$}] B [q {^u_config_ring\.sample_request\$}]]]
set hold_enable [new_cell sg13g2_xor2_1 eco1_hold_enable $hold_site \
  [dict create A [q {^u_config_ring\.u_sample_request_sync\.q\$}] B [q {^u_config_ring\.sample_ack\$}]]]
set ring_shift [[[register {^u_config_ring\.shift_seen\$}] findITerm D] getNet]
set ring_load [new_cell sg13g2_nor2b_1 eco1_ring_load $ring_site \
  [dict create A $ring_shift B_N [q {^u_config_ring\.shift_seen\$}]]]

set flops {}
foreach {lane bit index} {h 134 18 v 135 19} {
  set capture "^u_lane_${lane}\\.u_sample_capture\\."

  # clip pulse in the sample capture, from the sample taken into a line
  set site [dict get $sites capture_$lane]
  foreach part {i q} {
    set bits [lmap k {0 1 2 3 4 5 6 7} {q "${capture}sample_${part}\\\[$k\\\]\\\$"}]
    set not_full_$part [not_full_scale eco1_${lane}_$part $site $bits]
  }
  set clip [new_cell sg13g2_nand2_1 eco1_${lane}_clip $site [dict create A $not_full_i B $not_full_q]]
  # the flop of sample_valid resets to 1 and so holds its inverse
  set valid [new_cell sg13g2_inv_1 eco1_${lane}_sample_valid $site [dict create A [q "${capture}sample_valid\\\$"]]]
  set line_ok [new_cell sg13g2_mux2_1 eco1_${lane}_line_ok $site [dict create A0 [q "${capture}line_accepted\\\$"] \
    A1 [q "${capture}u_sweep_done_sync\\.q\\\$"] S [q "${capture}sample_start\\\$"]]]
  set taken [new_cell sg13g2_and3_1 eco1_${lane}_clip_taken $site [dict create A $valid B $line_ok C $clip]]
  set pulse [new_flop [format $::env(ECO1_PULSE_NAME) $lane] [register "${capture}drop_pulse\\\$"] clk_sample \
    $site $taken]

  # sticky bit beside the drop bits: an event in the cycle of a clear counts after it
  set sticky_name [format $::env(ECO1_STICKY_NAME) $lane]
  set sticky_next [new_cell sg13g2_a21o_1 eco1_${lane}_clip_next $status \
    [dict create A2 $keep_sticky B1 [[$pulse findITerm Q] getNet]]]
  set sticky [new_flop $sticky_name [register "^u_config_ring\\.${lane}_drop\\\$"] clk_sample $status $sticky_next]
  [[$::block findInst eco1_${lane}_clip_next] findITerm A1] connect [[$sticky findITerm Q] getNet]

  # snapshot and hold bits of the sample status handshake
  set snapshot_name [format $::env(ECO1_SNAPSHOT_NAME) $index]
  set snapshot_next [new_cell sg13g2_mux2_1 eco1_snapshot_${index}_next $status \
    [dict create A1 [[$sticky findITerm Q] getNet] S $snapshot_enable]]
  set snapshot [new_flop $snapshot_name [register {^u_config_ring\.sample_snapshot\[0\]\$}] clk_sample $status $snapshot_next]
  [[$::block findInst eco1_snapshot_${index}_next] findITerm A0] connect [[$snapshot findITerm Q] getNet]

  set hold_name [format $::env(ECO1_HOLD_NAME) $index]
  set hold_next [new_cell sg13g2_mux2_1 eco1_hold_${index}_next $hold_site \
    [dict create A1 [[$snapshot findITerm Q] getNet] S $hold_enable]]
  set hold [new_flop $hold_name [register {^u_config_ring\.sample_hold\[0\]\$}] clk_ring $hold_site $hold_next]
  [[$::block findInst eco1_hold_${index}_next] findITerm A0] connect [[$hold findITerm Q] getNet]

  # ring bit: the load that took 0 now takes the hold bit
  set ring_bit [register "^u_config_ring\\.ring\\\[$bit\\\]\\\$"]
  set ring_d [$ring_bit findITerm D]
  set shift_or_keep [$ring_d getNet]
  $ring_d disconnect
  new_cell sg13g2_a21o_1 eco1_ring_${bit}_next $ring_site \
    [dict create A1 [[$hold findITerm Q] getNet] A2 $ring_load B1 $shift_or_keep] [new_net eco1_ring_${bit}_next_out]
  $ring_d connect [$::block findNet eco1_ring_${bit}_next_out]

  lappend flops $pulse $sticky $snapshot $hold
}
stitch $flops
note "[llength $::new_cells] cells added: [lmap cell $::new_cells {[$cell getMaster] getName}]"

# chains in their new order, one line a chain, for the scan shift check
set chains_file [open $::env(RESULTS_DIR)/eco1_chains.txt w]
foreach chain $::chains {
  puts $chains_file [lmap flop $chain {$flop getName}]
}
close $chains_file

# placement and route of the changed nets
set fillers [save_fillers]
remove_fillers
note "[llength $fillers] fill cells taken out"
eco_legalise $before
foreach cell $::new_cells {
  lassign [$cell getLocation] x y
  note [format "%s %s at %.2f %.2f um" [$cell getName] [[$cell getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}
set changed [eco_changed_nets $before]
note "[llength $changed] nets changed: [lmap net $changed {$net getName}]"
note "clock leaves that took a new sink: [lsort -unique $::chosen_leaves]"
eco_check_net_names
eco_remove_wires $changed
global_route -end_incremental
route_changed_nets eco1_route $start $changed

# fill
set added [added_cells $before]
set removed [restore_fillers $fillers $added ECO1_FILL_]
note "[llength $added] cells added, [llength $removed] fill cells given way: $removed"
global_connect
check_placement -verbose
close $report

# The database is written before the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
eco_extract $::env(ECO_OUT)
eco_read_parasitics $::env(ECO_OUT)
eco_summary after
puts ECO1_DONE
