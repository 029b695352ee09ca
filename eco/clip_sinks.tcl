# The first ECO's new clock sinks: each new register's name, the release register whose kind, reset and scan
# enable it takes, its clock in functional mode and its site. The edit (clip_status.tcl) and the leaf rule
# (clock_leaves.tcl) both read them from here, so that the leaf is judged for the site where the edit puts the
# register. Needs eco_cells.tcl (register, centre_of).
proc clip_sites {} {
  set sites [dict create]
  dict set sites status [centre_of {{^u_config_ring\.[hv]_drop\$} {^u_config_ring\.sample_snapshot\[[01]\]\$}}]
  dict set sites hold [centre_of {{^u_config_ring\.sample_hold\[[01]\]\$}}]
  dict set sites ring [centre_of {{^u_config_ring\.ring\[13[45]\]\$}}]
  foreach lane {h v} {
    dict set sites capture_$lane [centre_of [list "^u_lane_${lane}\\.u_sample_capture\\.sample_\[iq\]\\\["]]
  }
  return $sites
}

# one list {name reference clock site} a sink, in the order in which the edit adds them
proc clip_sinks {} {
  set sites [clip_sites]
  set sinks {}
  foreach {lane index} {h 18 v 19} {
    lappend sinks [list [format $::env(ECO1_PULSE_NAME) $lane] \
      [register "^u_lane_${lane}\\.u_sample_capture\\.drop_pulse\\\$"] clk_sample [dict get $sites capture_$lane]]
    lappend sinks [list [format $::env(ECO1_STICKY_NAME) $lane] \
      [register "^u_config_ring\\.${lane}_drop\\\$"] clk_sample [dict get $sites status]]
    lappend sinks [list [format $::env(ECO1_SNAPSHOT_NAME) $index] \
      [register {^u_config_ring\.sample_snapshot\[0\]\$}] clk_sample [dict get $sites status]]
    lappend sinks [list [format $::env(ECO1_HOLD_NAME) $index] \
      [register {^u_config_ring\.sample_hold\[0\]\$}] clk_ring [dict get $sites hold]]
  }
  return $sinks
}
