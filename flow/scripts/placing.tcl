# ----------------------------------------------------------------------------
# placing.tcl : pin spreading and placement checks
# ----------------------------------------------------------------------------

# Pins of one edge, evenly spread between two positions along it: M5 on the
# north and south edges, M4 on the east and west edges
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0.0] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west  { set location [list 0.0 $along] }
    }
    # M4 and M5 take only listed widths and rectangles, so a pin is one wire
    # wide and a wire joins it end to end.
    if {$edge in {north south}} {
      set layer M5
      set size {0.024 0.384}
    } else {
      set layer M4
      set size {0.384 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Every macro placed, inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
          [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every signal port has a placed pin
proc check_pins {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no pin"
    }
  }
  puts "check_pins: every signal port placed"
}

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Every supply pin of every cell on a supply net
proc check_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr count
    }
  }
  puts "check_supplies: $count supply pins connected"
}

# Hard placement blockage over the strip in front of each SRAM's pin edge.
# The rows there are cut as well; the blockage keeps global placement out too.
proc block_pin_edges {halo} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pins_lx [$box xMax]
    set pins_ux [$box xMin]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_lx [expr {min($pins_lx, [$pin xMin])}]
      set pins_ux [expr {max($pins_ux, [$pin xMax])}]
    }
    if {$pins_lx - [$box xMin] < [$box xMax] - $pins_ux} {
      set x0 [expr {max([$core xMin], [$box xMin] - $halo * $dbu)}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {min([$core xMax], [$box xMax] + $halo * $dbu)}]
    }
    create_blockage -region [list [expr {$x0 / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {$x1 / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Move a placed macro by less than one track pitch so that its signal pins
# lie on the routing tracks: M4 pins on the horizontal M4 tracks, M5 pins on
# the vertical M5 tracks. Pins between tracks leave the router only off-track
# access, which it could not route cleanly at the SRAMs' 0.144 um pin pitch.
proc snap_to_tracks {inst} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set core  [$block getCoreArea]
  lassign [$inst getLocation] x y
  set shift(x) 0
  set shift(y) 0
  foreach {name axis} {M4 y M5 x} {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$axis eq "y"} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    set pitch($axis) $step
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      if {[[$shape getTechLayer] getName] ne $name} {
        continue
      }
      set box [$iterm getBBox]
      if {$axis eq "y"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set offset [expr {($centre - $origin) % $step}]
      set shift($axis) [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
      break
    }
  }

  # Stay inside the core: take the shift the other way round where needed
  set box [$inst getBBox]
  if {[$box xMin] + $shift(x) < [$core xMin] || [$box xMax] + $shift(x) > [$core xMax]} {
    set shift(x) [expr {$shift(x) < 0 ? $shift(x) + $pitch(x) : $shift(x) - $pitch(x)}]
  }
  if {[$box yMin] + $shift(y) < [$core yMin] || [$box yMax] + $shift(y) > [$core yMax]} {
    set shift(y) [expr {$shift(y) < 0 ? $shift(y) + $pitch(y) : $shift(y) - $pitch(y)}]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift(x)}] [expr {$y + $shift(y)}]
  $inst setPlacementStatus $status
  puts "snap_to_tracks: [$inst getName] moved by $shift(x) $shift(y) dbu"
}
