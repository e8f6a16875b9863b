# ----------------------------------------------------------------------------
# macros.tcl : tm_port packing SRAMs and signal pins
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/placing.tcl

# Chunk-lane bits that a macro's read data reach, through at most three flip-flops
proc chunk_bits_of {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen  {}
  set bits  {}
  set flops 0
  while {[llength $frontier] && $flops <= 3} {
    set next {}
    set crossed 0
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^cl_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
          lappend bits $bit
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          set crossed 1
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    incr flops $crossed
    set frontier $next
  }
  return [lsort -integer -unique $bits]
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_uy  [expr {[[$block getDieArea] yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Packing SRAMs
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "expected two packing SRAMs, found [llength $srams]"
}

# The SRAM whose read data reach chunk byte 0 holds bytes 0 to 7 of each row
# and stands at the west edge.
lassign $srams west east
set west_bits [chunk_bits_of $west]
set east_bits [chunk_bits_of $east]
if {[lsearch -exact $east_bits 0] >= 0} {
  lassign [list $east $west] west east
  lassign [list $east_bits $west_bits] west_bits east_bits
}
puts "macros: [$west getName] reaches [llength $west_bits] chunk bits and goes west,\
  [$east getName] reaches [llength $east_bits]"

# Both stand flush with the core edge, centred on the row grid, and mirrored
# so that their pin edges face the logic between them.
set sram_width  [expr {[[$west getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$west getMaster] getHeight] / double($dbu)}]
set row_height  0.270
set sram_y [expr {$core_ly + round(($core_uy - $core_ly - $sram_height) / 2 / $row_height) * $row_height}]

place_macro -macro_name [$west getName] -location [list $core_lx $sram_y] -orientation MY -exact
place_macro -macro_name [$east getName] -location [list [expr {$core_ux - $sram_width}] $sram_y] -orientation R0 -exact
snap_to_tracks $west
snap_to_tracks $east
check_macros

# The rows are cut back 10 um from the pin edges, for the pin escape and the
# hold buffers. The outer edges are flush with the core, so a symmetric cut
# removes rows on the pin side only.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y 0.54
block_pin_edges $halo

check_macros

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Chunk data stand above the SRAM that supplies them.
set west_chunk {}
set east_chunk {}
set other_chunk {}
foreach port [port_names cl_data*] {
  regexp {\[([0-9]+)\]} $port -> bit
  if {[lsearch -exact $west_bits $bit] >= 0} {
    lappend west_chunk $port
  } elseif {[lsearch -exact $east_bits $bit] >= 0} {
    lappend east_chunk $port
  } else {
    lappend other_chunk $port
  }
}

# The rest of the north edge in data-flow order: chunk control, header lane,
# clock and test, descriptor lane, supplies and flushes.
set middle {}
foreach pattern {cl_valid cl_ready cl_beat* cl_queue* cl_address* cl_position* cl_strobe*} {
  lappend middle {*}[port_names $pattern]
}
lappend middle {*}$other_chunk
foreach pattern {hl_* clk_core rst_n half_phase test_mode scan_en scan_in* scan_out* dl_* seg_* slot_* fl_* fd_*} {
  lappend middle {*}[port_names $pattern]
}

# The outer strips of the edge, 26% of its width each, stand over the SRAMs
# and their keep-outs.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set side      [expr {0.26 * $die_width}]
spread_pins $west_chunk north 1.0                           $side
spread_pins $middle     north $side                         [expr {$die_width - $side}]
spread_pins $east_chunk north [expr {$die_width - $side}]   [expr {$die_width - 1.0}]

# Ingress on the south edge, control between the two halves of the data
set data [port_names ing_data*]
set south [lrange $data 0 63]
foreach pattern {ing_valid ing_ready ing_sop ing_eop ing_empty* ing_queue* ing_error} {
  lappend south {*}[port_names $pattern]
}
lappend south {*}[lrange $data 64 end]
spread_pins $south south [expr {0.09 * $die_width}] [expr {0.91 * $die_width}]

check_pins

write_db $::env(OUTPUT)
