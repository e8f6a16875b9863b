# ----------------------------------------------------------------------------
# clock_tree.tcl : clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/reporting.tcl
source $::env(PROJECT)/flow/scripts/placing.tcl

set reports $::env(REPORTS)
set_routing_layers -signal $::env(LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5
# with 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/$::env(LEVEL)/clock_tree.tcl

# Port budgets count from the mean clock arrival once the tree stands. The
# constraints create the clocks again, so they are propagated once more.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# With two corners loaded, min and max mix the corners, so each is read alone
foreach view $corners {
  report_clock_skew -scenes $view -digits 1 > $reports/cts_skew_$view.rpt
  report_clock_latency -scenes $view -digits 1 > $reports/cts_latency_$view.rpt
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 0
# With HOLD_CORNERS set, hold is repaired after the database is written,
# in a session for each corner (hold_sessions.tcl).
if {![info exists ::env(HOLD_CORNERS)]} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
}
global_connect
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
estimate_parasitics -placement
report_stage $reports/cts_timing.txt

write_db $::env(OUTPUT)

if {[info exists ::env(HOLD_CORNERS)]} {
  source $::env(PROJECT)/flow/scripts/hold_sessions.tcl
  run_hold_sessions placement
}
