# ----------------------------------------------------------------------------
# hold_repair.tcl : hold repair with one corner loaded
# ----------------------------------------------------------------------------
# With the slow and the fast corner loaded in one session, OpenSTA gives a
# divided clock the slow corner's latency up to its divider at the fast
# corner too, so the capture edge of clk_half and clk_qtr comes late there
# and repair buffers hold misses that a session of one corner, like
# sign-off's, does not have. On run U4's tree one scan path between two
# clk_half flip-flops had its capture edge 45.9 ps later at FF with both
# corners loaded than with FF alone. Most of the top's hold misses after the
# tree are real at FF alone, though: run W's FF session found 6,176
# endpoints (worst -71.7 ps) and inserted 10,324 buffers, against 10,846 in
# run U4's two-corner repair.
#
# A stage script that has written its database runs this once for each
# corner of HOLD_CORNERS, each in a session of its own (run_hold_sessions in
# hold_sessions.tcl). The database is read and written in place.
#   STAGE_KIND  placement: estimate from placement, detailed placement after
#               global:    estimate from global routes, incremental routing
#   LAST        1 in the last session: antenna repair after global routing

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/reporting.tcl
source $::env(PROJECT)/flow/scripts/core_latency.tcl

set reports $::env(REPORTS)
set kind    $::env(STAGE_KIND)
set_routing_layers -signal $::env(LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

if {$kind eq "global"} {
  if {![grt::have_routes]} {
    error "hold_repair: no global routes in $::env(INPUT)"
  }
  set_global_routing_layer_adjustment $::env(LAYERS) 0.25
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

# clk_core_tree starts at the core gate in the flow constraints. Without the
# trunk's latency in front of it, hold from clk_core_tree into the divided
# clocks read about 100 ps worse than sign-off reads it (the other way
# round, 100 ps better), and the session buffered scan paths into the merge
# that pass at sign-off. With one corner loaded the latency is that corner's.
set_core_tree_latency

puts [format "hold_repair: corner %s, hold before %.1f ps, setup %.1f ps" \
  $corner [worst_slack -min] [worst_slack -max]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
global_connect
detailed_placement
# Mirroring after global routing would move the pins of most cells
if {$kind ne "global"} {
  optimize_mirroring
}
check_placement -verbose

if {$kind eq "global"} {
  global_route -end_incremental \
    -congestion_report_file $reports/$::env(STAGE)_congestion_hold_$corner.rpt
  if {$::env(LAST)} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
    check_antennas -report_file $reports/$::env(STAGE)_antennas.rpt
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts [format "hold_repair: corner %s, hold after %.1f ps, setup %.1f ps" \
  $corner [worst_slack -min] [worst_slack -max]]
report_stage $reports/$::env(STAGE)_timing_$corner.txt
write_db $::env(OUTPUT)
