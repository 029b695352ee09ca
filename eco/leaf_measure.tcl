# The chosen leaves measured again on the ECO's final database: each leaf's loads and its slowest clock pin edge
# at the typical corner, on the final extraction (6_final.spef, nominal), at five digits; fails when a leaf has
# more than 8 loads or a clock pin edge of ECO1_LEAF_SLEW or more.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner typ $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set failures 0
set count 0
set channel [open $::env(ECO1_LEAF_CHOICE)]
set leaves {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[lindex $line 0] eq "leaf"} {
    lappend leaves [lindex $line 2]
  } elseif {[lindex $line 0] ne "buffer"} {
    error "ECO1: line not read in $::env(ECO1_LEAF_CHOICE): $line"
  }
}
close $channel
foreach leaf [lsort -unique $leaves] {
  set pins [get_pins -of_objects [get_nets $leaf] -filter "direction==input"]
  set worst 0
  set worst_pin ""
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes typ -digits 5 $pin]
    if {![regexp {\^ ([-0-9.e]+):([-0-9.e]+) v ([-0-9.e]+):([-0-9.e]+)} $text -> r1 r2 f1 f2]} {
      error "ECO1: report_slews of [get_full_name $pin] not read: $text"
    }
    set slew [expr {max($r1, $r2, $f1, $f2)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set ok [expr {$worst < $::env(ECO1_LEAF_SLEW) && [llength $pins] <= 8}]
  puts [format "ECO1 leaf %s: %d loads, slowest clock pin edge at typical %.4f ns at %s: %s" $leaf [llength $pins] \
    $worst $worst_pin [expr {$ok ? "passes" : "FAILS"}]]
  incr count
  if {!$ok} {
    incr failures
  }
}
if {!$count} {
  error "ECO1: no leaf in $::env(ECO1_LEAF_CHOICE)"
}
puts "ECO1 leaves measured: $count, failing: $failures"
if {!$failures} {
  puts ECO1_LEAF_MEASURE_PASS
}
