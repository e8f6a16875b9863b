# ----------------------------------------------------------------------------
# report.tcl : placed timing, size and congestion
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/reporting.tcl

set reports $::env(REPORTS)
set_routing_layers -signal $::env(LAYERS) -clock $::env(LAYERS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/timing.rpt.tmp
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/timing.rpt.tmp

# Worst paths with their logic depth, for reading against the RTL: all paths,
# then the functional ones
proc write_paths {file title paths} {
  puts $file $title
  puts $file [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
  foreach path $paths {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    puts $file [format "%-9.1f %-6d %-60s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $file ""
}

lassign [functional_points] functional_from functional_to
set depth_file [open $reports/paths.txt w]
write_paths $depth_file "All paths" \
  [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack]

# A later search frees the paths of the one before, so each list is written
# and read out at once.
set functional_paths [find_timing_paths -path_delay max -group_path_count 60 -sort_by_slack \
  -from $functional_from -to $functional_to]
set functional_wns [get_property [lindex $functional_paths 0] slack]
write_paths $depth_file "Functional paths" $functional_paths
close $depth_file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  -from $functional_from -to $functional_to >> $reports/timing.rpt.tmp

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells 0
set flops 0
set slvt  0
set area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set area [expr {$area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(LAYERS) 0.25
tee -variable route_log {global_route -allow_congestion -verbose}
set overflow [expr {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> total] ? $total : "unknown"}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps      %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps      %.1f" [sta::total_negative_slack -max]]
puts $summary [format "functional_wns_ps %.1f" $functional_wns]
puts $summary [format "hold_wns_ps       %.1f" [worst_slack -min]]
puts $summary [format "cells             %d" $cells]
puts $summary [format "flip_flops        %d" $flops]
puts $summary [format "slvt_pct          %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $summary [format "cell_area_um2     %.0f" $area]
puts $summary [format "macro_area_um2    %.0f" $macro_area]
puts $summary [format "core_area_um2     %.0f" $core_area]
puts $summary [format "utilisation_pct   %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $summary [format "route_overflow    %s" $overflow]
close $summary

file rename -force $reports/timing.rpt.tmp $reports/timing.rpt
