# ----------------------------------------------------------------------------
# global_place.tcl : tm_top header slices beside their pins
# ----------------------------------------------------------------------------
# Sourced by the global placement stage after global placement and before the
# scan chains are stitched by location.
#
# Each port's header slice registers the header outputs and takes the ready
# input at the east edge pins, where the specification leaves 450 ps outside
# the block at each side. In run T8 the placer left port 0's slice halfway
# between the header unit in the west column and the pins, so that the
# register-to-pin paths held seven or eight buffers and missed by up to
# 26.6 ps. The slice's cells are moved into a block beside the pins, and the
# hop from the header unit to the slice, register to register, takes the
# whole cycle instead.

set slice_block [ord::get_db_block]
set slice_dbu   [expr {double([$slice_block getDbUnitsPerMicron])}]
set slice_core  [$slice_block getCoreArea]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A flip-flop (every register of the kit clocks on a pin named CLK)
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

# A cell of one input and one output: a buffer or an inverter
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_register $inst]}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Gates reached from a net through combinational cells, forward to their
# loads or backward to their drivers, up to a depth; registers, macros and
# ports end the walk.
proc is_gate {inst} {
  return [expr {![is_register $inst] && ![[$inst getMaster] isBlock]}]
}

proc walk {nets direction depth} {
  set found [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $found [$inst getName]] || ![is_gate $inst]} {
          continue
        }
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          dict set found [$inst getName] $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          dict set found [$inst getName] $inst
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              lappend next [$in getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The slice of one port: its named registers and the registers that drive
# the header outputs, the repeaters between those and the pins, and the
# slice's own logic: every gate that lies both behind the ready input or a
# slice register's output and in front of a slice register's data pin. The
# beat coming in from the header unit stops at the slice's multiplexers, so
# its own logic stays in the header unit.
proc slice_cells {port} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[string match "g_hdr_slice\\\[$port\\\].*" [plain_name $inst]] && [is_register $inst]} {
      dict set registers [$inst getName] $inst
    }
  }
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match "hdr${port}_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [driver_of [$bterm getNet]]
    while {$inst ne "" && [is_repeater $inst]} {
      dict set chains [$inst getName] $inst
      set net [input_net $inst]
      set inst [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    }
    # Outputs that synthesis tied to a constant have no register
    if {$inst ne "" && [is_register $inst]} {
      dict set registers [$inst getName] $inst
    } else {
      incr ::slice_unregistered
    }
  }
  set ready [$block findBTerm hdr${port}_ready]
  if {$ready eq "NULL"} {
    error "header slice: no pin hdr${port}_ready"
  }
  set sources [list [$ready getNet]]
  set data {}
  foreach inst [dict values $registers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend sources [$iterm getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend data [$iterm getNet]
      }
    }
  }
  set ahead  [walk $data backward 16]
  set behind [walk $sources forward 16]
  set cells [dict merge $registers $chains]
  dict for {name inst} $ahead {
    if {[dict exists $behind $name]} {
      dict set cells $name $inst
    }
  }
  return [dict values $cells]
}

# The free rows nearest the header pins lie north of the east column's SRAMs.
# The four slices fill a band there along the east core edge, port 0 at the
# east end, each cell on a grid of 1.08 by 0.54 um, about three times the
# mean cell area, so that legalisation moves them little.
set macro_top [$slice_core yMin]
foreach inst [$slice_block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] > [$slice_core xMax] - 60.0 * $slice_dbu} {
    set macro_top [expr {max($macro_top, [$box yMax])}]
  }
}
set band_lo [expr {$macro_top / $slice_dbu + 2.0}]
set band_hi [expr {[$slice_core yMax] / $slice_dbu - 1.0}]
set east    [expr {[$slice_core xMax] / $slice_dbu - 1.0}]
if {$band_hi - $band_lo < 20.0} {
  error [format "header slice: band north of the SRAMs is only %.1f um tall" [expr {$band_hi - $band_lo}]]
}

# The repeater chains that the timing-driven passes left on the paths from
# the slice registers to their pins move with the slice, and timing repair
# may remove them later. They are not removed here: remove_buffers, run in
# the session of global placement with a list of 1,223 chain buffers,
# removed all 22,878 buffers of the block (run U).

set pitch_x 1.08
set pitch_y 0.54
set per_column [expr {int(($band_hi - $band_lo) / $pitch_y)}]
set column 0
set slice_unregistered 0
for {set port 0} {$port < 4} {incr port} {
  set cells [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} \
    [slice_cells $port]]
  set index 0
  foreach inst $cells {
    set x [expr {$east - ($column + $index / $per_column) * $pitch_x}]
    set y [expr {$band_lo + ($index % $per_column) * $pitch_y}]
    $inst setLocation [expr {round($x * $slice_dbu)}] [expr {round($y * $slice_dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  set columns [expr {($index + $per_column - 1) / $per_column}]
  puts [format "header slice %d: %d cells moved to x %.1f to %.1f um, y %.1f to %.1f um" \
    $port $index [expr {$east - ($column + $columns - 1) * $pitch_x}] $east $band_lo $band_hi]
  incr column $columns
}
puts "header slice: $slice_unregistered header outputs driven by no register (constants)"
