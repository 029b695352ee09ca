foreach path $::env(LIBERTY) {
  read_liberty $path
}
if {$::env(DATABASE) ne ""} {
  read_db $::env(DATABASE)
} else {
  read_verilog $::env(NETLIST)
  link_design baq_chip
}
read_sdc $::env(SDC)
# Clock nets get no estimated parasitics while their clocks are ideal, so the clocks are propagated before
# the estimate. A SPEF is read before they are (the other order crashes OpenROAD's arrival query).
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} elseif {$::env(DATABASE) ne ""} {
  set_propagated_clock [all_clocks]
  source $::env(SET_RC)
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
}

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation
report_power -digits 5
puts "NETLIST_POWER_DONE"
