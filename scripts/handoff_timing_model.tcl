# one corner per session: with several corners loaded, the fast model was written with slow delays
foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)

# SPEF before propagated clocks, since the other order crashes OpenROAD's arrival query on this database
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation

write_timing_model -library_name $::env(LIBRARY) $::env(RAW_MODEL)

set facts [open $::env(FACTS) w]

# pad cell of each signal port, and the supply ports
set pad_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $facts "SUPPLY [$bterm getName] [$bterm getSigType]"
    continue
  }
  if {[$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match PAD* [$master getType]]} {
      puts $facts "PAD [$bterm getName] [$master getName]"
      dict set pad_pins [$bterm getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# load axis of each output's tables
set text [read [set raw [open $::env(RAW_MODEL)]]]
close $raw
set outputs [lmap port [get_ports * -filter "direction == output"] { get_full_name $port }]
set axes {}
foreach port $outputs {
  set at [string first "pin(\"$port\")" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> axis]} {
    error "no load axis at $port in $::env(RAW_MODEL)"
  }
  foreach load [split [string map {" " ""} $axis] ,] {
    dict lappend axes [expr {double($load)}] $port
  }
}

# The model writer counts the output arcs from the ideal clock edge, with the board driver that the SDC puts ahead
# of each clock pad inside, writes no early delays, and times clk_out against its own generated clock. The arcs are
# measured again below from the clock pads, early and late and without derates, as the output window measures them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

# clock pins
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {![dict exists $pad_pins $port] || [get_property [get_ports $port] direction] ne "input"} continue
  set pin [get_pins [dict get $pad_pins $port]]
  puts $facts [format "CLOCK_PIN %s %s %.5f %.5f %.5f %.5f" $port \
    [join [lmap edge [$clock waveform] { format %.5f [expr {$edge * 1e9}] }]] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# outputs at each load of their tables
foreach load [lsort -real [dict keys $axes]] {
  set_load $load [all_outputs]
  # A full timing update ahead of the property queries, which crashed OpenROAD without it.
  sta::worst_slack_cmd max
  foreach port [dict get $axes $load] {
    set pin [get_pins [dict get $pad_pins $port]]
    puts $facts "OUTPUT $port $load [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
      slew_max_rise slew_max_fall slew_min_rise slew_min_fall} { format %.5f [get_property $pin $property] }]"
  }
}
close $facts
puts "HANDOFF_MODEL_DONE"
