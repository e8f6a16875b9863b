# ----------------------------------------------------------------------------
# global_route.tcl : global routing, repair and antennas
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/reporting.tcl

set reports $::env(REPORTS)
set_routing_layers -signal $::env(LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(LAYERS) 0.25
# GRT_ADJUSTMENTS gives single layers more: at the top nearly all of the
# first detailed routing pass's violations were on M2 (run W), so global
# routing keeps more of M2 and M3 free for pin access.
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
# REPAIR_DESIGN_ARGS adds margins: the top's routed merge lines came out up
# to 81 ps over the 320 ps slew limit at sign-off (run W).
repair_design {*}[expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]
# At the top nearly all of the violating endpoints are scan_en's, which the
# flow constraints time at the functional clock and sign-off holds constant,
# and repair on them had not finished after 25 minutes (run W).
# GRT_SETUP_REPAIR=functional leaves scan_en and test_mode out while setup
# is repaired, and 0 leaves setup to the stage before.
set setup_repair [expr {[info exists ::env(GRT_SETUP_REPAIR)] ? $::env(GRT_SETUP_REPAIR) : 1}]
if {$setup_repair eq "functional"} {
  set test_ports [get_ports {scan_en test_mode}]
  set_false_path -from $test_ports
  repair_timing -setup -setup_margin 0
  unset_path_exceptions -from $test_ports
} elseif {$setup_repair} {
  repair_timing -setup -setup_margin 0
}
# With HOLD_CORNERS set, hold and antennas are repaired after the database
# is written, in a session for each corner (hold_sessions.tcl).
if {![info exists ::env(HOLD_CORNERS)]} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
if {![info exists ::env(HOLD_CORNERS)]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $reports/grt_antennas.rpt
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage $reports/grt_timing.txt

write_db $::env(OUTPUT)

if {[info exists ::env(HOLD_CORNERS)]} {
  source $::env(PROJECT)/flow/scripts/hold_sessions.tcl
  run_hold_sessions global
}
