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

# Endpoints of setup and hold paths, each with the clock pin of its check
foreach launch $related_clocks {
  foreach capture $related_clocks {
    if {$launch eq $capture} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set key [list [get_full_name $pin] $capture]
      set endpoint($key) $pin
      lappend launched($key) $launch
      set target [$path target_clk_path]
      if {$target ne "NULL"} {
        set capture_pin($key) [$target pin]
      }
    }
  }
}

# The clocks of an input port's delays, read from the arrival tags at the
# port, because OpenSTA gives a port no clock property and a search from the
# port keeps only the worst clock at each endpoint. A tag that can't be read
# stops the check.
proc input_clocks {pin} {
  if {![info exists ::input_clocks([get_full_name $pin])]} {
    set clocks {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set tag [[$paths next] tag]
          if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) [v^] clk_src } $tag -> clock]} {
            error "input_clocks: can't read tag '$tag' at [get_full_name $pin]"
          }
          lappend clocks $clock
        }
        $paths finish
      }
    }
    set ::input_clocks([get_full_name $pin]) [lsort -unique $clocks]
  }
  return $::input_clocks([get_full_name $pin])
}

# The register pin that an input port's delay for a clock counts from. The
# SDC gives the delays of the tile's inputs with at_mean_arrival (sign-off's
# SDC helpers), which names the register nearest the clock's mean arrival as
# the reference pin and notes it in ::clock_arrival::chosen; the helpers'
# wrapper of set_input_delay notes each port and clock that got a reference
# pin in ::clock_arrival::referenced. A port whose delay for the clock has
# no reference pin, or a clock with no chosen register or more than one,
# gives no pin, and the port is then not compared.
proc reference_pin {port clock} {
  if {![info exists ::clock_arrival::referenced]
      || ![dict exists $::clock_arrival::referenced $port]} {
    return ""
  }
  set found 0
  foreach key [dict keys [dict get $::clock_arrival::referenced $port]] {
    if {[get_name [lindex [split $key ,] 0]] eq $clock} {
      set found 1
    }
  }
  if {!$found} {
    return ""
  }
  set pins [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $pins] != 1} {
    return ""
  }
  return $::clock_arrival::chosen([lindex $pins 0])
}

# One row a pair of clock pins, counted once
proc add_pair {launch capture start target at_launch at_capture} {
  if {[info exists ::compared($start,$target)]} {
    return
  }
  set ::compared($start,$target) 1
  set difference [expr {$at_launch - $at_capture}]
  lappend ::rows [list $launch $capture $start $target $at_launch $at_capture $difference [expr {abs($difference)}]]
}

# Launching clock pins in the fan-in of each endpoint
set rows {}
foreach key [lsort [array names endpoint]] {
  lassign $key end capture
  if {![info exists capture_pin($key)]} {
    lappend failures "$end ($capture) not compared: its check has no capture clock pin"
    continue
  }
  set target [get_full_name $capture_pin($key)]
  if {[llength [get_property $capture_pin($key) clocks]] != 1} {
    lappend failures "$end ($capture) not compared: capture clock pin $target has no clock or more than one"
    continue
  }
  set at_capture [get_property $capture_pin($key) arrival_max_rise]
  set traced {}

  foreach pin [get_fanin -to $endpoint($key) -flat -startpoints_only] {
    set start [get_full_name $pin]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
    set port [get_property $pin is_port]
    if {$port && ![llength $clocks]} {
      set clocks [input_clocks $pin]
    }
    set crossing {}
    foreach clock $clocks {
      if {$clock in $related_clocks && $clock ne $capture} {
        lappend crossing $clock
      }
    }

    # Constants start no path
    if {![llength $clocks]} {
      if {!$port && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend failures "$end ($capture) not compared: startpoint $start has no clock"
      }
      continue
    }
    if {![llength $crossing]} {
      continue
    }
    if {$port} {
      # A port is compared at the reference pin of its delay
      lappend traced {*}$crossing
      set unreferenced {}
      foreach launch $crossing {
        set reference [reference_pin $pin $launch]
        if {$reference eq ""} {
          lappend unreferenced $launch
          continue
        }
        add_pair $launch $capture "$start@[get_full_name $reference]" $target \
          [get_property $reference arrival_max_rise] $at_capture
      }
      if {[llength $unreferenced]} {
        lappend failures "$start ([join $unreferenced ", "]) to $end ($capture) not compared:\
 a port has no clock pin, and its delay no reference pin"
      }
      continue
    }
    if {[llength $clocks] != 1} {
      lappend failures "$start to $end not compared: the startpoint has more than one clock"
      continue
    }

    set launch [lindex $clocks 0]
    lappend traced $launch
    add_pair $launch $capture $start $target [get_property $pin arrival_max_rise] $at_capture
  }

  # The fan-in must hold every clock that timing found on this endpoint
  foreach launch [lsort -unique $launched($key)] {
    if {$launch ni $traced} {
      lappend failures "$end ($capture) not compared: no $launch clock pin found in its fan-in"
    }
  }
}
set rows [lsort -real -decreasing -index 7 $rows]

set table [open $::env(REPORT_DIR)/related_paths_$corner.txt w]
puts $table [format "%-9s %-9s %9s %9s %9s  %s -> %s" \
  launch capture at_launch at_capture difference startpoint endpoint]
foreach row $rows {
  lassign $row launch capture start end at_launch at_capture difference
  puts $table [format "%-9s %-9s %9.1f %9.1f %9.1f  %s -> %s" \
    $launch $capture $at_launch $at_capture $difference $start $end]
}
close $table

# Worst pair and pairs over the limit per clock pair
foreach row $rows {
  lassign $row launch capture start end at_launch at_capture difference size
  set pair $launch,$capture
  if {![info exists pairs($pair)]} {
    set pairs($pair) 0
    set over($pair)  0
    set worst($pair) $row
  }
  incr pairs($pair)
  if {$size > $crossing_limit} {
    incr over($pair)
  }
}
foreach key [array names endpoint] {
  lassign $key end capture
  foreach launch [lsort -unique $launched($key)] {
    incr endpoints($launch,$capture)
  }
}

lappend summary ""
lappend summary "Clock arrival at both ends of paths between related clocks at $corner (ps)"
lappend summary [format "  %-9s %-9s %9s %7s %7s %11s %8s  %s" \
  launch capture endpoints pairs over "worst pair" limit result]
foreach launch $related_clocks {
  foreach capture $related_clocks {
    set pair $launch,$capture
    if {$launch eq $capture || ![info exists endpoints($pair)]} {
      continue
    }
    if {![info exists pairs($pair)]} {
      lappend summary [format "  %-9s %-9s %9d %7d %7s %11s %8d  %s" \
        $launch $capture $endpoints($pair) 0 - - $crossing_limit fail]
      continue
    }
    lassign $worst($pair) - - start end - - difference
    set result pass
    if {$over($pair)} {
      set result fail
      lappend failures [format "%s to %s: %d of %d register pairs over %d ps, worst %.1f ps from %s to %s" \
        $launch $capture $over($pair) $pairs($pair) $crossing_limit $difference $start $end]
    }
    lappend summary [format "  %-9s %-9s %9d %7d %7d %11.1f %8d  %s" \
      $launch $capture $endpoints($pair) $pairs($pair) $over($pair) $difference $crossing_limit $result]
  }
}
foreach pair {clk_core,clk_half clk_half,clk_core clk_core,clk_qtr clk_qtr,clk_core} {
  if {![info exists pairs($pair)]} {
    lappend failures "no register pair from [string map {, " to "} $pair]"
  }
}

lappend summary ""
lappend summary "Worst pairs"
foreach row [lrange $rows 0 9] {
  lassign $row launch capture start end at_launch at_capture difference
  lappend summary [format "  %-9s %-9s %8.1f %8.1f %8.1f  %s -> %s" \
    $launch $capture $at_launch $at_capture $difference $start $end]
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
