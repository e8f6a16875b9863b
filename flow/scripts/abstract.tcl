# ----------------------------------------------------------------------------
# abstract.tcl : LEF and Liberty view of one corner
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

set_routing_layers -signal $::env(LAYERS) -clock $::env(LAYERS)
if {[info exists ::env(ROUTED)]} {
  # Via resistances of the platform's RC settings, which the technology LEF
  # leaves out, so that extraction reads the slews that sign-off reads
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set level $::env(LEVEL)
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $::env(OUTPUT)/${level}_$corner.lib

# The outline, pins and obstructions are the same at every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/$level.lef
}
