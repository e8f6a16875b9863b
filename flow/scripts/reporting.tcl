# ----------------------------------------------------------------------------
# reporting.tcl : functional paths and stage timing summaries
# ----------------------------------------------------------------------------

# Start and end points of the functional paths. Test ports are held static in
# the functional mode, so paths that start or end on them are left out.
proc functional_points {} {
  set from [all_registers -clock_pins]
  foreach port [all_inputs] {
    if {![regexp {^(test_mode|scan_|clk_)} [get_full_name $port]]} {
      lappend from $port
    }
  }
  set to [all_registers -data_pins]
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend to $port
    }
  }
  return [list $from $to]
}

# Setup and hold summary of a stage, all paths and functional ones
proc report_stage {file} {
  lassign [functional_points] from to
  set out [open $file w]

  # A later search frees the paths of the one before, so the slack is read at once
  set paths [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack]
  set functional_wns [get_property [lindex $paths 0] slack]
  puts $out [format "setup_wns_ps      %.1f" [worst_slack -max]]
  puts $out [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
  puts $out [format "functional_wns_ps %.1f" $functional_wns]
  puts $out [format "hold_wns_ps       %.1f" [worst_slack -min]]
  close $out
  report_checks -path_delay max -group_path_count 10 -digits 1 -from $from -to $to \
    > [file rootname $file].rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 >> [file rootname $file].rpt
  report_checks -path_delay max -group_path_count 3 -digits 1 >> [file rootname $file].rpt
}
