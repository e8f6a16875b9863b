# ----------------------------------------------------------------------------
# clock_report.tcl : insertion, skew and related-clock arrivals, flat
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_open.tcl]

set corner   $::env(CORNER)
set failures {}

# Arrivals are read without the on-chip variation derates, so that the
# early and late figures of one pin come from the same delays.
unset_timing_derate

# ============================================================================
# Limits (ps)
# ============================================================================

set insertion_limit(clk_core) 590
set insertion_limit(clk_half) 700
set insertion_limit(clk_qtr)  700
set skew_limit                100
set crossing_limit            100
set related_clocks            {clk_core clk_half clk_qtr}

# A leaf net of a built tree drives a few dozen clock pins. One that drives
# more than this has no tree below it.
set leaf_limit 100

# ============================================================================
# Clock pins
# ============================================================================

# Every flip-flop clock pin, and every macro pin that a clock reaches
set sinks [all_registers -clock_pins]
foreach macro $::env(MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend sinks $pin
      }
    }
  }
}

set sinks [lsort -unique $sinks]

# ============================================================================
# Clock tree present
# ============================================================================

array set fanout {}
foreach pin $sinks {
  incr fanout([get_full_name [get_nets -of_objects $pin]])
}
set widest 0
foreach net [array names fanout] {
  if {$fanout($net) > $widest} {
    set widest     $fanout($net)
    set widest_net $net
  }
}
if {$widest > $leaf_limit} {
  lappend failures "no clock tree: net $widest_net drives $widest clock pins"
}

# ============================================================================
# Insertion delay and skew per clock
# ============================================================================

array set early {}
array set late  {}
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set clock [get_full_name $clocks]
  set early($name) [get_property $pin arrival_min_rise]
  set late($name)  [get_property $pin arrival_max_rise]
  lappend members($clock) $name
}
if {$unclocked} {
  lappend failures "$unclocked clock pins have no clock or more than one"
}

set summary {}
lappend summary "Insertion delay and skew at $corner (ps)"
lappend summary [format "  %-10s %7s %8s %8s %8s %8s  %s" clock sinks min max skew limit result]
foreach clock [lsort [array names members]] {
  set low  1e30
  set high -1e30
  foreach name $members($clock) {
    if {$early($name) < $low} {
      set low $early($name)
      set first $name
    }
    if {$late($name) > $high} {
      set high $late($name)
      set last $name
    }
  }
  set skew [expr {$high - $low}]
  set limit [expr {[info exists insertion_limit($clock)] ? $insertion_limit($clock) : "-"}]
  set result pass
  if {$limit ne "-" && $high > $limit} {
    set result fail
    lappend failures [format "%s insertion %.1f ps at %s, over %d ps" $clock $high $last $limit]
  }
  if {$skew > $skew_limit} {
    set result fail
    lappend failures [format "%s skew %.1f ps between %s and %s, over %d ps" $clock $skew $first $last $skew_limit]
  }
  lappend summary [format "  %-10s %7d %8.1f %8.1f %8.1f %8s  %s" \
    $clock [llength $members($clock)] $low $high $skew $limit $result]
}
foreach clock [concat $related_clocks clk_reg] {
  if {![info exists members($clock)]} {
    lappend failures "clock $clock reaches no register"
  }
}

# ============================================================================
# Paths between related clocks
# ============================================================================

# Each endpoint of a crossing is taken with the startpoint of its worst
# setup path and of its worst hold path, and every pair of registers once.
set rows {}
foreach launch $related_clocks {
  foreach capture $related_clocks {
    if {$launch eq $capture} {
      continue
    }
    set count 0
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $paths {
        # A register path starts at the output of its flip-flop or macro, so
        # the launch arrival is read at that cell's own clock pin.
        set start ""
        set origin [get_property $path startpoint]
        if {![get_property $origin is_port]} {
          foreach pin [get_pins -of_objects [get_cells -of_objects $origin]] {
            if {[info exists late([get_full_name $pin])]} {
              set start [get_full_name $pin]
              break
            }
          }
        }
        set target [$path target_clk_path]
        if {$start eq "" || $target eq "NULL"} {
          continue
        }
        set end [get_full_name [$target pin]]
        if {![info exists late($end)]} {
          continue
        }
        if {[info exists seen($start,$end)]} {
          continue
        }
        set seen($start,$end) 1
        set difference [expr {$late($start) - $late($end)}]
        lappend rows [list $launch $capture $delay $start $end $late($start) $late($end) $difference \
          [expr {abs($difference)}]]
        incr count
      }
    }
    set crossings($launch,$capture) $count
  }
}

set table [open $::env(REPORT_DIR)/related_paths_$corner.txt w]
puts $table [format "%-9s %-9s %-5s %9s %9s %9s  %s -> %s" \
  launch capture check at_launch at_capture difference startpoint endpoint]
foreach row [lsort -real -decreasing -index 8 $rows] {
  lassign $row launch capture delay start end at_launch at_capture difference
  puts $table [format "%-9s %-9s %-5s %9.1f %9.1f %9.1f  %s -> %s" \
    $launch $capture $delay $at_launch $at_capture $difference $start $end]
}
close $table

lappend summary ""
lappend summary "Clock arrival at both ends of paths between related clocks at $corner (ps)"
lappend summary [format "  %-9s %-9s %7s %11s %8s  %s" launch capture paths "worst diff" limit result]
foreach launch $related_clocks {
  foreach capture $related_clocks {
    if {$launch eq $capture || $crossings($launch,$capture) == 0} {
      continue
    }
    set worst 0.0
    foreach row $rows {
      if {[lindex $row 0] eq $launch && [lindex $row 1] eq $capture && abs([lindex $row 7]) > abs($worst)} {
        set worst [lindex $row 7]
      }
    }
    set result [expr {abs($worst) > $crossing_limit ? "fail" : "pass"}]
    if {$result eq "fail"} {
      lappend failures [format "%s to %s: arrivals differ by %.1f ps, over %d ps" $launch $capture $worst $crossing_limit]
    }
    lappend summary [format "  %-9s %-9s %7d %11.1f %8d  %s" \
      $launch $capture $crossings($launch,$capture) $worst $crossing_limit $result]
  }
}
foreach pair {clk_core,clk_half clk_half,clk_core clk_core,clk_qtr clk_qtr,clk_core} {
  if {$crossings($pair) == 0} {
    lappend failures "no register path from [string map {, " to "} $pair]"
  }
}

lappend summary ""
lappend summary "Worst entries"
set shown 0
foreach row [lsort -real -decreasing -index 8 $rows] {
  lassign $row launch capture delay start end at_launch at_capture difference
  lappend summary [format "  %-9s %-9s %8.1f %8.1f %8.1f  %s -> %s" \
    $launch $capture $at_launch $at_capture $difference $start $end]
  if {[incr shown] == 10} {
    break
  }
}

# ============================================================================
# Verdict
# ============================================================================

set text [join $summary "\n"]
puts $text
set file [open $::env(REPORT_DIR)/clock_report_$corner.txt w]
puts $file $text
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

if {[llength $failures]} {
  foreach failure $failures {
    puts "clock_report: FAIL, $failure"
  }
  exit 1
}
puts "clock_report: PASS at $corner"
