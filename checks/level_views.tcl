# ----------------------------------------------------------------------------
# level_views.tcl : netlist and estimated parasitics of one database
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7
source $kit/liberty_suppressions.tcl

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $kit/lib/NLDM/$macro.lib
}
foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}

read_db $::env(INPUT)
source $kit/setRC.tcl

# The flow builds and judges its clock trees with clock wires on M5 (19
# ohm/um); the platform's setting (51 ohm/um) would add about 100 ps to a
# top-level tree in these estimates.
set_wire_rc -clock -layer M5

# Physical cells carry no function and are left out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# Placement-based parasitics stand in until the level is routed and extracted
estimate_parasitics -placement -spef_file $::env(SPEF)
