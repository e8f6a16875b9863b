# ----------------------------------------------------------------------------
# floorplan.tcl : tm_port outline, rows and tracks
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------
# Every flip-flop grows by five sites (0.0729 um2) when it becomes its scan
# twin later, so it is counted at that size here.
set block      [ord::get_db_block]
set dbu2       [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^DFFHQNx} [$master getName]]} {
    set cell_area [expr {$cell_area + $area + 0.0729}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cells and macros fill 54% of the core, whose sides keep the planned ratio
# of 112 to 58 and fall on whole rows and sites. Two empty rows north and
# south keep the M5 straps clear of the M5 signal pins on those edges.
set utilisation 0.54
set aspect      [expr {112.0 / 58.0}]
set row_height  0.270
set site_width  0.054
set pin_margin  0.540

set core_area   [expr {($cell_area + $macro_area) / $utilisation}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width [expr {$core_height + 2 * $pin_margin}]] \
  -core_area [list 0 $pin_margin $core_width [expr {$core_height + $pin_margin}]]
source $kit/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(OUTPUT)
