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
# x and y, width and height in um), spread evenly over its rows in their
# order (relocate_spread). The plain buffers among those cells are removed
# instead, so that the repair after the move buffers the new wires. The moved registers get their own leaf clock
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

proc relocate_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The cells go to the rows of the box (lower left x and y, width and
# height in um), each row taking an equal share of their width in their
# order by y, and within a row they stand in their order by x with equal
# gaps. Run X2H squeezed the cells' former spread into its boxes, which put
# 4,519 cells into 40 x 30 um and left 7,609 routing violations there.
# Returns the share of the box's area that the cells take.
proc relocate_spread {insts box_lx box_ly width height} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set lx [expr {round($box_lx * $dbu)}]
  set ux [expr {round(($box_lx + $width) * $dbu)}]
  set ly [expr {round($box_ly * $dbu)}]
  set uy [expr {round(($box_ly + $height) * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ly && [$box yMax] <= $uy && [$box xMin] <= $lx && [$box xMax] >= $ux} {
      lappend rows [list [$box yMin] $row]
    }
  }
  if {![llength $rows]} {
    error "relocate_spread: no whole row in the box at ($box_lx, $box_ly)"
  }
  set rows  [lsort -integer -index 0 $rows]
  set count [llength $rows]
  set items {}
  set total 0
  set area  0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set w [[$inst getMaster] getWidth]
    lappend items [list $inst $x $y $w]
    incr total $w
    set area [expr {$area + [relocate_area $inst]}]
  }
  set share [expr {double($total) / $count}]
  set sum 0
  foreach item [lsort -integer -index 2 [lsort -integer -index 1 $items]] {
    set w [lindex $item 3]
    set index [expr {min($count - 1, int(($sum + $w / 2.0) / $share))}]
    lappend in_row($index) $item
    incr sum $w
  }
  foreach index [array names in_row] {
    lassign [lindex $rows $index] y row
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set orient [$row getOrient]
    set used 0
    foreach item $in_row($index) {
      incr used [lindex $item 3]
    }
    if {$used > $ux - $lx} {
      error [format "relocate_spread: row %d of the box at (%s, %s) needs %.1f um of %.1f" \
               $index $box_lx $box_ly [expr {$used / $dbu}] $width]
    }
    set gap [expr {double($ux - $lx - $used) / ([llength $in_row($index)] + 1)}]
    set x [expr {$lx + $gap}]
    foreach item [lsort -integer -index 1 $in_row($index)] {
      lassign $item inst - - w
      set snapped [expr {$origin + int(round(($x - $origin) / $site)) * $site}]
      $inst setOrient $orient
      $inst setLocation $snapped $y
      set x [expr {$x + $w + $gap}]
    }
  }
  return [expr {$area / ($width * $height)}]
}

proc relocate_header_slices {boxes group} {
  set ::relocate_feeds [dict create]
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set displaced {}
  set total_moved 0
  set total_buffers 0
  set total_branches 0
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

    # Cells in the box before the move may be displaced in legalisation
    set displaced_area 0.0
    foreach inst [$block getInsts] {
      if {[dict exists $moved $inst] || $inst in $forward || [[$inst getMaster] isBlock]
          || [$inst getPlacementStatus] ne "PLACED"} continue
      lassign [$inst getLocation] x y
      if {$x >= $box_lx * $dbu && $x <= $edge * $dbu && $y >= $box_ly * $dbu
          && $y <= ($box_ly + $height) * $dbu} {
        lappend displaced $inst
        set displaced_area [expr {$displaced_area + [relocate_area $inst]}]
      }
    }

    # The moved cells spread evenly over the box's rows in their order
    # (relocate_spread); then each passing cell goes to the mean of its
    # drivers, and all are spread again in the order that this gives
    set xs {}
    dict for {inst one} $moved {
      lappend xs [lindex [$inst getLocation] 0]
    }
    set before_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    relocate_spread [dict keys $moved] $box_lx $box_ly $width $height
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
    set density [relocate_spread [dict keys $moved] $box_lx $box_ly $width $height]
    puts [format "eco_relocate: header port %d's box holds %.0f um2 of moved cells and %.0f um2 of cells that were there, %.0f%% of its %.0f um2" \
            $port [expr {$density * $width * $height}] $displaced_area \
            [expr {100.0 * ($density + $displaced_area / ($width * $height))}] [expr {$width * $height}]]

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
      if {$sinks && ![string match hdr_slice_* [$driver getName]] && [relocate_root $net] eq $root} {
        lappend leaves $driver
      }
    }
    if {![llength $leaves]} {
      error "relocate_header_slices: no leaf driver of $root outside the slice"
    }

    # Branches of the box's own, one for each section of the box at most
    # 48 um wide: a copy of the branch buffer (the driver of the leaf
    # drivers' input nets) nearest to the section's centre, at that centre,
    # fed from that buffer's input net, so that the moved registers keep the
    # depth and about the arrival of the tree's other registers. A feeding
    # net counts 20 um further for each branch that it feeds already. Run
    # X2H's trial hung each new leaf buffer on the input net of its nearest
    # leaf driver, 15 to 115 um away, and the registers' clock came up to
    # 100 ps after the mean (placement estimates at SS), where sign-off holds
    # registers on port paths to within 50 ps of it.
    set sections [expr {int(ceil($width / 48.0))}]
    set section_width [expr {$width / $sections}]
    set parents {}
    for {set section 0} {$section < $sections} {incr section} {
      set centre_x [expr {int(($box_lx + ($section + 0.5) * $section_width) * $dbu)}]
      set centre_y [expr {int(($box_ly + $height / 2.0) * $dbu)}]
      set best ""
      set best_cost 0
      foreach leaf $leaves {
        set branch [relocate_driver [relocate_input_net $leaf]]
        if {$branch eq "" || ![relocate_is_tree_cell $branch]} continue
        set feed [[relocate_input_net $branch] getName]
        set uses [expr {[dict exists $::relocate_feeds $feed] ? [dict get $::relocate_feeds $feed] : 0}]
        lassign [$branch getLocation] bx by
        set cost [expr {abs($bx - $centre_x) + abs($by - $centre_y) + $uses * 20.0 * $dbu}]
        if {$best eq "" || $cost < $best_cost} {
          set best $branch
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "relocate_header_slices: no branch buffer above the leaves of $root"
      }
      set feed [relocate_input_net $best]
      dict incr ::relocate_feeds [$feed getName]
      set branch [eco_clock_buffer [$best getMaster] hdr_slice_branch $feed {} $centre_x $centre_y]
      foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend parents [$iterm getNet]
        }
      }
      incr total_branches
      puts [format "eco_relocate: header port %d, section %d: leaf buffers on %s, a copy of %s at (%.1f, %.1f), fed from %s" \
              $port $section [$branch getName] [$best getName] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [$feed getName]]
    }

    # Columns 20 um wide, each cut by height into groups, each group on the
    # branch of its section
    set columns {}
    foreach item $clocked {
      lassign [[lindex $item 0] getLocation] x y
      dict lappend columns [expr {int(($x - $box_lx * $dbu) / (20.0 * $dbu))}] [list $y {*}$item]
    }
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
        set section [expr {min($sections - 1, max(0, int(($cx / $dbu - $box_lx) / $section_width)))}]
        set parent [lindex $parents $section]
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
  puts [format "eco_relocate: %d cells moved, %d branch and %d leaf clock buffers added (%s), %d emptied leaf buffers removed, %d cells in the boxes free to move" \
          $total_moved $total_branches $total_buffers $master_name $total_removed [llength $displaced]]
  return $displaced
}
