# ----------------------------------------------------------------------------
# floorplan.tcl : tm_top outline, rows and tracks
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four partitions side by side with 10 um channels fill the core width. The
# die is twice as wide as it is tall, and the top's logic and SRAMs fill the
# region north of the partitions.
set dbu       [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set partition [[ord::get_db] findMaster tm_port]
set part_width [expr {[$partition getWidth] / $dbu}]
set channel    10.000
set margin_x    6.048
set margin_y    6.210
set row_height  0.270

set core_width  [expr {4 * $part_width + 3 * $channel}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {round($die_width / 2 / $row_height) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $kit/openRoad/make_tracks.tcl

puts [format "floorplan: partition %.3f um wide, die %.3f x %.3f um" $part_width $die_width $die_height]

write_db $::env(OUTPUT)
