# ----------------------------------------------------------------------------
# eco_plan.tcl : the routed database timed as sign-off times it, one mode and
# corner, and the endpoints that miss their targets written to a plan
# ----------------------------------------------------------------------------
# The repair sessions time the top with the flow constraints, in which the
# registers behind the always-enabled core gate hang on clk_core_tree
# (core_latency.tcl) and the divided clocks' inputs count from their own
# trees. Sign-off times each mode's constraints (SIGNOFF_SDC) on freshly
# extracted wires at SS, TT and FF, with the clock gates timed as buffers. On
# run Z4's routed top the two views parted by up to 30 ps: sign-off read
# setup -30.4 ps and hold to -15.9 ps at endpoints that every repair session
# had read as met. A closing round that names endpoints read on one layout
# misses on the next, so this session reads them on the layout at hand.
#
# The session loads the database of INPUT with the parasitics of SPEF
# (eco_extract.tcl) over placement estimates, the clock gates' ENA and SE pins set to don't care as
# the project's flat checks set them (checks/flat_open.tcl), and reads the
# sign-off constraints again once the parasitics are in, because their port
# budgets count from the mean clock arrival. It writes to PLAN_OUT, as Tcl
# lists, one line per endpoint under its target,
#   setup|hold|near MODE CORNER SLACK_PS ENDPOINT STARTPOINT
# and a summary line of each kind.

set ::env(SDC) $::env(SIGNOFF_SDC)
source $::env(PROJECT)/flow/scripts/open.tcl

set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {ENA SE} {
    lappend gate_pins [get_pins [get_full_name $gate]/$name]
  }
}
set_logic_dc $gate_pins
# Nets that the round's sessions changed have no wires yet and keep their
# placement estimates, as in the repair sessions (eco_repair.tcl)
estimate_parasitics -placement
read_spef $::env(SPEF)
read_constraints

set mode $::env(MODE)
# At SS the setup slack of every endpoint under PLAN_NEAR ps is written too
# (near lines), so that a hold endpoint's delay buffers can be weighed
# against its setup slack at SS whatever corner its hold miss is read at.
set near [expr {$corner eq "SS" ? $::env(PLAN_NEAR) : -1e30}]
set targets [list setup max $::env(PLAN_SETUP_TARGET) hold min $::env(PLAN_HOLD_TARGET)]

set out [open $::env(PLAN_OUT) w]
foreach {kind delay target} $targets {
  # A later search frees the paths of the one before, so each path's
  # figures are copied out at once
  set bound [expr {$kind eq "setup" ? max($target, $near) : $target}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $bound -sort_by_slack]
  set count 0
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint   [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {$slack < $target} {
      puts $out [list $kind $mode $corner [format %.1f $slack] $endpoint $startpoint]
      incr count
    }
    if {$kind eq "setup" && $slack < $near} {
      puts $out [list near $mode $corner [format %.1f $slack] $endpoint $startpoint]
    }
  }
  set worst [expr {$delay eq "max" ? [worst_slack -max] : [worst_slack -min]}]
  puts [format "eco_plan: %s %s %s, worst %.1f ps, %d endpoints under %.1f ps" \
          $kind $mode $corner $worst $count $target]
}
close $out
