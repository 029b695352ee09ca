# constraints against the built tree
# The SDC is read again once the tree exists, so that delays taken against the mean register arrival follow it.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# forwarded clock delay
# The recorder's window needs the clock to clk_out later than the data to out_*, so delay cells go
# between the forwarding inverter and its pad. Their count is set from c - d, measured one corner at a time.
set block [ord::get_db_block]
set pad_input [[$block findInst pad_clk_out] findITerm c2p]
set pin_box [$pad_input getBBox]
set core [$block getCoreArea]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set x [expr {min(max([$pin_box xCenter], [$core xMin] + $margin), [$core xMax] - $margin)}]
set y [expr {min(max([$pin_box yCenter], [$core yMin] + $margin), [$core yMax] - $margin)}]
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
foreach cell $::env(CLOCK_OUT_DELAY_CELLS) {
  insert_buffer -net [[$pad_input getNet] getName] -buffer_cell $cell -location $location \
    -buffer_name clk_out_delay -net_name clk_out_delayed
}

# Two corners in one session give a generated clock a mixed latency, so the recorder outputs would
# show false hold misses. They are left out of repair and judged by report_cts.tcl instead.
set_false_path -to [get_ports {out_valid out_data[*]}]
estimate_parasitics -placement

# core clock trunk
# The trunk runs from the southwest pad towards the trellis regions, so its first buffer stages get
# double width and spacing. Each such wire costs about four tracks, which rules out the lower levels.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set level_nets [list [[[$block findInst pad_clk_core] findITerm p2c] getNet]]
set trunk_nets {}
for {set level 0} {$level < $::env(CLOCK_TRUNK_LEVELS) && [llength $level_nets]} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    set buffers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        incr sinks
      }
    }
    if {![llength $buffers] || $sinks > 2} {
      continue
    }
    lappend trunk_nets $net
    foreach inst $buffers {
      set output [[$inst getMaster] findMTerm X]
      lappend next_nets [[$inst getITerm $output] getNet]
    }
  }
  set level_nets $next_nets
}
set trunk_length 0
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set box [$net getTermBBox]
  set trunk_length [expr {$trunk_length + [$box dx] + [$box dy]}]
}
puts [format "clock trunk: %d nets, %.0f um of half-perimeter, rule clock_trunk" [llength $trunk_nets] \
  [expr {$trunk_length / double([$block getDbUnitsPerMicron])}]]

# clock branch balance
source $::env(FLOW_DIR)/hooks/balance_clocks.tcl
split_clock_fanout {pad_clk_core/p2c u_clk_sample_mux.u_cell/X u_clk_ring_mux.u_cell/X} 8
estimate_parasitics -placement
# The sample tree is deeper than the core tree, so even from the pad its registers come after the latest
# clk_core register in shift. The clk_core window then ends at the latest of them, which keeps both modes
# inside one window at the cost of some insertion.
set shift_latest [mux_tap u_clk_sample_mux.u_cell clk_sample A0 A1 $::env(CLOCK_CORE_WINDOW)]
set shift_latest [expr {max($shift_latest, [mux_tap u_clk_ring_mux.u_cell clk_ring A0 A1 $::env(CLOCK_CORE_WINDOW)])}]
puts [format "clock balance clk_core: registers of other clocks in shift up to %.3f ns" $shift_latest]
balance_clock clk_core pad_clk_core/p2c $::env(CLOCK_CORE_WINDOW) $shift_latest
balance_clock clk_sample u_clk_sample_mux.u_cell/X $::env(CLOCK_SAMPLE_WINDOW)
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
