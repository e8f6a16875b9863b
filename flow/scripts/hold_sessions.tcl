# ----------------------------------------------------------------------------
# hold_sessions.tcl : hold repair once a corner, each in a session of its own
# ----------------------------------------------------------------------------
# Sourced by a stage script when HOLD_CORNERS is set. The stage has written
# its database; hold_repair.tcl then reads it with one corner loaded,
# repairs hold and writes it back, once for each corner in HOLD_CORNERS.
# Why one corner a session: see hold_repair.tcl.
proc run_hold_sessions {kind} {
  set corners $::env(HOLD_CORNERS)
  set last [lindex $corners end]
  foreach view $corners {
    set ::env(CORNERS)    $view
    set ::env(CORNER)     $view
    set ::env(INPUT)      $::env(OUTPUT)
    set ::env(STAGE_KIND) $kind
    set ::env(CLOCK_TREE_BUILT) 1
    set ::env(LAST)       [expr {$view eq $last}]
    set log [file dirname $::env(REPORTS)]/logs/$::env(STAGE)_hold_$view.log
    puts "hold_sessions: $::env(STAGE) hold repair at $view, log $log"
    if {[catch {exec [info nameofexecutable] -exit -no_init -threads [sta::thread_count] \
                  $::env(PROJECT)/flow/scripts/hold_repair.tcl > $log 2>@1} message]} {
      error "hold_sessions: the session at $view failed ($message), see $log"
    }
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[string match "hold_repair:*" $line]} {
        puts $line
      }
    }
    close $file
  }
}
