# ----------------------------------------------------------------------------
# eco_repair.tcl : one corner's repair on the routed database
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

set block  [ord::get_db_block]
set repair $::env(REPAIR)
set_routing_layers -signal $::env(LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(LAYERS) 0.25
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

if {![grt::have_routes]} {
  error "eco_repair: no global routes in $::env(INPUT)"
}
remove_fillers

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Estimates from placement first, then the extracted nets of eco_extract.tcl
# over them. Nets that an earlier session changed have no wires and keep
# their estimates, and the resizer estimates every net that it changes here.
# Estimates from the routed top's global routes stopped repair_design with
# RSZ-0074 (a route that reached one of a net's two pins, on a net that hold
# repair after global routing had changed).
estimate_parasitics -placement
read_spef $::env(SPEF)

# clk_core_tree's latency from the port, which the flow constraints leave
# out, and for setup the input budgets that the flow reads too loosely with
# it (eco_timing.tcl)
source $::env(PROJECT)/flow/scripts/core_latency.tcl
source $::env(PROJECT)/flow/scripts/eco_timing.tcl
if {$repair in {setup guard} && [info exists ::env(INPUT_MARGIN)]} {
  tighten_input_budgets $::env(INPUT_MARGIN)
} elseif {$repair eq "hold" && [info exists ::env(DIVIDED_HOLD_MARGIN)]} {
  tighten_input_budgets 0 $::env(DIVIDED_HOLD_MARGIN) {clk_half clk_qtr}
}
set_core_tree_latency

# ----------------------------------------------------------------------------
# Setup guard for the hold sessions
# ----------------------------------------------------------------------------
# Each hold session loads one corner, so repair_timing -hold sees the fast
# corner's setup slack only, which is large everywhere. Run X3B's hold
# session at FF put three hold buffers on the core reset's register output
# and one on the hdr1_ready input, which cost 80 and 36 ps at SS on paths
# that setup repair had just closed: sign-off read setup -53.1 ps on the
# reset's fan-out into the relocated header slices and -27.0 ps from
# hdr1_ready. A session after the setup session (guard) therefore writes
# the nets whose driver has less than SETUP_GUARD ps of slack at SS, and the
# hold sessions keep them dont_touch, so that hold buffers go onto paths
# that have setup slack to spare. With UNBUFFER_HOLD=1 the setup session
# first removes the hold buffers that lie on paths that miss setup.
set guard_file [file rootname $::env(OUTPUT)]_setup_guard.txt

# Hold buffers (repair_timing's hold<N>) on paths that miss setup at SS, or
# with GUARD_PORTS=1, that have less setup slack than SETUP_GUARD. The hold
# sessions that follow repair hold again, away from the guarded nets. On run
# X3D the setup session removed the hold buffer at the hdr1_ready port,
# whose paths missed setup, and the hold session at FF put another there
# (the guard had left the port's net out), which left those paths at +0.3 ps
# in the next round's view. GUARD_PORTS=1 also guards the nets of input
# ports (write_setup_guard).
proc guard_ports {} {
  return [expr {[info exists ::env(GUARD_PORTS)] && $::env(GUARD_PORTS)}]
}

# With UNBUFFER_PORTS_ONLY=1 only the hold buffers that an input port
# drives are taken: on run X3E the only one on a path under the guard was
# at hdr1_ready, besides one inside the reset generator.
proc driven_by_input_port {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  return 0
}

proc failing_hold_buffers {} {
  set limit 0.0
  if {[guard_ports] && [info exists ::env(SETUP_GUARD)]} {
    set limit $::env(SETUP_GUARD)
  }
  set ports_only [expr {[info exists ::env(UNBUFFER_PORTS_ONLY)] && $::env(UNBUFFER_PORTS_ONLY)}]
  set buffers {}
  foreach inst [get_cells *] {
    if {![regexp {(^|/)hold[0-9]+$} [get_full_name $inst]]
        || ![string match BUF* [get_property $inst ref_name]]
        || ($ports_only && ![driven_by_input_port $inst])} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $limit} {
        lappend buffers $inst
      }
    }
  }
  puts "eco_repair: [llength $buffers] hold buffers on paths under $limit ps of setup slack, to be removed"
  return $buffers
}

# Nets whose driver (a cell's output, or with GUARD_PORTS=1 an input port)
# has less than guard ps of setup slack, by their database names, one a line
proc write_setup_guard {guard file} {
  set names {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $guard} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        lappend names [[sta::sta_to_db_net $net] getName]
      }
    }
  }
  set ports  0
  set inputs {}
  if {[guard_ports]} {
    set inputs [get_ports -filter "direction == input"]
  }
  foreach port $inputs {
    set slack [get_property $port slack_max]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$slack ne "INF" && $slack < $guard && $bterm ne "NULL"
        && [set net [$bterm getNet]] ne "NULL" && [$net getSigType] ne "CLOCK"} {
      lappend names [$net getName]
      incr ports
    }
  }
  if {[guard_ports]} {
    puts "eco_repair: $ports input ports under $guard ps of setup slack"
  }
  set names [lsort -unique $names]
  set out [open $file w]
  puts $out [join $names "\n"]
  close $out
  puts "eco_repair: [llength $names] nets with less than $guard ps of setup slack guarded"
}

# The guarded nets that still exist, set dont_touch
proc read_setup_guard {file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set in [open $file]
  foreach name [split [read $in] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$name ne "" && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  close $in
  puts "eco_repair: [llength $nets] nets dont_touch for hold repair"
  return $nets
}

# ----------------------------------------------------------------------------
# Plan of the round's sign-off view
# ----------------------------------------------------------------------------
# The endpoints of one kind (setup or hold) in the plan of PLAN_FILE
# (eco_plan.tcl), each with its worst slack over the modes and corners and
# its least setup slack at SS from the plan's near lines (INF where it has
# none, so at least PLAN_NEAR): a dict of endpoint to {slack setup}
proc plan_entries {kind} {
  set entries {}
  set near {}
  if {![info exists ::env(PLAN_FILE)]} {
    return $entries
  }
  set file [open $::env(PLAN_FILE)]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line what mode view slack endpoint
    if {$what eq "near"} {
      if {![dict exists $near $endpoint] || $slack < [dict get $near $endpoint]} {
        dict set near $endpoint $slack
      }
    } elseif {$what eq $kind} {
      if {![dict exists $entries $endpoint] || $slack < [dict get $entries $endpoint]} {
        dict set entries $endpoint $slack
      }
    }
  }
  close $file
  set result {}
  dict for {endpoint slack} $entries {
    dict set result $endpoint [list $slack [expr {[dict exists $near $endpoint] ? [dict get $near $endpoint] : "INF"}]]
  }
  return $result
}

# The pin or port of a plan's endpoint, or "" where the name matches none or
# more than one
proc plan_object {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  return [expr {[llength $object] == 1 ? $object : ""}]
}

# Setup endpoints of the plan on a clock gate's enable: each gate is delayed
# as a whole (delay_early_clock_sinks), by two buffers where its miss is
# more than a buffer's delay (stage, ps) below the target
proc plan_setup_gates {stage} {
  set plan {}
  set target $::env(PLAN_SETUP_TARGET)
  dict for {name entry} [plan_entries setup] {
    if {![string match */ENA $name] || [set pin [plan_object $name]] eq ""} {
      continue
    }
    set gate [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $gate ref_name]]} {
      continue
    }
    set stages [expr {$target - [lindex $entry 0] > $stage ? 2 : 1}]
    set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    if {$load eq ""} {
      continue
    }
    dict lappend plan [get_full_name $net] [list [sta::sta_to_db_pin $load] $stages]
    puts [format "eco_repair: plan, clock gate %s delayed by %d buffers (setup %.1f ps)" \
            [get_full_name $gate] $stages [lindex $entry 0]]
  }
  return $plan
}

# Setup endpoints of the plan as SETUP_ENDPOINTS pairs (tighten_setup_endpoints):
# each margin is what brings the sign-off view's slack to its target when
# this session repairs its own view to SETUP_MARGIN, that is the target less
# the sign-off slack, less the setup margin, plus this session's own slack.
# The enables of clock gates that the clock skew session delayed are left
# out.
proc plan_setup_endpoints {} {
  set pairs {}
  set target $::env(PLAN_SETUP_TARGET)
  dict for {name entry} [plan_entries setup] {
    if {[set object [plan_object $name]] eq ""} {
      puts "eco_repair: plan, setup endpoint $name not found, left"
      continue
    }
    if {[string match */ENA $name]} {
      set clock_pin [get_pins [get_full_name [get_cells -of_objects $object]]/CLK]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
      if {[llength $driver] && [string match clk_skew_delay_* [get_full_name [get_cells -of_objects $driver]]]} {
        puts "eco_repair: plan, setup endpoint $name behind a delayed clock, left"
        continue
      }
    }
    set own [get_property $object slack_max]
    if {$own eq "INF"} {
      puts "eco_repair: plan, setup endpoint $name untimed here, left"
      continue
    }
    set margin [expr {$target - [lindex $entry 0] - $::env(SETUP_MARGIN) + $own}]
    puts [format "eco_repair: plan, setup endpoint %s, sign-off view %.1f ps, here %.1f ps, margin %.1f ps" \
            $name [lindex $entry 0] $own $margin]
    if {$margin > 0.5} {
      lappend pairs [list $name [format %.1f $margin]]
    }
  }
  # The PLAN_SETUP_LIMIT endpoints with the largest margins are derated, each
  # by a timing search of its own; the others are named in the log
  set pairs [lsort -real -decreasing -index 1 $pairs]
  foreach pair [lrange $pairs $::env(PLAN_SETUP_LIMIT) end] {
    puts "eco_repair: plan, setup endpoint [lindex $pair 0] beyond the first $::env(PLAN_SETUP_LIMIT), left"
  }
  return [concat {*}[lrange $pairs 0 [expr {$::env(PLAN_SETUP_LIMIT) - 1}]]]
}

# ----------------------------------------------------------------------------
# State before repair
# ----------------------------------------------------------------------------
# Pins of a net, by identifier
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend pins b[$bterm getId]
  }
  return [lsort $pins]
}

# Timing and electrical figures of the summary line
proc figures {} {
  return [list [worst_slack -max] [sta::endpoint_violation_count max] \
            [worst_slack -min] [sta::endpoint_violation_count min] \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

foreach inst [$block getInsts] {
  set cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins([$net getName]) [net_pins $net]
}
set before [figures]

# Slack is read here, on the extracted wires, before the repair takes the
# wires off and routes globally again: read later in the setup session, it
# missed the reset's nets at 17 ps (a trial on run X3B).
set failing_hold {}
set plan_setup {}
if {$repair eq "clock_skew"} {
  set skew_plan {}
  set skew_clocks {}
  if {[info exists ::env(CLOCK_SKEW)]} {
    set skew_clocks $::env(CLOCK_SKEW)
  }
  foreach {clock skew stage} $skew_clocks {
    set skew_plan [plan_merge $skew_plan [plan_early_clock_sinks $clock $skew $stage]]
  }
  # CLOCK_EARLY (clock, time in ps, stage): sinks before a time given;
  # CLOCK_GATE_EARLY (clock, time in ps): clock gates before a time given
  if {[info exists ::env(CLOCK_EARLY)]} {
    foreach {clock time stage} $::env(CLOCK_EARLY) {
      set skew_plan [plan_merge $skew_plan [plan_early_clock_sinks $clock 0 $stage $time]]
    }
  }
  if {[info exists ::env(CLOCK_GATE_EARLY)]} {
    foreach {clock time} $::env(CLOCK_GATE_EARLY) {
      set skew_plan [plan_merge $skew_plan [plan_early_clock_gates $clock $time]]
    }
  }
  if {[info exists ::env(PLAN_FILE)] && [info exists ::env(PLAN_GATES)] && $::env(PLAN_GATES)} {
    set skew_plan [plan_merge $skew_plan [plan_setup_gates $::env(PLAN_GATE_STAGE)]]
  }
}
if {$repair in {setup guard}} {
  set test_ports [get_ports {scan_en test_mode}]
  set_false_path -from $test_ports
  if {$repair eq "guard"} {
    write_setup_guard $::env(SETUP_GUARD) $guard_file
    exit
  } elseif {[info exists ::env(UNBUFFER_HOLD)] && $::env(UNBUFFER_HOLD)} {
    set failing_hold [failing_hold_buffers]
  }
  if {$repair eq "setup" && [info exists ::env(PLAN_FILE)]} {
    set plan_setup [plan_setup_endpoints]
  }
  unset_path_exceptions -from $test_ports
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The resizer destroys the wires of every net that it tries a change on, even
# where it takes the change back. The wires are therefore taken off their
# nets during repair, and put back on the nets that did not change.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set wires([$net getName]) $wire
    $wire detach
  }
}
# ECO_FRESH_ROUTES=1 routes the whole design globally again first. On the
# routed result of run X3A's ECO, repair_timing stopped with GRT-0703 (no
# route segment at a pin) on the global routes stored with the database.
if {[info exists ::env(ECO_FRESH_ROUTES)] && $::env(ECO_FRESH_ROUTES)} {
  global_route
}
global_route -start_incremental
# Global routing puts estimates from the global routes in place of the
# extracted parasitics of every net: on run X3B's routed top the worst
# setup slack went from -53.1 ps, sign-off's figure, to -86.5 ps, and the
# removal check of u_merge's clk_half reset synchroniser from +49 to -17 ps
# at FF, which the hold session of the second round had mended with hold
# buffers on the reset's register output. The extracted nets are read again
# here, and the resizer keeps them on the nets that it does not change.
read_spef $::env(SPEF)

# ECO_DESIGN_ARGS, where given, takes the place of REPAIR_DESIGN_ARGS of the
# global routing stage: the wires of the ECO's routing session come out
# longer than the routes that the repair read.
set design_args {}
foreach name {ECO_DESIGN_ARGS REPAIR_DESIGN_ARGS} {
  if {[info exists ::env($name)]} {
    set design_args $::env($name)
    break
  }
}
set free_cells {}
if {$repair eq "relocate"} {
  # The relocated slices' new wires are buffered by the setup session:
  # repair_design here, after the cells and nets changed in odb, stopped
  # with EST-0104 (inconsistent parasitics state).
  source $::env(PROJECT)/flow/scripts/eco_relocate.tcl
  set free_cells [relocate_header_slices $::env(RELOCATE_BOXES) $::env(RELOCATE_GROUP)]
} elseif {$repair eq "clock_slew"} {
  clone_slow_clock_drivers $::env(CLOCK_SLEW_TARGET) $::env(CLOCK_SLEW_CELL)
} elseif {$repair eq "clock_skew"} {
  delay_early_clock_sinks $skew_plan $::env(CLOCK_SKEW_CELL)
  if {[info exists ::env(CLOCK_PIN_DELAYS)]} {
    delay_clock_pins $::env(CLOCK_PIN_DELAYS) $::env(CLOCK_PIN_CELL)
  }
} elseif {$repair eq "setup"} {
  # As after global routing: scan_en's and test_mode's paths, which sign-off
  # holds constant, are left out of setup repair (global_route.tcl).
  set test_ports [get_ports {scan_en test_mode}]
  set_false_path -from $test_ports
  if {[llength $failing_hold]} {
    rsz::remove_buffers_cmd $failing_hold
  }
  # ECO_SETUP_REPAIR=0: the session only takes the hold buffers off. On run
  # X3F its repair had upsized a buffer on a path with 11 ps of slack, and
  # with the nets that it changed routed again that path missed by 8 ps.
  if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
    # PARTITION_INPUTS: port patterns and a cell (eco_timing.tcl)
    if {[info exists ::env(PARTITION_INPUTS)]} {
      resize_partition_input_buffers [lrange $::env(PARTITION_INPUTS) 0 end-1] [lindex $::env(PARTITION_INPUTS) end]
    }
    repair_design {*}$design_args
    # SETUP_ENDPOINTS: endpoints and margins (eco_timing.tcl), and those
    # of the plan. An endpoint of the plan whose paths cannot be derated
    # stays as it is and is named in the log.
    if {[info exists ::env(SETUP_ENDPOINTS)]} {
      tighten_setup_endpoints $::env(SETUP_ENDPOINTS)
    }
    foreach {name margin} $plan_setup {
      if {[catch {tighten_setup_endpoints [list $name $margin]} message]} {
        puts "eco_repair: plan, setup endpoint $name left: $message"
      }
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  } else {
    puts "eco_repair: no setup repair (ECO_SETUP_REPAIR=0)"
  }
  unset_path_exceptions -from $test_ports
} elseif {$repair eq "design"} {
  # Slew, capacitance and fanout alone, with ECO_DESIGN_ARGS: the worst pin
  # of each check is reported before and after
  report_check_types -max_slew -max_capacitance -max_fanout
  repair_design {*}$design_args
  report_check_types -max_slew -max_capacitance -max_fanout
} elseif {$repair eq "hold_pins" && ![info exists ::env(HOLD_PINS)]} {
  # The plan's hold endpoints: delay buffers of HOLD_PIN_CELL in a chain on
  # the pin's own branch, so that no other load of the net moves, until this
  # session's hold slack at the pin has risen by the sign-off view's miss of
  # its target, at most PLAN_HOLD_BUFFERS. A pin whose setup slack at SS in
  # the sign-off view is under PLAN_SETUP_KEEP ps plus three times the delay
  # to add (a buffer is about three times slower at SS than at FF) is left,
  # and so are a miss too large for the plan's near lines to vouch for its
  # setup slack, and an output port.
  set target $::env(PLAN_HOLD_TARGET)
  set largest [expr {($::env(PLAN_NEAR) - $::env(PLAN_SETUP_KEEP)) / 3.0}]
  set inserted 0
  set pin_count 0
  dict for {name entry} [plan_entries hold] {
    lassign $entry slack setup
    set need [expr {$target - $slack}]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "eco_repair: plan, hold endpoint $name is no pin, left"
      continue
    }
    if {$need > $largest} {
      puts [format "eco_repair: plan, hold endpoint %s misses by %.1f ps, more than %.1f ps, left" \
              $name $need $largest]
      continue
    }
    if {$setup ne "INF" && $setup < $::env(PLAN_SETUP_KEEP) + 3 * $need} {
      puts [format "eco_repair: plan, hold endpoint %s (%.1f ps) has %.1f ps of setup slack at SS, left" \
              $name $slack $setup]
      continue
    }
    set hold_before [get_property $pin slack_min]
    set gain 0.0
    set count 0
    while {$gain < $need && $count < $::env(PLAN_HOLD_BUFFERS)} {
      insert_buffer -buffer_cell $::env(HOLD_PIN_CELL) -net [get_nets -of_objects $pin] \
        -load_pins $pin -buffer_name hold_pin_buf -net_name hold_pin
      incr count
      set gain [expr {[get_property $pin slack_min] - $hold_before}]
    }
    incr inserted $count
    incr pin_count
    puts [format "eco_repair: plan, hold endpoint %s, sign-off view %.1f ps, %d buffers, %.1f ps gained here" \
            $name $slack $count $gain]
  }
  puts "eco_repair: $inserted delay buffers ahead of $pin_count pins of the plan"
} elseif {$repair eq "hold_pins"} {
  # Delay buffers of HOLD_PIN_CELL ahead of each pin of HOLD_PINS, as many as
  # given, in a chain on the pin's own branch, so that no other load of the
  # net moves
  set inserted 0
  foreach {name count} $::env(HOLD_PINS) {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "eco_repair: hold pin $name matches [llength $pin] pins"
    }
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $::env(HOLD_PIN_CELL) -net [get_nets -of_objects $pin] \
        -load_pins $pin -buffer_name hold_pin_buf -net_name hold_pin
      incr inserted
    }
  }
  puts "eco_repair: $inserted delay buffers ahead of [expr {[llength $::env(HOLD_PINS)] / 2}] pins"
} else {
  set guarded [read_setup_guard $guard_file]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
  foreach net $guarded {
    $net setDoNotTouch 0
  }
}
global_connect

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that no routed pin moves, but for the cells
# that a relocation moved or left free to move
foreach inst $free_cells {
  set free([$inst getName]) 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell($name)] && [lrange $cell($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && ![info exists free($name)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Nets of new, resized or moved cells, and nets whose pins changed
set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists cell($name)]} {
    incr added
  } elseif {$cell($name) eq $now} {
    continue
  } elseif {[lindex $cell($name) 0] ne [lindex $now 0]} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set changed([$net getName]) 1
    }
  }
}
set removed [expr {[array size cell] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} {
    set changed($name) 1
  }
}

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS)/eco_congestion_${repair}_$corner.rpt

# ----------------------------------------------------------------------------
# Wires back
# ----------------------------------------------------------------------------
# Changed nets stay without wires, so that later sessions estimate them from
# their new global routes and the routing session routes them again.
set unrouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  } elseif {[info exists changed($name)]} {
    incr unrouted
  } elseif {[info exists wires($name)]} {
    $wires($name) attach $net
    unset wires($name)
  }
}

# The other wires are destroyed on a net, because odb does not destroy a
# wire without one (ODB-0062). A net that the repair removed is made again
# for that.
foreach {name wire} [array get wires] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $wire attach $net
    odb::dbNet_destroy $net
  } else {
    $wire attach $net
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set after [figures]
puts [format "eco_repair: %s at %s, setup %.1f -> %.1f ps (%d -> %d endpoints),\
hold %.1f -> %.1f ps (%d -> %d), slew %d -> %d, cap %d -> %d,\
%d cells added, %d resized, %d removed, %d nets to route" $repair $corner \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
  [lindex $before 2] [lindex $after 2] [lindex $before 3] [lindex $after 3] \
  [lindex $before 4] [lindex $after 4] [lindex $before 5] [lindex $after 5] \
  $added $resized $removed $unrouted]

write_db $::env(OUTPUT)
