# ----------------------------------------------------------------------------
# eco.tcl : repair and routing sessions on the routed database
# ----------------------------------------------------------------------------

set logs [file dirname $::env(REPORTS)]/logs
set source $::env(INPUT)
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
  set summary {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^eco_(repair|route):} $line]} {
      puts $line
      lappend summary $line
    }
  }
  close $file
  puts [format "eco: %s took %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
  if {$failed} {
    error "eco: $name failed ($message), see $log"
  }
  return $summary
}

# ----------------------------------------------------------------------------
# Sign-off view
# ----------------------------------------------------------------------------
# With SIGNOFF_PLAN (mode, SDC, ...) the round times the top as sign-off
# does, each mode at each corner of PLAN_CORNERS in a session of its own,
# PLAN_JOBS at a time (eco_plan.tcl), and writes the endpoints under
# PLAN_SETUP_TARGET and PLAN_HOLD_TARGET (ps) to a plan file, which the
# clock skew, setup and hold pin sessions read (eco_repair.tcl): first on
# its input, then again before the hold pin session. The plans are kept
# beside the round's reports.
proc run_plan {index} {
  set plan $::env(REPORTS)/eco_plan_$::env(STAGE)_$index.txt
  file delete $plan
  set ::env(CORNER) SS
  set ::env(CORNERS) SS
  run_session extract_plan_$index eco_extract.tcl
  set jobs {}
  foreach {mode sdc} $::env(SIGNOFF_PLAN) {
    foreach view $::env(PLAN_CORNERS) {
      lappend jobs $mode $sdc $view
    }
  }
  set threads [expr {max(1, [sta::thread_count] / $::env(PLAN_JOBS))}]
  set start [clock seconds]
  set running {}
  set parts {}
  set failed {}
  while {[llength $jobs] || [llength $running]} {
    while {[llength $jobs] && [llength $running] < $::env(PLAN_JOBS)} {
      set jobs [lassign $jobs mode sdc view]
      set part $::env(REPORTS)/eco_plan_$::env(STAGE)_${index}_${mode}_$view.txt
      set log  $::logs/eco_plan_${index}_${mode}_$view.log
      set vars [list env CORNER=$view CORNERS=$view MODE=$mode SIGNOFF_SDC=$::env(PROJECT)/$sdc PLAN_OUT=$part]
      set chan [open "|$vars [list [info nameofexecutable] -exit -no_init -threads $threads \
                  $::env(PROJECT)/flow/scripts/eco_plan.tcl] > $log 2>@1" w]
      lappend running $chan $log
      lappend parts $part
    }
    set running [lassign $running chan log]
    if {[catch {close $chan} message]} {
      lappend failed "$log ($message)"
    }
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^eco_plan:} $line]} {
        puts $line
      }
    }
    close $file
  }
  puts [format "eco: plan took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  if {[llength $failed]} {
    error "eco: plan sessions failed: [join $failed {, }]"
  }
  set out [open $plan w]
  foreach part $parts {
    set in [open $part]
    puts -nonewline $out [read $in]
    close $in
    file delete $part
  }
  close $out
  file delete $::env(SPEF)
  set ::env(PLAN_FILE) $plan
  return $plan
}

# PLAN_GATES=1: clock gates whose enables miss setup in the plan are
# delayed (eco_repair.tcl)
proc plan_gates {} {
  return [expr {[info exists ::env(PLAN_GATES)] && $::env(PLAN_GATES)}]
}

# Lines of the plan of a kind (setup, hold, setup_gate for setup endpoints
# on a clock gate's enable)
proc plan_count {plan kind} {
  set count 0
  set file [open $plan]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    set gate [string match */ENA [lindex $line 4]]
    if {[lindex $line 0] eq $kind || ($kind eq "setup_gate" && [lindex $line 0] eq "setup" && $gate)} {
      incr count
    }
  }
  close $file
  return $count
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
set ::env(SPEF) [file rootname $::env(OUTPUT)].spef
set plan ""
if {[info exists ::env(SIGNOFF_PLAN)]} {
  set plan [run_plan 1]
}
# PLAN_ONLY=1: a round of the plan's repairs alone, each where the plan has
# endpoints for it
set plan_only [expr {[info exists ::env(PLAN_ONLY)] && $::env(PLAN_ONLY)}]

set repairs {}
if {[info exists ::env(RELOCATE_BOXES)]} {
  lappend repairs relocate $::env(CORNER)
}
if {[info exists ::env(CLOCK_SLEW_CORNER)]} {
  lappend repairs clock_slew $::env(CLOCK_SLEW_CORNER)
}
# Skew: early sinks of the clocks of CLOCK_SKEW (clock, skew in ps), the
# clock pins of CLOCK_PIN_DELAYS and, with PLAN_GATES=1, the clock gates
# whose enables miss setup in the plan moved behind buffers (eco_timing.tcl), before setup and
# hold are repaired
if {[info exists ::env(CLOCK_SKEW)] || [info exists ::env(CLOCK_PIN_DELAYS)]
    || ($plan ne "" && [plan_gates] && [plan_count $plan setup_gate])} {
  lappend repairs clock_skew $::env(CORNER)
}
if {!$plan_only || [plan_count $plan setup]} {
  lappend repairs setup $::env(CORNER)
}
# The setup guard for the hold sessions, on the repaired and extracted
# setup (eco_repair.tcl)
if {[info exists ::env(SETUP_GUARD)] && !$plan_only} {
  lappend repairs guard $::env(CORNER)
}
if {!$plan_only} {
  foreach view $::env(HOLD_CORNERS) {
    lappend repairs hold $view
  }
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

set guard [file rootname $::env(OUTPUT)]_setup_guard.txt
file delete $guard
set changed 0
proc run_repair {repair view} {
  set ::env(REPAIR)  $repair
  set ::env(CORNERS) $view
  set ::env(CORNER)  $view
  run_session extract_${repair}_$view eco_extract.tcl
  foreach line [run_session ${repair}_$view eco_repair.tcl] {
    if {[regexp {, ([0-9]+) nets to route$} $line -> nets]} {
      incr ::changed $nets
    }
  }
}
foreach {repair view} $repairs {
  run_repair $repair $view
}
# The plan's hold endpoints are read again once the sessions above have
# changed the top, with the changed nets estimated, and get delay buffers
# at their pins, at the fast corner, where a buffer delays least
# (eco_repair.tcl): the last repair of the round.
if {$plan ne ""} {
  if {[llength $repairs]} {
    set plan [run_plan 2]
  }
  if {[plan_count $plan hold]} {
    run_repair hold_pins FF
  }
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
# A round whose sessions changed no net (the slew round when no pin is near
# its limits) keeps its input as it is: on run Z4 the slew round's routing
# of no changed net still ran the router over the whole top. The sessions'
# rewritten database is dropped for the input itself.
set route_all [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"}]
if {!$changed && !$route_all} {
  file copy -force $source $::env(OUTPUT)
  puts "eco: no net changed, no routing; the output is the input"
  exit
}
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
