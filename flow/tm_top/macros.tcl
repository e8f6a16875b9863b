# ----------------------------------------------------------------------------
# macros.tcl : tm_top partitions, SRAMs and signal pins
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/placing.tcl

set block   [ord::get_db_block]
set dbu     [expr {double([$block getDbUnitsPerMicron])}]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Macros by unit
# ----------------------------------------------------------------------------
# Each macro is keyed by its role and port (or bank) from its instance path.
set partitions {}
set headers    {}
set macros     {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[regexp {^u_port([0-3])$} $name -> port]} {
    dict set partitions $port $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_hdrstore([0-3])/} $name -> port]} {
    dict lappend headers $port $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_qmgr([0-3])/} $name -> port]} {
    dict set macros descriptors$port $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_refcnt/g_bank\\?\[([0-3])\\?\]} $name -> bank]} {
    dict set macros counts$bank $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    dict set macros bitmap $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name has no place in the floorplan"
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# R0 at the south core edge, west to east, 10 um apart
set part_master [[dict get $partitions 0] getMaster]
set part_width  [expr {[$part_master getWidth] / $dbu}]
set part_height [expr {[$part_master getHeight] / $dbu}]
set channel     [expr {($core_ux - $core_lx - 4 * $part_width) / 3}]
for {set port 0} {$port < 4} {incr port} {
  set column($port) [expr {$core_lx + $port * ($part_width + $channel)}]
  place_macro -macro_name [[dict get $partitions $port] getName] \
    -location [list $column($port) $core_ly] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# North of each partition: a 20 um band for chunk capture and header write
# staging, then the descriptor SRAM (west) and the count bank (east), then the
# two header SRAMs. SRAMs stand 14 um in from the column edges, so the outer
# ones clear the core edge by the distance that keeps their rows tapped, and
# their pin edges face the logic in the column.
set row_height 0.270
set inset      14.0
set staging    20.0
set band_gap   12.0
set file_width  [expr {[[[dict get $macros descriptors0] getMaster] getWidth] / $dbu}]
set file_height [expr {[[[dict get $macros descriptors0] getMaster] getHeight] / $dbu}]
set ram_width   [expr {[[[lindex [dict get $headers 0] 0] getMaster] getWidth] / $dbu}]
set ram_height  [expr {[[[lindex [dict get $headers 0] 0] getMaster] getHeight] / $dbu}]

set lower_y [expr {$core_ly + ceil(($part_height + $staging) / $row_height) * $row_height}]
set upper_y [expr {$lower_y + ceil(($file_height + $band_gap) / $row_height) * $row_height}]
if {$upper_y + $ram_height > $core_uy - $inset} {
  error "header SRAMs do not fit under the north core edge"
}

for {set port 0} {$port < 4} {incr port} {
  set west_x [expr {$column($port) + $inset}]
  place_macro -macro_name [[dict get $macros descriptors$port] getName] \
    -location [list $west_x $lower_y] -orientation MY -exact
  place_macro -macro_name [[dict get $macros counts$port] getName] \
    -location [list [expr {$column($port) + $part_width - $inset - $file_width}] $lower_y] \
    -orientation R0 -exact

  lassign [dict get $headers $port] header_west header_east
  place_macro -macro_name [$header_west getName] \
    -location [list $west_x $upper_y] -orientation MY -exact
  place_macro -macro_name [$header_east getName] \
    -location [list [expr {$column($port) + $part_width - $inset - $ram_width}] $upper_y] \
    -orientation R0 -exact
}

# Free-segment bitmap between the middle columns, level with the count banks
set bitmap [dict get $macros bitmap]
set bitmap_height [expr {[[$bitmap getMaster] getHeight] / $dbu}]
set bitmap_x [expr {($core_lx + $core_ux - $file_width) / 2}]
set bitmap_y [expr {$lower_y + round(($file_height - $bitmap_height) / 2 / $row_height) * $row_height}]
place_macro -macro_name [$bitmap getName] -location [list $bitmap_x $bitmap_y] -orientation R0 -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    snap_to_tracks $inst
  }
}
check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows stop 10 um from every macro side, which covers the pin edges and
# empties the partition channels.
cut_rows -halo_width_x 10.0 -halo_width_y 1.08
block_pin_edges 10.0

# The placer would fill the gaps between neighbouring columns' SRAMs, and
# routing then overflows at their mouths, so those gaps get soft blockages.
set srams [dict values $macros]
foreach port {0 1 2 3} {
  lappend srams {*}[dict get $headers $port]
}
foreach left $srams {
  foreach right $srams {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {([$b xMin] - [$a xMax]) / $dbu}]
    if {$gap > 0 && $gap < 40.0 && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      create_blockage -soft -region [list [expr {[$a xMax] / $dbu}] \
        [expr {max([$a yMin], [$b yMin]) / $dbu}] [expr {[$b xMin] / $dbu}] \
        [expr {min([$a yMax], [$b yMax]) / $dbu}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Ingress pins stand right under the partition pins that they feed.
for {set port 0} {$port < 4} {incr port} {
  foreach name [port_names "ing${port}_*"] {
    set mterm [$part_master findMTerm [string map [list "ing${port}_" ing_] $name]]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [expr {$column($port) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.0] -pin_size {0.024 0.384} \
      -force_to_die_boundary
  }
}

# Clock in the middle channel, under the clock generator
set middle [expr {($core_lx + $core_ux) / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $middle 0.0] -pin_size {0.024 0.384} \
  -force_to_die_boundary

# Memory write in the middle 200 um of the north edge, releases beside it
set north {}
foreach pattern {mw_valid mw_ready mw_phase mw_addr* mw_strobe* mw_data*} {
  lappend north {*}[port_names $pattern]
}
spread_pins $north north [expr {$middle - 100.0}] [expr {$middle + 100.0}]
set releases {}
foreach pattern {rel_valid0 rel_segment0* rel_valid1 rel_segment1* rel_ready rel_phase} {
  lappend releases {*}[port_names $pattern]
}
spread_pins $releases north [expr {$middle + 102.0}] [expr {$middle + 122.0}]

# East edge, north of the partitions only, so that no route to it runs down
# the partition's side. The scheduler lanes (clk_qtr, 1.6 ns in and 2.0 ns
# out) take its south part. The header outputs (450 ps outside) take its
# north end, three M4 tracks apart, port 0 northmost, beside the free rows
# north of the east column's SRAMs where their slices stand
# (flow/tm_top/global_place.tcl).
set lanes {}
for {set port 0} {$port < 4} {incr port} {
  lappend lanes {*}[port_names "sch_enq${port}_*"] {*}[port_names "sch_deq${port}_*"]
}
lappend lanes sch_phase
set headers_out {}
for {set port 3} {$port >= 0} {incr port -1} {
  lappend headers_out {*}[port_names "hdr${port}_*"]
}
set east_lo    [expr {$core_ly + $part_height + 10.0}]
set east_hi    [expr {$core_uy - 2.0}]
set headers_lo [expr {$east_hi - 0.144 * [llength $headers_out]}]
if {$headers_lo < $east_lo + 0.144 * [llength $lanes]} {
  error "east edge pins do not fit north of the partitions"
}
spread_pins $lanes east $east_lo [expr {$headers_lo - 1.0}]
spread_pins $headers_out east $headers_lo $east_hi

# Each partition's scan chains leave from the middle of its north edge. In
# the functional mode their ports have 0.5 ns outside, and from the west
# edge the wires to the eastern partitions took the rest of the cycle (run
# W: scan_out[15] at -134 ps at SS, 440 ps of repeaters from u_port3). So
# the ports of the outer partitions stand on the west and east edges just
# north of them, and those of the middle two on the south edge at the west
# side of the channel east of each, reached down the channel.
set ::port_chains 6
proc partition_scan_ports {port} {
  set names {}
  for {set chain [expr {$::port_chains * $port}]} {$chain < $::port_chains * ($port + 1)} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set scan_lo [expr {$core_ly + $part_height + 1.0}]
set scan_hi [expr {$scan_lo + 6.0}]
if {$scan_hi > $core_ly + $part_height + 10.0 - 1.0} {
  error "partition scan ports do not fit under the east edge's lanes"
}
spread_pins [partition_scan_ports 0] west $scan_lo $scan_hi
spread_pins [partition_scan_ports 3] east $scan_lo $scan_hi
foreach port {1 2} {
  set channel_lx [expr {$column($port) + $part_width}]
  if {$port == 1 && $channel_lx + 3.5 > $middle - 1.0} {
    error "partition scan ports run into the clock pin"
  }
  spread_pins [partition_scan_ports $port] south [expr {$channel_lx + 0.5}] [expr {$channel_lx + 3.5}]
}

# Register port, second clock, resets, test and the top's own scan chains on
# the west edge, north of the first partition's scan ports
set west {}
foreach pattern {reg_* clk_reg rst_reg_n rst_core_n test_mode scan_en} {
  lappend west {*}[port_names $pattern]
}
for {set chain [expr {4 * $::port_chains}]} {$chain < [expr {4 * $::port_chains + 26}]} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $west west [expr {$scan_hi + 2.0}] [expr {$core_uy - 2.0}]

check_pins

write_db $::env(OUTPUT)
