# route-time adjustments
# Less demand on Metal2 and Metal3 keeps detailed routing away from the crowded pin layers. Global route
# and the ECO rounds read this file.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# no vertical routing over the SRAMs
# The SRAM abstracts leave narrow Metal4 gaps between their supply straps, which global route counts as
# capacity but the detailed router cannot use, so its guides crossed the macros and the routed nets went
# round them. Closing Metal2 to Metal4 over each macro's inner area makes the guides, the parasitics
# estimated from them and the repair at global route take the way round.
# The strip along the pin face stays open for pin access.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [$box yMin]
  set high [$box yMax]
  if {[$inst getOrient] in {R0 MY}} {
    set low [expr {$low + [ord::microns_to_dbu 10]}]
  } else {
    set high [expr {$high - [ord::microns_to_dbu 10]}]
  }
  set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $low] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $high]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
