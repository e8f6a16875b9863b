# ----------------------------------------------------------------------------
# eco_timing.tcl : input budgets and clock slew repair of the ECO sessions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Input budgets
# ----------------------------------------------------------------------------
# With clk_core_tree's source latency in place (core_latency.tcl), the flow
# reads setup from an input port 24.5 ps better than sign-off on run X2E's
# path from hdr0_ready: OpenSTA takes the source latency's early-to-late
# difference back as reconvergence pessimism between the budget's reference
# register and the capture register (16.3 ps), which sign-off does not for
# a port, and the flow's reference register stands 8.2 ps before sign-off's.
# Run X2E's setup session repaired those paths to +8.3 ps in the flow, and
# sign-off read -31.9 ps.
#
# tighten_input_budgets reads the constraints again with every maximum
# input delay larger by the margin, and leaves minimum delays as they are.
# Read again with the tree's latencies in place, the budgets count from a
# register 8.3 ps later on that path, which leaves the 16.3 ps: on run X2's
# routed top and sign-off parasitics, a margin of 25 ps took the flow's
# figure at hdr0_data[123] from +8.6 to -24.7 ps, against -15.9 ps at
# sign-off, so the top's margin is 17 ps.

#
# The shift mode (and the capture of a scan test) times every functional
# input from clk_core's mean arrival, while the flow constraints time the
# inputs of the divided clocks from clk_half's and clk_qtr's. At FF the
# divided trees' registers stand later (run X2E: sch_deq2_queue[3] counted
# from a clk_core register at 284.4 ps, captured at 333.2 ps behind the
# quarter gate's delay line), so sign-off read hold -15.7 ps in the shift
# mode on inputs that the flow's hold sessions had met. With a hold margin,
# the minimum input delays of the clocks given are smaller by it.
proc tighten_input_budgets {margin {hold_margin 0} {hold_clocks {}}} {
  set ::eco_input_margin $margin
  set ::eco_hold_margin  $hold_margin
  set ::eco_hold_clocks  $hold_clocks
  rename ::set_input_delay ::eco_set_input_delay
  proc ::set_input_delay {args} {
    set max 0
    set min 0
    set clock ""
    set value_at -1
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -clock { incr i; set clock [lindex $args $i] }
        -reference_pin { incr i }
        -max { set max 1 }
        -min { set min 1 }
        default {
          if {$value_at < 0 && [string is double -strict $word]} {
            set value_at $i
          }
        }
      }
    }
    if {$value_at < 0} {
      error "tighten_input_budgets: no delay in set_input_delay $args"
    }
    set value [lindex $args $value_at]
    set early [expr {$clock in $::eco_hold_clocks ? $value - $::eco_hold_margin : $value}]
    if {$max} {
      lset args $value_at [expr {$value + $::eco_input_margin}]
      uplevel 1 [list ::eco_set_input_delay {*}$args]
    } elseif {$min} {
      lset args $value_at $early
      uplevel 1 [list ::eco_set_input_delay {*}$args]
    } else {
      lset args $value_at $early
      uplevel 1 [list ::eco_set_input_delay -min {*}$args]
      lset args $value_at [expr {$value + $::eco_input_margin}]
      uplevel 1 [list ::eco_set_input_delay -max {*}$args]
    }
  }
  set failed [catch {read_constraints} message]
  rename ::set_input_delay {}
  rename ::eco_set_input_delay ::set_input_delay
  if {$failed} {
    error $message
  }
  puts [format "eco_timing: maximum input delays %.1f ps larger, minimum input delays of %s %.1f ps smaller" \
          $margin [expr {[llength $hold_clocks] ? $hold_clocks : "no clock"}] $hold_margin]
}
# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The register clock pins of a net that are over the target get a copy of
# the net's driver at their centroid, fed from the driver's own input, so
# that they sit on a short wire at the same depth of the tree. Upsizing the
# driver to BUFx24 took run X2's worst pin at TT only from 67.1 to 63.5 ps,
# since the wire sets the slew there; a buffer behind the driver (run X2E)
# brought the pins under the limit but later, and clk_half's skew from
# 101.6 to 110.7 ps at SS. In a trial session on run X2's routed top the
# copies took the worst pin to 55.3 ps at TT and their pins 28 ps earlier,
# but that session's parasitics of the driver's input net leave out the
# new branch to the copy, so the arrival after routing is not known yet.

# eco_clock_buffer places a clock buffer of the master given at x and y (dbu),
# named <prefix>_<n> on a new clock net <prefix>_net_<n>, feeds it from the
# net given and moves the clock pins (dbITerms) given onto its output. It
# returns the new buffer.
proc eco_clock_buffer {master prefix input iterms x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  set net    [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Run X3C's delay buffers, BUFx4 for up to 20 sinks each, broke sign-off's
# clock slew limit at TT (67.9 ps on 79 pins, limit 60 ps). The delay
# buffers of an earlier round take the cell given, which the leaves of the
# tree use too, before the early sinks are read again.
proc resize_clock_delay_buffers {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "resize_clock_delay_buffers: no cell $cell"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_skew_delay_* [$inst getName]] && [[$inst getMaster] getName] ne $cell} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "eco_timing: $count clock delay buffers now $cell"
}

# Centre of a list of pins, in database units
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# The buffer that drives a clock net, or "" with a note where a clock gate
# or another cell drives it
# The clock gate that drives a clock net, or ""
proc clock_net_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_net_buffer {net} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco_timing: clock net [$net getName] has no buffer as its driver, left as it is"
    return ""
  }
  return $driver
}

# The copy is of the cell given, so that its pins come near their former
# arrival: a copy of the BUFx12 itself brought them 28 ps early at TT.
proc clone_slow_clock_drivers {target cell} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set nets  {}
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $target} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
      set worst [expr {max($worst, $slew)}]
    }
  }
  set count 0
  dict for {name iterms} $nets {
    set net    [[lindex $iterms 0] getNet]
    set driver [clock_net_buffer $net]
    if {$driver eq ""} {
      continue
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "clone_slow_clock_drivers: no cell $cell"
    }
    eco_clock_buffer $master clk_slew_clone $input $iterms {*}[pin_centre $iterms]
    incr count [llength $iterms]
  }
  puts [format "eco_timing: clock slew, worst %.1f ps, %d pins on %d nets moved to copies of their drivers" \
          $worst $count [dict size $nets]]
  set after 0.0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne ""} {
      set after [expr {max($after, $slew)}]
    }
  }
  puts [format "eco_timing: clock slew, worst %.1f ps after, on estimated new nets" $after]
}

# ----------------------------------------------------------------------------
# Skew of a clock: its earliest sinks moved behind buffers
# ----------------------------------------------------------------------------
# The project's flat clock report read clk_half's sinks at SS from 468.7 to
# 591.8 ps on run X3B (skew 123.0 ps, limit 100 ps): the latest are the
# merge unit's beat and spare-line registers behind their clock gates, the
# earliest the registers that hang on the upper levels of the ungated tree.
# The tree builder ignores set_clock_latency on pins, so the early sinks of
# each clock net move, a net at a time, behind a buffer of the cell given
# that the net drives, placed at their centre, and the sinks that need more
# than one buffer's delay behind a second one. Arrivals are read as the flat
# report reads them, without the on-chip variation derates, on the
# extracted wires (plan_early_clock_sinks, before the repair session takes
# the wires off); a sink moves when it arrives more than skew ps before the
# clock's latest sink, or, where before is given, when it arrives before
# that time (ps). A hardened partition's clock pin is no sink here: its
# registers lie behind the pin (delay_clock_pins).
proc plan_early_clock_sinks {clock skew stage {before ""}} {
  unset_timing_derate
  resize_clock_delay_buffers $::env(CLOCK_SKEW_CELL)
  set sinks {}
  set latest -1e30
  set earliest 1e30
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    lappend sinks [list $pin $early]
    set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, $early)}]
  }
  if {![llength $sinks]} {
    error "plan_early_clock_sinks: clock $clock reaches no register"
  }
  set threshold [expr {$before eq "" ? $latest - $skew : $before}]
  set plan {}
  set moved 0
  foreach sink $sinks {
    lassign $sink pin early
    if {$early < $threshold} {
      set stages [expr {$threshold - $early > $stage ? 2 : 1}]
      dict lappend plan [get_full_name [get_nets -of_objects $pin]] [list [sta::sta_to_db_pin $pin] $stages]
      incr moved
    }
  }
  puts [format "eco_timing: clock %s sinks %.1f to %.1f ps at %s, %d sinks on %d nets before %.1f ps" \
          $clock $earliest $latest $::env(CORNER) $moved [dict size $plan] $threshold]
  return $plan
}

# The project's flat clock report compares clk_core's launching registers
# with the clock pins of the merge unit's gate copies, whose enables they
# drive. On run Z2 at SS the partitions' latest launching registers came at
# 560.4 ps and 57 copies' clock pins before 463 ps, the earliest at 448.5
# ps (limit 100 ps), both read late, as that report reads a pair. Each
# clock gate on the clock given whose clock pin arrives (late) before the
# time given (ps) is delayed as a whole, ahead of its clock pin, by one
# buffer (delay_early_clock_sinks).
proc plan_early_clock_gates {clock before} {
  unset_timing_derate
  set plan  {}
  set gates 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock
        || [get_property $clock_pin arrival_max_rise] >= $before} {
      continue
    }
    set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    if {$load eq ""} {
      continue
    }
    dict lappend plan [get_full_name $net] [list [sta::sta_to_db_pin $load] 1]
    incr gates
  }
  puts [format "eco_timing: clock %s, %d clock gates before %.1f ps at %s" \
          $clock $gates $before $::env(CORNER)]
  return $plan
}

# Two plans in one: the entries of a net that both name are joined
proc plan_merge {plan more} {
  dict for {net entries} $more {
    foreach entry $entries {
      dict lappend plan $net $entry
    }
  }
  return $plan
}

proc delay_early_clock_sinks {plan cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "delay_early_clock_sinks: no cell $cell"
  }
  set buffers 0
  dict for {name entries} $plan {
    set first  {}
    set second {}
    foreach entry $entries {
      lassign $entry iterm stages
      lappend first $iterm
      if {$stages > 1} {
        lappend second $iterm
      }
    }
    set net [[lindex $first 0] getNet]
    # A net that a clock gate drives (a copy of the merge unit's gates) is
    # delayed as a whole: the buffers go ahead of the gate's clock pin, so
    # that the gate's enable is captured as late as its flip-flops
    set gate [clock_net_gate $net]
    if {$gate ne ""} {
      if {![info exists gated([$gate getName])]} {
        set gated([$gate getName]) 1
        set clock_pin [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        eco_clock_buffer $master clk_skew_delay [$clock_pin getNet] [list $clock_pin] $x $y
        incr buffers
        if {[llength $second]} {
          eco_clock_buffer $master clk_skew_delay [$clock_pin getNet] [list $clock_pin] $x $y
          incr buffers
        }
      }
      continue
    }
    if {[clock_net_buffer $net] eq ""} {
      continue
    }
    set buffer [eco_clock_buffer $master clk_skew_delay $net $first {*}[pin_centre $first]]
    incr buffers
    if {[llength $second]} {
      set inner [[lindex $second 0] getNet]
      eco_clock_buffer $master clk_skew_delay $inner $second {*}[pin_centre $second]
      incr buffers
    }
  }
  puts "eco_timing: $buffers clock buffers of $cell placed ahead of early sinks"
}

# ----------------------------------------------------------------------------
# Input buffers ahead of the partitions
# ----------------------------------------------------------------------------
# The project's flat timing read setup -58.8 ps at SS on run X3D from
# ing3_sop into port 3's ingress registers (395 endpoints below zero in the
# four ports' ingress units, the worst from sop and valid), where sign-off at the
# top read +69.9 ps at the partition's pin. The partition's Liberty view
# gives each input one setup figure, taken with a sharp edge at its pin.
# On the layout, the top's input buffer (a BUFx2) drives the wire to the
# partition's pin at 18.7 fF in 71.0 ps with a 125.5 ps edge, which costs
# the partition's own input buffer another 20 ps or so; neither shows in the
# view. The input buffers of the ports given that drive a partition's pin
# directly take the cell given, ahead of the setup repair.
proc resize_partition_input_buffers {patterns cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "resize_partition_input_buffers: no cell $cell"
  }
  set ports   0
  set resized 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    incr ports
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      foreach output [$buffer getITerms] {
        if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
          continue
        }
        foreach load [$load_net getITerms] {
          if {[[[$load getInst] getMaster] isBlock] && [$buffer getMaster] ne $master} {
            $buffer swapMaster $master
            incr resized
            break
          }
        }
      }
    }
  }
  if {!$ports} {
    error "resize_partition_input_buffers: no input port matches $patterns"
  }
  puts "eco_timing: $resized input buffers of $ports ports ahead of a partition now $cell"
}

# ----------------------------------------------------------------------------
# A partition's clock pin behind buffers
# ----------------------------------------------------------------------------
# The project's flat clock report read clk_core at SS on run Z2 from 460.8
# to 565.7 ps (skew 104.9 ps, limit 100 ps): the tree brings u_port1's
# clock pin about 55 ps before the other three partitions' pins, so that
# every register of u_port1 lies between 460.8 and about 495 ps, while
# u_port2's and u_port3's lie between 547 and 566 ps. The tree builder
# balanced the partitions on their views' latency; the flat report reads
# their registers. Each pin of CLOCK_PIN_DELAYS (pin, count, ...) gets count
# buffers of the cell given in a chain ahead of it, at the pin.
proc delay_clock_pins {pairs cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "delay_clock_pins: no cell $cell"
  }
  set block [ord::get_db_block]
  set buffers 0
  foreach {name count} $pairs {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "delay_clock_pins: $name matches [llength $pin] pins"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [pin_centre [list $iterm]] x y
    for {set step 0} {$step < $count} {incr step} {
      eco_clock_buffer $master clk_pin_delay [$iterm getNet] [list $iterm] $x $y
      incr buffers
    }
    puts [format "eco_timing: %s behind %d buffers of %s" $name $count $cell]
  }
  return $buffers
}

# ----------------------------------------------------------------------------
# Setup margins on named endpoints
# ----------------------------------------------------------------------------
# Sign-off read setup -12.9 ps at the output hdr0_data[20] and -0.8 ps into
# g_hdr_slice[3].skid_free on run Z2, on paths that the setup session had
# read with more than its margin. For each endpoint of SETUP_ENDPOINTS
# (pin or port, margin in ps, ...) the cells and nets of its worst paths
# get a late derate that adds the margin to the worst path's data delay, so
# that the session's repair_timing works on those paths.
proc tighten_setup_endpoints {pairs} {
  foreach {name margin} $pairs {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] != 1} {
      error "tighten_setup_endpoints: $name matches [llength $pins] pins or ports"
    }
    # The worst paths of the endpoint, each startpoint's, within the margin
    # of the worst: the session's worst path need not be sign-off's. Their
    # pins' names and slacks are copied out at once, because a later query
    # of the timer can leave the paths found here invalid.
    set found {}
    foreach end [find_timing_paths -to $pins -path_delay max -group_path_count 20 \
                   -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set names {}
      foreach pin [[$end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend found [list [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] $names]
    }
    if {![llength $found]} {
      error "tighten_setup_endpoints: no setup path to $name"
    }
    set before [lindex $found 0 0]
    set insts  {}
    set nets   {}
    set delay  0.0
    foreach entry $found {
      lassign $entry slack arrival names
      if {$slack > $before + $margin} {
        continue
      }
      # The startpoint is the pin that the data leaves first, whichever
      # end of the list it stands at. The launching register's
      # clock-to-output counts; the endpoint's own cell does not.
      set start_arrival 1e30
      foreach pin_name $names {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
          continue
        }
        set start_arrival [expr {min($start_arrival, [get_property $pin arrival_max_rise])}]
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {$pin_name ne [get_full_name [lindex $pins 0]]} {
          lappend insts $inst
        }
        foreach net [get_nets -quiet -of_objects $pin] {
          lappend nets [get_full_name $net]
        }
      }
      if {$start_arrival < 1e30} {
        set delay [expr {max($delay, $arrival - $start_arrival)}]
      }
    }
    if {[llength $pins] == 1 && [llength [get_pins -quiet $name]]} {
      set own [get_full_name [get_cells -of_objects $pins]]
      set insts [lsearch -all -inline -not -exact $insts $own]
    }
    set insts [lsort -unique $insts]
    if {$delay <= 0.0 || ![llength $insts]} {
      error "tighten_setup_endpoints: no data delay on the paths to $name"
    }
    # The derate counts on cells and nets alike; the factor is scaled until
    # the worst slack has fallen by the margin, within 1 ps (four tries)
    set extra [expr {double($margin) / $delay}]
    set cells [get_cells $insts]
    set wires [get_nets [lsort -unique $nets]]
    for {set try 0} {$try < 4} {incr try} {
      set factor [expr {1.05 + $extra}]
      set_timing_derate -late -data -cell_delay $factor $cells
      set_timing_derate -late -data -net_delay $factor $wires
      set after [expr {[[lindex [find_timing_paths -to $pins -path_delay max] 0] slack] * 1e12}]
      set fallen [expr {$before - $after}]
      if {abs($fallen - $margin) < 1.0 || $fallen <= 0.0} {
        break
      }
      set extra [expr {$extra * $margin / $fallen}]
    }
    puts [format "eco_timing: %s, %d cells derated by %.3f on %.1f ps of data delay, slack %.1f -> %.1f ps" \
            $name [llength $insts] $factor $delay $before $after]
  }
}
