# ----------------------------------------------------------------------------
# build.tcl : partition database that breaks every floorplan rule
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeregfile_128x64.lef

set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip tm_port]
set dbu   [$block getDbUnitsPerMicron]

$block setDieArea  [odb::new_Rect 0 0 [expr {60 * $dbu}] [expr {60 * $dbu}]]
$block setCoreArea [odb::new_Rect 0 540 [expr {60 * $dbu}] [expr {540 + 218 * 270}]]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
for {set row 0} {$row < 218} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block "row_$row" $site 0 [expr {540 + $row * 270}] $orient HORIZONTAL 222 270
}

proc port {name x y layer} {
  set block [ord::get_db_block]
  set net   [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  set bpin  [odb::dbBPin_create $bterm]
  set dbu   [$block getDbUnitsPerMicron]
  set x     [expr {int($x * $dbu)}]
  set y     [expr {int($y * $dbu)}]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x $y [expr {$x + 24}] [expr {$y + 24}]
  $bpin setPlacementStatus PLACED
  return $net
}

proc cell {master name x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu   [$block getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Pins on the wrong edges and layer
set clk_core [port clk_core 30 59.976 M5]
set clk_reg  [port clk_reg  31 59.976 M5]
port ing_valid 10 59.976 M5
port hl_valid  20 0 M4

# SRAMs: pins facing the west core edge, and one 5 um short of the east edge
set west [cell fakeregfile_128x64 u_west/u_macro 0 10]
set east [cell fakeregfile_128x64 u_east/u_macro [expr {60 - 8.36 - 5}] 10]

# A buffer inside the halo of the east SRAM's pin edge
cell BUFx2_ASAP7_75t_R u_halo 40 20

# Chain 0 is too long, chain 1 mixes clocks, chain 2 ends on a synchroniser
proc chain {bit names clocks} {
  set block    [ord::get_db_block]
  set previous [port "scan_in\[$bit\]" 0 30 M5]
  foreach name $names clock $clocks {
    set inst [cell SDFHx1_ASAP7_75t_R $name 30 30]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SI] connect $previous
    set previous [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $previous
  }
  odb::dbBTerm_create $previous "scan_out\[$bit\]"
}

set names  {}
set clocks {}
for {set index 0} {$index <= 1000} {incr index} {
  lappend names  "long_$index"
  lappend clocks $clk_core
}
chain 0 $names $clocks
chain 1 {mixed_core mixed_reg} [list $clk_core $clk_reg]
chain 2 {u_regs/u_request_sync/stage2_reg u_regs/u_request_sync/stage1_reg} [list $clk_core $clk_core]

write_db $::env(OUTPUT)
