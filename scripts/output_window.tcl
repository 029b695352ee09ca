foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(SET_RC)
# Clock nets get no estimated parasitics while their clocks are ideal, so the clocks are propagated before
# the estimate. A SPEF is read before they are (the other order crashes OpenROAD's arrival query).
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The window is a relation on one die, so the delays are taken without the SDC's on-chip variation derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
# A full timing update ahead of the first property query: without it, an arrival query on the routed
# database with its SPEF crashed OpenROAD.
report_worst_slack -max

# All times count from the clk_sample edge at its pad, so the board driver's delay drops out.
set root [get_pins pad_clk_sample/pad]
set root_rise [get_property $root arrival_max_rise]
set root_fall [get_property $root arrival_max_fall]

# forwarded clock, rising at the recorder on the falling edge of clk_sample
set clock_pin [get_pins pad_clk_out/pad]
puts [format "CLOCK pin %s late %.4f early %.4f" [get_full_name $clock_pin] \
  [expr {[get_property $clock_pin arrival_max_rise] - $root_fall}] \
  [expr {[get_property $clock_pin arrival_min_rise] - $root_fall}]]

# data, either transition, launched on the rising edge
foreach pin [get_pins {pad_out_valid/pad pad_out_data_*/pad}] {
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $root_rise}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $root_rise}]
  puts [format "DATA pin %s late %.4f early %.4f" [get_full_name $pin] $late $early]
}
puts "OUTPUT_WINDOW_DONE"
