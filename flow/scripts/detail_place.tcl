# ----------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/placing.tcl

set_routing_layers -signal $::env(LAYERS) -clock $::env(LAYERS)

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# The synthesised netlist has one tie cell for the whole block; each load gets
# its own beside it.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# A buffer at every port keeps the outside driver and load off the internal
# nets, such as the reset tree behind rst_n.
buffer_ports
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
