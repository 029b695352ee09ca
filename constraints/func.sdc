# functional mode: test_mode and scan_en at 0

# clocks
create_clock -name clk_core -period 8.33 [get_ports clk_core]
create_clock -name clk_sample -period 10.0 [get_ports clk_sample]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# the recorder clock is clk_sample inverted and forwarded, so the data on out_* is timed against its pin
create_generated_clock -name clk_out -source [get_ports clk_sample] -divide_by 1 -invert [get_ports clk_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# functional mode holds the scan enable and the test clock and reset bypasses off
set_case_analysis 0 [get_ports test_mode]
# functional mode never shifts the scan chains
set_case_analysis 0 [get_ports scan_en]
# scan data inputs
# With scan_en at 0 every scan flop's SCE pin is 0, so its internal multiplexer passes D and SCD is never
# captured (the cell's function is SCE ? SCD : D; signoff's equivalence check proves the final netlist equal
# to the synthesized one with scan_en at 0). The cells' SCD checks carry no condition on SCE, so the case
# analysis above does not remove them, and they would hold the chains, which the shift mode times, to the
# functional periods and the crossing bounds. They are bounded by the shift period instead; their hold
# checks stay. The pins exist only once scan is inserted at the floorplan.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  set_max_delay 40.0 -ignore_clock_latency -to $scan_data_pins
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# sample inputs
set sample_inputs [get_ports {h_valid h_i[*] h_q[*] v_valid v_i[*] v_q[*]}]
set_input_delay -clock clk_sample -min 1.5 $sample_inputs
set_input_delay -clock clk_sample -max 5.0 $sample_inputs

# recorder outputs
set recorder_outputs [get_ports {out_valid out_data[*]}]
set_output_delay -clock clk_out -min -1.0 $recorder_outputs
set_output_delay -clock clk_out -max 4.5 $recorder_outputs

# ring port
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_shift ring_din}]
set_input_delay -clock clk_ring -max 18.0 [get_ports {ring_shift ring_din}]
set_output_delay -clock clk_ring -min 0.0 [get_ports {ring_dout ring_alert}]
set_output_delay -clock clk_ring -max 16.0 [get_ports {ring_dout ring_alert}]

# chip reset
# rst_n is asynchronous and only reaches the reset synchronizers, so it is bounded and not hold-checked
set_max_delay 8.33 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous input, no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# crossings between the asynchronous domains
# Every crossing ends in a two-flop synchronizer or is data held stable under one (Gray pointers, metadata queue,
# shadow and status registers). Each path is bounded to the period of the faster clock of the pair, or to the ring
# period where status data is held for at least two ring cycles under its request toggle, and its hold check is
# dropped.
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Gray slot pointer and packer buffer words read under it, bounded to the core period
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
# shadow registers into the core copy, stable while copied
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# soft reset bits and status clear toggle into the sample domain
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_sample]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_sample]
# status snapshots and handshake toggles into the ring domain, bounded to the ring period: a snapshot is held for
# at least two ring cycles under its request toggle before the ring takes it
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# status snapshots and handshake toggles from the sample domain, held as above
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_ring]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_ring]
