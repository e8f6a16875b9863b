# ----------------------------------------------------------------------------
# eco.tcl : repair and routing sessions on the routed database
# ----------------------------------------------------------------------------

set logs [file dirname $::env(REPORTS)]/logs
file copy -force $::env(INPUT) $::env(OUTPUT)
set ::env(INPUT) $::env(OUTPUT)
set ::env(CLOCK_TREE_BUILT) 1

# One session on the database in place, its summary lines echoed
proc run_session {name script} {
  set log $::logs/eco_$name.log
  puts "eco: $name, log $log"
  set start [clock seconds]
  set failed [catch {exec [info nameofexecutable] -exit -no_init -threads [sta::thread_count] \
                       $::env(PROJECT)/flow/scripts/$script > $log 2>@1} message]
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^eco_(repair|route):} $line]} {
      puts $line
    }
  }
  close $file
  puts [format "eco: %s took %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
  if {$failed} {
    error "eco: $name failed ($message), see $log"
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The header-out slices of RELOCATE_BOXES move to the east edge first
# (eco_relocate.tcl), so that every repair sees them there. Then clock slew
# (CLOCK_SLEW_CORNER, where sign-off judges it), setup, slew and
# capacitance, then hold. Hold is repaired in a session for each corner, as
# in hold_repair.tcl: with two corners loaded the divided clocks get the
# slow corner's latency at the fast one too. The hold sessions take
# DIVIDED_HOLD_MARGIN off the minimum input delays of the divided clocks,
# which the shift mode counts from clk_core (eco_timing.tcl).
set repairs {}
if {[info exists ::env(RELOCATE_BOXES)]} {
  lappend repairs relocate $::env(CORNER)
}
if {[info exists ::env(CLOCK_SLEW_CORNER)]} {
  lappend repairs clock_slew $::env(CLOCK_SLEW_CORNER)
}
# Skew: early sinks of the clocks of CLOCK_SKEW (clock, skew in ps) and the
# clock pins of CLOCK_PIN_DELAYS moved behind buffers (eco_timing.tcl),
# before setup and hold are repaired
if {[info exists ::env(CLOCK_SKEW)] || [info exists ::env(CLOCK_PIN_DELAYS)]} {
  lappend repairs clock_skew $::env(CORNER)
}
lappend repairs setup $::env(CORNER)
# The setup guard for the hold sessions, on the repaired and extracted
# setup (eco_repair.tcl)
if {[info exists ::env(SETUP_GUARD)]} {
  lappend repairs guard $::env(CORNER)
}
foreach view $::env(HOLD_CORNERS) {
  lappend repairs hold $view
}
# HOLD_PINS (pin, count, ...) is the last repair: count delay buffers ahead
# of each pin given, where sign-off found hold misses that the hold sessions
# had read as met (eco_repair.tcl)
if {[info exists ::env(HOLD_PINS)]} {
  lappend repairs hold_pins $::env(CORNER)
}

# ECO_REPAIRS (repair, corner, ...) takes the place of the list above: a
# round of the sessions named alone, such as the slew round's repair_design
# (design) in eco_repair.tcl
if {[info exists ::env(ECO_REPAIRS)]} {
  set repairs $::env(ECO_REPAIRS)
}

set ::env(SPEF) [file rootname $::env(OUTPUT)].spef
set guard [file rootname $::env(OUTPUT)]_setup_guard.txt
file delete $guard
foreach {repair view} $repairs {
  set ::env(REPAIR)  $repair
  set ::env(CORNERS) $view
  set ::env(CORNER)  $view
  run_session extract_${repair}_$view eco_extract.tcl
  run_session ${repair}_$view eco_repair.tcl
}
file delete $::env(SPEF) $guard

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router can stop with DRT-1231 on a pin of a net that was not touched,
# one pin at a time. Those nets lose their wires too, and routing starts
# again. On the partition it stopped once with 19 new cells and twice with
# 1,227, each time 7 to 20 minutes in. Every word of the message is passed
# on, and the routing session takes those that name a pin, a port or a net.
# With ECO_ROUTE=all every net is routed again and the router stops on no
# pin, so there is one attempt.
set ::env(BLOCKED_PINS) ""
set attempt 1
while {[catch {run_session route_$attempt eco_route.tcl} message]} {
  if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"} {
    error $message
  }
  set file [open $logs/eco_route_$attempt.log]
  set blocked [regexp -all -inline -line {DRT-1231\] (.*)$} [read $file]]
  close $file
  if {$attempt == 5 || ![llength $blocked]} {
    error $message
  }
  foreach {line text} $blocked {
    append ::env(BLOCKED_PINS) " $text"
  }
  incr attempt
}
