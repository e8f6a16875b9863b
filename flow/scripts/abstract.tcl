# ----------------------------------------------------------------------------
# abstract.tcl : partition LEF and Liberty view of one corner
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

set_routing_layers -signal $::env(LAYERS) -clock $::env(LAYERS)
if {[info exists ::env(ROUTED)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name tm_port_$corner -cell_name tm_port \
  $::env(OUTPUT)/tm_port_$corner.lib

# The outline, pins and obstructions are the same at every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/tm_port.lef
}
