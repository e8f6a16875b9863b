# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across both levels, flat
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_open.tcl]

set mode   $::env(MODE)
set corner $::env(CORNER)
set prefix $::env(REPORT_DIR)/flat_${mode}_$corner

report_checks -path_delay max -group_path_count 20 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $prefix.hold.rpt

set setup [worst_slack -max]
set hold  [worst_slack -min]
set figures [format "%-6s %-3s %9.1f %11.1f %9.1f %11.1f" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]

# ============================================================================
# Each level's own figures
# ============================================================================

# The signoff report of a level gives its slack in ns, per mode and corner
# where it has one, else over all of them.
set signoff_corner [dict get {SS slow FF fast} $corner]
set compared {}
foreach entry $::env(LEVEL_REPORTS) {
  lassign [split $entry =] level path
  if {![file exists $path]} {
    error "missing $path"
  }
  set fid [open $path]
  set json [read $fid]
  close $fid
  foreach check {setup hold} {
    set value ""
    foreach key [list ${check}_slack_${mode}_${signoff_corner}_ns ${check}_slack_ns] {
      if {[regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $json -> value]} {
        break
      }
    }
    if {$value eq ""} {
      error "no ${check}_slack figure in $path"
    }
    lappend compared [format "%-8s %-5s %9.1f  (%s)" $level $check [expr {1000.0 * $value}] $key]
  }
}

set fid [open $prefix.txt w]
puts $fid $figures
foreach line $compared {
  puts $fid "  level $line"
}
close $fid
puts $figures
foreach line $compared {
  puts "  level $line"
}

if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "flat_timing: FAIL, $mode $corner has no constrained path"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts [format "flat_timing: FAIL, %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  exit 1
}
puts "flat_timing: PASS, $mode $corner"
