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

write_timing_model -library_name $::env(LIBRARY) $::env(MODEL)
puts "HANDOFF_MODEL_DONE"
