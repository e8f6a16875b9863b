# ----------------------------------------------------------------------------
# eco_extract.tcl : parasitics of the routed database for a repair
# ----------------------------------------------------------------------------

# Extraction rewrites the wires that it reads and drops the router's patches,
# after which the router finds pins of untouched nets unconnected (DRT-0206).
# This session therefore writes only the SPEF, never the database.
read_db $::env(INPUT)

# Via resistances and rules as in final.tcl
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
