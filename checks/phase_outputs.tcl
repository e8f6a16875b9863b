# ----------------------------------------------------------------------------
# phase_outputs.tcl : phase outputs against both clock references
# ----------------------------------------------------------------------------

source flow/scripts/open.tcl
estimate_parasitics -placement

foreach port {mw_phase rel_phase sch_phase} {
  report_checks -to [get_ports $port] -path_delay max -group_path_count 4 -format end
  report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded
}
