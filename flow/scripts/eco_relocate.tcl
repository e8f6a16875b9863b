# ----------------------------------------------------------------------------
# eco_relocate.tcl : header-out slices moved next to their east-edge ports
# ----------------------------------------------------------------------------
# Each header port leaves through a register slice (g_hdr_slice in tm_top)
# that the RTL means to stand at the east edge, where hdr<p>_ready enables
# its output register and flags. The placer put the slices of ports 0 and 1
# between their header SRAMs and the edge: on run X2 slice 0's registers
# stood at x 98 to 149 um and slice 1's at 205 to 492 um, against their
# pins at x 542 um, and sign-off of run X2E read setup -31.9 ps from
# hdr0_ready through 420 um of wire. The slice's input side is a whole
# core cycle from the header-out unit, so the wire belongs there.
#
# relocate_header_slices moves the registers of each port given, every cell
# whose loads are all moved cells (the enable multiplexers and the ready's
# port buffer) and every cell whose inputs all come from moved cells (output
# inverters, but not the port buffers) into the port's box (port, lower left
# x and y, width and height in um), keeping their order. The plain buffers
# among those cells are removed instead, so that the repair after the move
# buffers the new wires. The moved registers get their own leaf clock
# buffers: a copy of their former leaf driver's cell per group of registers,
# fed from the input net of the nearest leaf driver of the same clock root,
# so that they hang at the depth of the tree where they were. It returns the
# cells in the boxes that were there before, which may move in legalisation.

# Clock tree cells that pass a clock on
proc relocate_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc relocate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc relocate_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The first cell up the tree that is not a buffer or inverter, or the port
proc relocate_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [relocate_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "none"}]
    }
    if {![relocate_is_tree_cell $driver]} {
      return [$driver getName]
    }
    set net [relocate_input_net $driver]
    if {$net eq ""} {
      return "none"
    }
  }
  error "relocate_root: no root within 64 levels"
}

proc relocate_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc relocate_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return ""
}

# A buffer or hold buffer outside the clock trees, between two nets of no
# port
proc relocate_is_plain_buffer {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# The buffer's loads go to its input net, and the buffer and its output net
# are destroyed
proc relocate_remove_buffer {inst} {
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
      set driver $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    error "relocate_remove_buffer: [$inst getName] lacks an input or output net"
  }
  foreach iterm [$output getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc relocate_header_slices {boxes group} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set displaced {}
  set total_moved 0
  set total_buffers 0
  set total_removed 0

  foreach {port box_lx box_ly width height} $boxes {
    set edge [expr {$box_lx + $width}]
    # Registers of the slice and of the port's output register
    set moved [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {([string first "g_hdr_slice\\\[$port\\\]." $name] == 0 || [string match "hdr${port}_*" $name])
          && [relocate_is_register $inst]} {
        dict set moved $inst 1
      }
    }
    set registers [dict keys $moved]
    if {![llength $registers]} {
      error "relocate_header_slices: no registers of header port $port"
    }

    # Cells whose every load is a moved cell, until none is added
    set grown 1
    while {$grown} {
      set grown 0
      foreach inst [dict keys $moved] {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
          set driver [relocate_driver $net]
          if {$driver eq "" || [dict exists $moved $driver] || [[$driver getMaster] isBlock]
              || [relocate_is_register $driver] || [$driver getPlacementStatus] ne "PLACED"} continue
          set only 1
          foreach out [$driver getITerms] {
            if {![$out isOutputSignal]} continue
            set onet [$out getNet]
            if {$onet eq "NULL"} continue
            if {[llength [$onet getBTerms]]} { set only 0 }
            foreach load [$onet getITerms] {
              if {[$load isInputSignal] && ![dict exists $moved [$load getInst]]} { set only 0 }
            }
          }
          if {$only} {
            dict set moved $driver 1
            set grown 1
          }
        }
      }
    }

    # Cells whose every input comes from a moved cell and which drive no
    # port (the output inverters and the repeaters that carried the slice's
    # outputs and flags across the die), in the order found
    set forward {}
    set grown 1
    while {$grown} {
      set grown 0
      foreach inst [concat [dict keys $moved] $forward] {
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[dict exists $moved $cell] || $cell in $forward || [[$cell getMaster] isBlock]
                || [relocate_is_register $cell] || [$cell getPlacementStatus] ne "PLACED"} continue
            set only 1
            foreach pin [$cell getITerms] {
              set pin_net [$pin getNet]
              if {$pin_net eq "NULL"} continue
              if {[$pin isInputSignal]} {
                set driver [relocate_driver $pin_net]
                if {$driver eq "" || !([dict exists $moved $driver] || $driver in $forward)} {
                  set only 0
                }
              } elseif {[$pin isOutputSignal] && [llength [$pin_net getBTerms]]} {
                set only 0
              }
            }
            if {$only} {
              lappend forward $cell
              set grown 1
            }
          }
        }
      }
    }

    # The buffers among them go: their input net takes their loads, and the
    # repair after the move buffers the new wires again. Moved along, the
    # repeaters of the 400 um wires stacked in the boxes (run X2, port 0 and
    # 1: about 800 cells each, 379 of them BUFx16f), and the incremental
    # global routing of the moved nets had not ended after 34 minutes.
    set removed_buffers 0
    foreach inst [concat [dict keys $moved] $forward] {
      if {[relocate_is_plain_buffer $inst]} {
        relocate_remove_buffer $inst
        dict unset moved $inst
        set at [lsearch -exact $forward $inst]
        if {$at >= 0} {
          set forward [lreplace $forward $at $at]
        }
        incr removed_buffers
      }
    }

    # The cells keep their order, squeezed into the box
    set xs {}
    set ys {}
    dict for {inst one} $moved {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set sx [expr {$x1 > $x0 ? min(1.0, ($width - 2.0) * $dbu / ($x1 - $x0)) : 1.0}]
    set sy [expr {$y1 > $y0 ? min(1.0, ($height - 1.0) * $dbu / ($y1 - $y0)) : 1.0}]

    # Cells in the box before the move may be displaced in legalisation
    foreach inst [$block getInsts] {
      if {[dict exists $moved $inst] || [[$inst getMaster] isBlock]
          || [$inst getPlacementStatus] ne "PLACED"} continue
      lassign [$inst getLocation] x y
      if {$x >= $box_lx * $dbu && $x <= $edge * $dbu && $y >= $box_ly * $dbu
          && $y <= ($box_ly + $height) * $dbu} {
        lappend displaced $inst
      }
    }

    set before_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    dict for {inst one} $moved {
      lassign [$inst getLocation] x y
      set nx [expr {int($box_lx * $dbu + 1.0 * $dbu + ($x - $x0) * $sx)}]
      set ny [expr {int($box_ly * $dbu + ($y - $y0) * $sy)}]
      $inst setLocation $nx $ny
    }
    # Each passing cell at the mean of its drivers
    foreach inst $forward {
      set fx 0.0
      set fy 0.0
      set drivers 0
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        lassign [[relocate_driver [$pin getNet]] getLocation] x y
        set fx [expr {$fx + $x}]
        set fy [expr {$fy + $y}]
        incr drivers
      }
      $inst setLocation [expr {int($fx / $drivers)}] [expr {int($fy / $drivers)}]
    }
    foreach inst $forward {
      dict set moved $inst 1
    }

    # Leaf clock buffers of their own
    set clocked {}
    set roots {}
    set masters {}
    foreach inst $registers {
      set iterm [relocate_clock_iterm $inst]
      if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
        error "relocate_header_slices: [$inst getName] has no clock net"
      }
      set net [$iterm getNet]
      dict set roots [relocate_root $net] 1
      set driver [relocate_driver $net]
      if {$driver eq "" || ![relocate_is_tree_cell $driver]} {
        error "relocate_header_slices: [$inst getName] hangs on no clock buffer"
      }
      dict incr masters [[$driver getMaster] getName]
      lappend clocked [list $inst $iterm]
    }
    if {[dict size $roots] != 1} {
      error "relocate_header_slices: port $port's registers have [dict size $roots] clock roots"
    }
    set root [lindex [dict keys $roots] 0]
    set master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
    set master [[ord::get_db] findMaster $master_name]

    # Leaf drivers of the same root outside the moved set, and their inputs
    set leaves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [relocate_driver $net]
      if {$driver eq "" || ![relocate_is_tree_cell $driver]} continue
      set sinks 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $moved $inst] && [relocate_is_register $inst]} {
          incr sinks
        }
      }
      if {$sinks && [relocate_root $net] eq $root} {
        lappend leaves $driver
      }
    }
    if {![llength $leaves]} {
      error "relocate_header_slices: no leaf driver of $root outside the slice"
    }

    # Columns 20 um wide, each cut by height into groups
    set columns {}
    foreach item $clocked {
      lassign [[lindex $item 0] getLocation] x y
      dict lappend columns [expr {int(($x - $box_lx * $dbu) / (20.0 * $dbu))}] [list $y {*}$item]
    }
    set used {}
    dict for {column items} $columns {
      set items [lsort -integer -index 0 $items]
      for {set first 0} {$first < [llength $items]} {incr first $group} {
        set chunk [lrange $items $first [expr {$first + $group - 1}]]
        set cx 0.0
        set cy 0.0
        foreach item $chunk {
          lassign [[lindex $item 1] getLocation] x y
          set cx [expr {$cx + $x}]
          set cy [expr {$cy + $y}]
        }
        set cx [expr {int($cx / [llength $chunk])}]
        set cy [expr {int($cy / [llength $chunk])}]
        # Nearest leaf driver, counting the parents already used
        set best ""
        set best_cost 0
        foreach leaf $leaves {
          lassign [$leaf getLocation] lx ly
          set parent [[relocate_input_net $leaf] getName]
          set uses [expr {[dict exists $used $parent] ? [dict get $used $parent] : 0}]
          set cost [expr {abs($lx - $cx) + abs($ly - $cy) + $uses * 20.0 * $dbu}]
          if {$best eq "" || $cost < $best_cost} {
            set best $leaf
            set best_cost $cost
          }
        }
        set parent [relocate_input_net $best]
        dict incr used [$parent getName]
        set olds {}
        set iterms {}
        foreach item $chunk {
          set iterm [lindex $item 2]
          lappend olds [$iterm getNet]
          lappend iterms $iterm
        }
        eco_clock_buffer $master hdr_slice_clk $parent $iterms $cx $cy
        # A former leaf net left without loads loses its driver
        foreach old [lsort -unique $olds] {
          set loads 0
          foreach other [$old getITerms] {
            if {[$other isInputSignal]} { incr loads }
          }
          if {!$loads} {
            set driver [relocate_driver $old]
            if {$driver ne ""} {
              odb::dbInst_destroy $driver
              incr total_removed
            }
            odb::dbNet_destroy $old
          }
        }
        incr total_buffers
      }
    }
    incr total_moved [dict size $moved]
    puts [format "eco_relocate: header port %d, %d registers, %d cells of their inputs and %d of their outputs from x %.1f um to a %.0f x %.0f um box at (%.1f, %.1f), %d buffers removed, clock root %s" \
            $port [llength $registers] [expr {[dict size $moved] - [llength $registers] - [llength $forward]}] \
            [llength $forward] $before_x \
            $width $height $box_lx $box_ly $removed_buffers $root]
  }
  puts [format "eco_relocate: %d cells moved, %d leaf clock buffers added (%s), %d emptied leaf buffers removed, %d cells in the boxes free to move" \
          $total_moved $total_buffers $master_name $total_removed [llength $displaced]]
  return $displaced
}
