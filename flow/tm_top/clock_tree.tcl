# ----------------------------------------------------------------------------
# clock_tree.tcl : tm_top clock trunks, gated trees and balancing
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [expr {double([$block getDbUnitsPerMicron])}]
set trunk_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx8_ASAP7_75t_L

# The tree builder leaves alone a net whose driver is one of its own buffer
# types, so the buffers at the roots of its trees are BUFx10.
set tap_cell   BUFx10_ASAP7_75t_L

# insert_buffer appends one number to the buffer's and the net's names, so
# a buffer named like its net gives an instance and a wire of one name, which
# Verilator refuses in the scan shift simulation (run U4). Buffer names end
# in _buf.

# ============================================================================
# Queries
# ============================================================================

proc clock_gate {pattern} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match $pattern [get_full_name $cell]]} {
      return $cell
    }
  }
  error "clock_tree: no clock gate matches $pattern"
}

proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc input_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

proc loads_of {net} {
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc is_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}

# Centre of a pin in microns
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Centre of a list of pins in microns, the mean of their centres
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc cell_location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

# Clock pins below a net, through buffers, and through clock gates too when
# through_gates is set. The builder's dummy loads drive nothing and are left
# out.
proc tree_sinks {net {through_gates 0}} {
  set sinks {}
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell] || ($through_gates && [is_gate $cell])} {
      lappend sinks {*}[tree_sinks [output_net $cell] $through_gates]
    } elseif {[llength [output_net $cell]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Buffers below a net that drive clock pins directly
proc tree_leaves {net} {
  set leaves {}
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    if {![is_buffer $cell]} {
      continue
    }
    set below [output_net $cell]
    foreach load [loads_of $below] {
      if {![is_buffer [get_cells -of_objects $load]]} {
        lappend leaves $cell
        break
      }
    }
    lappend leaves {*}[tree_leaves $below]
  }
  return $leaves
}

# Groups of at most group_span um and group_size pins, by halving the pins
# along the longer side of their box until each part fits. The slow clock
# nets and the copies of the merge unit's clock gates are split this way.
set group_span 30.0
set group_size 16

proc pin_groups {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs [list $x $pin]
    lappend ys [list $y $pin]
  }
  set xs [lsort -real -index 0 $xs]
  set ys [lsort -real -index 0 $ys]
  set width  [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set height [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
  if {max($width, $height) <= $::group_span && [llength $pins] <= $::group_size} {
    return [list $pins]
  }
  set order [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $order] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $order 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 1]
  }
  foreach entry [lrange $order $half end] {
    lappend second [lindex $entry 1]
  }
  return [concat [pin_groups $first] [pin_groups $second]]
}

# ============================================================================
# Partition insertion delay
# ============================================================================

# The partition views carry the latency from clk_core to the partition's
# registers as clock tree paths when they are written from a built tree.
# Views of a placed partition have none, and the partition's own clock tree
# report stands in for them. The centre of the early and late figures is
# used.
proc partition_insertion {} {
  foreach block $::env(BLOCKS) {
    set view [glob $block/*_SS.lib]
    set file [open $view]
    set text [read $file]
    close $file
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    array set latency {min 0.0 max 0.0}
    foreach {match kind value} [regexp -all -inline $pattern $text] {
      set latency($kind) [expr {max($latency($kind), $value)}]
    }
    set early $latency(min)
    set late  $latency(max)
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
      set early [expr {$early * 1000.0}]
      set late  [expr {$late * 1000.0}]
    }
    if {$late > 0.0} {
      return [list [expr {($early + $late) / 2.0}] "view [file tail $view]"]
    }
    set report [file dirname $block]/reports/cts_latency.rpt
    if {[file exists $report]} {
      set file [open $report]
      set text [read $file]
      close $file
      if {[regexp {([0-9.]+)\s+([0-9.]+)\s+latency} $text -> early late]} {
        return [list [expr {($early + $late) / 2.0}] "report $report"]
      }
    }
  }
  error "clock_tree: no partition insertion delay in its views or reports"
}

lassign [partition_insertion] view_delay view_source
puts [format "clock_tree: partition insertion %.1f ps in the %s" $view_delay $view_source]

# The view's clock tree path falls short of the partition's latency in
# place. In the flat clock report of run W's tree (the routed partition of
# run J with its extracted parasitics in each copy, SS, without derates) the
# partitions' 4,654 flip-flops each came 226.3 to 241.6 ps after the output
# of the trunk buffer that drives their pins, 233.6 ps on average; the
# wire from that buffer to the pins takes 17.8 ps here. The remaining
# 215.8 ps, with the flow's 5% late derate that this session's arrivals
# carry, gives 226.6 ps; the view gives 148.7 ps. Run U4 balanced to the
# view and run W to 199.6 ps (the partition timed alone with a 48 ps edge),
# and both put the partitions' flip-flops after the top's. The flat clock
# report after the tree shows whether this holds.
set partition_delay 226.6
puts [format "clock_tree: partition insertion %.1f ps as measured in place of the view's" $partition_delay]

# ============================================================================
# Clock generator at the clock port
# ============================================================================

# Placement repair buffers the port net, which costs about 40 ps ahead of
# every tree. The chain is found from the port and removed by name, because
# remove_buffers without names strips every buffer in the design.
proc port_buffers {net} {
  set found {}
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell]} {
      lappend found [get_full_name $cell]
      lappend found {*}[port_buffers [output_net $cell]]
    }
  }
  return $found
}
set port_chain [port_buffers [get_nets clk_core]]
if {[llength $port_chain]} {
  remove_buffers {*}$port_chain
}
puts "clock_tree: [llength $port_chain] buffers removed from the clk_core port net"

set core_gate [clock_gate *u_clkgen*u_gate_core*]
set half_gate [clock_gate *u_clkgen*u_gate_half*]
set qtr_gate  [clock_gate *u_clkgen*u_gate_qtr*]

set partition_pins [get_pins u_port*/clk_core]
set partition_top 0.0
foreach pin $partition_pins {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set partition_top [expr {max($partition_top, [$box yMax] / $dbu)}]
}
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

# The three gates stand side by side where the port wire leaves the middle
# channel, so the trunk from the port reaches each of them over the same wire.
set tap_y [expr {$partition_top + 2.0}]
set offset -2.0
foreach gate [list $half_gate $core_gate $qtr_gate] {
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation [expr {round(($port_x + $offset) * $dbu)}] [expr {round($tap_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 2.0}]
}

# One buffer beside the gates drives them from the port, because sign-off
# wants a buffer at every port, and the gates' clock pins at the end of the
# channel wire saw 99 ps of slew without it (run X, placement estimate).
set gate_clocks {}
foreach gate [list $half_gate $core_gate $qtr_gate] {
  lappend gate_clocks [get_pins [get_full_name $gate]/CLK]
}
set port_buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets clk_core] -load_pins $gate_clocks \
  -location [list $port_x [expr {$tap_y + 1.5}]] -buffer_name clk_port_buf -net_name clk_port]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks them well
# before the flip-flops. Their pins are taken off now and get a buffer beside
# a leaf of their clock's tree once it stands.
set sram_pins {}
foreach macro $::env(MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] eq [get_full_name [output_net $core_gate]]} {
        lappend sram_pins $pin
        [sta::sta_to_db_pin $pin] disconnect
      }
    }
  }
}
puts "clock_tree: [llength $sram_pins] SRAM clock pins held off the tree"

# The moves and the pins taken off leave the parasitics stale
estimate_parasitics -placement

# ============================================================================
# clk_core trunk to the partitions
# ============================================================================

# Two levels of repeaters from the pins' centre to the midpoint of each pair
# of partitions, then one wire to each partition pin, so every pin sees the
# same wire length and the same buffers.
set core_net [output_net $core_gate]
set pin_x {}
foreach pin [lsort -command {apply {{a b} {
  expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}}}} $partition_pins] {
  lappend pin_x [lindex [pin_location $pin] 0]
  lappend ordered $pin
}
set trunk_y  [expr {$partition_top + 3.0}]
set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
set west_x   [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x   [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]

set partition_root [insert_buffer -buffer_cell $trunk_cell -net $core_net -load_pins $partition_pins \
  -location [list $centre_x $trunk_y] -buffer_name clk_partition_root -net_name clk_partition]
set partition_net [output_net $partition_root]
foreach side {west east} pins [list [lrange $ordered 0 1] [lrange $ordered 2 3]] {
  set x [set ${side}_x]
  set pair [insert_buffer -buffer_cell $trunk_cell -net $partition_net -load_pins $pins \
    -location [list $x $trunk_y] -buffer_name clk_partition_${side}_buf -net_name clk_partition_$side]
  insert_buffer -buffer_cell $trunk_cell -net $partition_net -load_pins [input_pin $pair] \
    -location [list [expr {($centre_x + $x) / 2.0}] $trunk_y] \
    -buffer_name clk_partition_${side}_repeater_buf -net_name clk_partition_${side}_repeater
}

# ============================================================================
# Copies of the merge unit's clock gates
# ============================================================================

# The merge unit's clock gates take their enables from clk_core registers
# in the partitions and in the top. A gate at the root of its own tree is
# clocked about 100 ps ahead of its flip-flops, so those enables crossed
# into clk_half far over the 100 ps limit between related clocks (run Y: 58
# register pairs into the gates' enables, up to 356.9 ps at SS). Each gate
# is copied to the leaves instead: its flip-flops are split into groups of
# at most group_span um and group_size pins, and each group gets a gate of
# its own at its centre, an ICGx4 with the gate's enable and test enable.
# The gate itself keeps the first group. The clock pins of all the gates
# then hang on one clk_half tree, which the builder makes like the others,
# and the gated groups are balanced as one group behind it.
set gate_cell ICGx4_ASAP7_75t_L
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL"} {
  error "clock_tree: no master $gate_cell"
}
set merge_gates {}
foreach pin [loads_of [output_net $half_gate]] {
  set cell [get_cells -of_objects $pin]
  if {[is_gate $cell]} {
    lappend merge_gates $cell
  }
}

proc place_at_centre {inst pins} {
  lassign [pins_centre $pins] x y
  set master [$inst getMaster]
  $inst setLocation \
    [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set copied 0
foreach gate $merge_gates {
  set inst   [sta::sta_to_db_inst $gate]
  set parts  [pin_groups [loads_of [output_net $gate]]]
  set clock  [[$inst findITerm CLK] getNet]
  set enable [[$inst findITerm ENA] getNet]
  set test   [[$inst findITerm SE] getNet]
  set gated  [[$inst findITerm GCLK] getNet]
  $inst swapMaster $gate_master
  place_at_centre $inst [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
    set net  [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm CLK] connect $clock
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test
    [$copy findITerm GCLK] connect $net
    foreach pin $part {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $part
    incr copied
  }
}
puts "clock_tree: $copied copies of the merge unit's clock gates"

# ============================================================================
# Roots of the gated trees
# ============================================================================

# Every tree that the builder makes starts at a buffer of its own beside its
# gate, so each can be delayed alone when the trees are balanced.
set core_loads {}
foreach pin [loads_of $core_net] {
  if {[get_full_name $pin] ne [get_full_name [input_pin $partition_root]]} {
    lappend core_loads $pin
  }
}
set core_root [insert_buffer -buffer_cell $tap_cell -net $core_net -load_pins $core_loads \
  -location [cell_location $core_gate] -buffer_name clk_core_root -net_name clk_core_top]

# clk_half feeds the merge unit's gates as well as its own flip-flops
set half_net [output_net $half_gate]
set gate_pins {}
set half_loads {}
foreach pin [loads_of $half_net] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend half_loads $pin
  }
}
set half_root [insert_buffer -buffer_cell $tap_cell -net $half_net -load_pins $half_loads \
  -location [cell_location $half_gate] -buffer_name clk_half_root -net_name clk_half_top]
set gates_root [insert_buffer -buffer_cell $tap_cell -net $half_net -load_pins $gate_pins \
  -location [cell_location $half_gate] -buffer_name clk_half_gates_root -net_name clk_half_gates]

# ============================================================================
# Trees
# ============================================================================

# The qtr gate gets a tap buffer beside it too, because an ICGx1 cannot
# drive the wire to the middle of its tree.
set taps [list $core_root $half_root $gates_root]
proc tap_behind {gate} {
  set tap [insert_buffer -buffer_cell $::tap_cell -net [output_net $gate] \
    -location [cell_location $gate] -buffer_name clk_tap_buf -net_name clk_tap]
  lappend ::taps $tap
  return $tap
}

# Balancing groups: name, clock, root net, offset added to the arrivals
set groups {}
lappend groups [list partitions clk_core $partition_net $partition_delay]
lappend groups [list core clk_core [output_net $core_root] 0.0]
lappend groups [list half clk_half [output_net $half_root] 0.0]
lappend groups [list qtr clk_qtr [output_net [tap_behind $qtr_gate]] 0.0]
lappend groups [list gates clk_half [output_net $gates_root] 0.0]

# The builder takes database names
proc db_name {net} {
  return [[sta::sta_to_db_net $net] getName]
}
set tree_nets [list [db_name [get_nets clk_reg]]]
foreach group $groups {
  if {[lindex $group 0] ne "partitions"} {
    lappend tree_nets [db_name [lindex $group 2]]
  }
}

# The builder moves the driver of each tree to the tree's root, which would
# pull the gates and the tap buffers away from the clock port and leave long
# wires on the gates' weak outputs. They are held in place while it runs.
set held {}
foreach cell [concat [list $core_gate $half_gate $qtr_gate] $taps [get_cells -of_objects $gate_pins]] {
  set inst [sta::sta_to_db_inst $cell]
  $inst setPlacementStatus FIRM
  lappend held $inst
}

clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $trunk_cell \
  -buf_list [list BUFx8_ASAP7_75t_L $trunk_cell] \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Sinks at leaf depth
# ============================================================================

# The builder hangs some clusters straight on an upper buffer beside its
# other branches, which clocks them 40 to 60 ps early. Such sinks get a leaf
# buffer of their own at their centre when they are over 30 ps ahead of
# their tree's mean.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc level_sinks {net tree_mean} {
  set sinks {}
  set below {}
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    set out [output_net $cell]
    if {$out eq ""} {
      continue
    } elseif {[is_buffer $cell]} {
      lappend below $out
    } else {
      lappend sinks $pin
    }
  }
  set added 0
  if {[llength $below] && [llength $sinks] && $tree_mean - [mean_arrival $sinks] > 30.0} {
    insert_buffer -buffer_cell $::delay_cell -net $net -load_pins $sinks \
      -location [pins_centre $sinks] -buffer_name clk_level_buf -net_name clk_level
    incr added
  }
  foreach child $below {
    incr added [level_sinks $child $tree_mean]
  }
  return $added
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set levelled 0
foreach group $groups {
  if {[lindex $group 0] ne "partitions"} {
    set root [lindex $group 2]
    incr levelled [level_sinks $root [mean_arrival [tree_sinks $root]]]
  }
}
puts "clock_tree: $levelled sink clusters moved to leaf depth"

# ============================================================================
# SRAM clock pins on the core tree
# ============================================================================

# Each SRAM gets a buffer beside its clock pins, driven from the net one
# level above the nearest leaf of the core tree, so it starts early and is
# delayed to the flip-flops' arrival with the other groups.
set leaves [tree_leaves [output_net $core_root]]
set followers {}
array set by_sram {}
foreach pin $sram_pins {
  lappend by_sram([get_full_name [get_cells -of_objects $pin]]) $pin
}
foreach sram [lsort [array names by_sram]] {
  set pins $by_sram($sram)
  set here [pin_location [lindex $pins 0]]
  set nearest ""
  foreach leaf $leaves {
    set gap [distance $here [cell_location $leaf]]
    if {$nearest eq "" || $gap < $best} {
      set nearest $leaf
      set best $gap
    }
  }
  set parent [get_nets -of_objects [input_pin $nearest]]
  set upper [get_cells -of_objects [get_pins -of_objects $parent -filter "direction == output"]]
  if {[is_buffer $upper] && [get_full_name $upper] ne [get_full_name $core_root]} {
    set parent [get_nets -of_objects [input_pin $upper]]
  }
  set db_parent [sta::sta_to_db_net $parent]
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect $db_parent
  }

  # The pins are on the macro's left edge, so the buffer stands just outside it
  lassign $here x y
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $parent -load_pins $pins \
    -location [list [expr {$x - 3.0}] $y] -buffer_name clk_sram_buf -net_name clk_sram]
  lappend groups [list $sram clk_core [output_net $buffer] 0.0]
  lappend followers $sram
}

# ============================================================================
# Slow clock nets
# ============================================================================

# Sign-off holds clock pins to 60 ps of slew at TT. In run X about 100 pins
# were over it with placement estimates, on sinks that the builder had hung
# on upper buffers, behind its long-wire buffers, or in leaves that spanned
# up to 137 um. Sinks of a net that reach more than slew_limit at SS (about
# 50 ps at TT) are split into groups of at most group_span um and
# group_size pins, each behind a buffer at its centre. A net whose sinks
# form one group is slow because its driver stands far off or is driven
# slowly itself (run X2: clk_qtr leaves of 7 to 16 sinks at 73 to 119 ps),
# so its group gets a buffer too. Balancing below then takes in the added
# delay. The step follows the SRAM section: ahead of it, in run X2, the
# first estimate after that section stopped with EST-0104.
set slew_limit 70.0

proc slow_nets {net} {
  set slow {}
  set sinks {}
  set worst 0.0
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell]} {
      lappend slow {*}[slow_nets [output_net $cell]]
    } elseif {[llength [output_net $cell]]} {
      lappend sinks $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $::slew_limit} {
    lappend slow [list $net $sinks $worst]
  }
  return $slow
}

proc split_slow_nets {} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set nets {}
  foreach group $::groups {
    if {[lindex $group 0] ne "partitions"} {
      lappend nets {*}[slow_nets [lindex $group 2]]
    }
  }
  set added 0
  set pins 0
  foreach entry $nets {
    lassign $entry net sinks worst
    set parts [pin_groups $sinks]
    puts [format "clock_tree: %s %.1f ps over %d sinks, %d groups" \
      [get_full_name $net] $worst [llength $sinks] [llength $parts]]
    foreach part $parts {
      insert_buffer -buffer_cell $::delay_cell -net $net -load_pins $part \
        -location [pins_centre $part] -buffer_name clk_slew_buf -net_name clk_slew
      incr added
    }
    incr pins [llength $sinks]
  }
  puts [format "clock_tree: %d slow clock nets, %d sinks behind %d new buffers" \
    [llength $nets] $pins $added]
  return [llength $nets]
}

if {[split_slow_nets]} {
  split_slow_nets
}

# ============================================================================
# Balancing
# ============================================================================

# Each group is brought to the latest mean arrival at the slow corner, as
# found before any delay is added, by delay buffers at its root, one a round.
# The partitions count with the insertion delay inside them.
set_propagated_clock [all_clocks]
proc group_mean {group} {
  lassign $group name clock root offset
  set total 0.0
  set count 0
  foreach pin [tree_sinks $root 1] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$clock eq "clk_core"} {
    set offset [expr {$offset + $::core_source}]
  }
  return [expr {$total / $count + $offset}]
}

# The clk_core trees hang behind the always-enabled core gate, where the
# flow constraints start clk_core_tree without the latency from the port
# through the gate (about 90 ps). The divided clocks count it, so the
# clk_core groups were balanced that much early: in the flat clock report
# of run W's tree the top's clk_core flip-flops came about 85 ps after
# clk_half's. The half gate stands beside the core gate on the same trunk
# wire, and its output's arrival stands in for the missing latency.
proc measure_groups {} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set ::core_source [get_property [get_pins -of_objects $::half_gate -filter "direction == output"] arrival_max_rise]
  puts [format "clock_tree: clk_core source latency %.1f ps from the half gate" $::core_source]
  foreach group $::groups {
    set ::mean([lindex $group 0]) [group_mean $group]
  }
}

# The SRAM groups follow the others and do not set the target. Nor do the
# merge unit's gated groups, which come an ICGx4 later than the gates' tree:
# set by them, the target would take the partitions' flip-flops close to
# clk_core's 590 ps latency limit.
measure_groups
set target 0.0
foreach group $groups {
  if {[lindex $group 0] ni $followers && [lindex $group 0] ne "gates"} {
    set target [expr {max($target, $mean([lindex $group 0]))}]
  }
}
puts [format "clock_tree: balancing target %.1f ps" $target]

# A delay buffer adds about 23 ps at the root of a tree, so a tree far from
# the target takes several in one round. An SRAM gets one a round, because
# the first one takes over the macro pins and adds far more. A group is
# taken at most 5 ps past the target, and one less than 18 ps short is
# left: run X2's partitions came 21 ps past it, to 586.5 ps, close to the
# 590 ps latency limit before their own spread. Their root is the trunk, on
# which a BUFx8 adds more than a step, so they get a trunk buffer, one a
# round.
set delay_step 23.0
for {set round 0} {$round < 20} {incr round} {
  set delayed 0
  foreach group $groups {
    lassign $group name clock root
    set gap [expr {$target - $mean($name)}]
    if {$gap > 10.0} {
      set driver [get_cells -of_objects [get_pins -of_objects $root -filter "direction == output"]]
      set count [expr {int(($gap + 5.0) / $delay_step)}]
      set cell $delay_cell
      if {$name in $followers} {
        set count 1
      } elseif {$name eq "partitions"} {
        set count [expr {min($count, 1)}]
        set cell $trunk_cell
      }
      if {$count == 0} {
        continue
      }
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $cell -net $root -location [cell_location $driver] \
          -buffer_name clk_delay_buf -net_name clk_delay
      }
      incr delayed
    }
  }
  if {!$delayed} {
    break
  }
  measure_groups
  puts "clock_tree: round $round, $delayed groups delayed"
}

foreach group $groups {
  puts [format "clock_tree: %-50s %-9s %7.1f ps" [lindex $group 0] [lindex $group 1] $mean([lindex $group 0])]
}

# ============================================================================
# Early leaves
# ============================================================================

# Some leaves hang one level higher than their neighbours and clock their
# flip-flops 40 to 80 ps ahead of the clock's mean. Each leaf more than 20
# ps early gets delay buffers between its driver and its sinks, since delay
# at a tree's root would move the whole tree. A leaf is a buffer that drives
# clock pins; on the gates' tree those pins are the copies' clock pins, and
# the leaf's arrival is then that of the flip-flops behind the copies, so
# that a delay goes ahead of a copy and not between it and its flip-flops:
# the copy's clock pin is the capture pin of its enable from clk_core, and
# put behind it, the delay left that pin early (placement estimates at SS:
# 51 pairs into the copies' enables over 100 ps, worst 115.3 ps). This is
# done for the groups of clk_half, for clk_qtr, and for the top's own
# clk_core flip-flops and SRAMs (the group core), since each clock's skew
# counts against the same 100 ps limit as its crossings.
proc leaf_sinks {leaf} {
  set sinks {}
  foreach pin [loads_of [output_net $leaf]] {
    set cell [get_cells -of_objects $pin]
    if {![is_buffer $cell] && [llength [output_net $cell]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The flip-flop and macro clock pins of a leaf, through its clock gates
proc leaf_registers {leaf} {
  set pins {}
  foreach pin [leaf_sinks $leaf] {
    set cell [get_cells -of_objects $pin]
    if {[is_gate $cell]} {
      lappend pins {*}[tree_sinks [output_net $cell] 1]
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_leaves {net} {
  set leaves {}
  foreach pin [loads_of $net] {
    set cell [get_cells -of_objects $pin]
    if {![is_buffer $cell]} {
      continue
    }
    if {[llength [leaf_sinks $cell]]} {
      lappend leaves $cell
    }
    lappend leaves {*}[clock_leaves [output_net $cell]]
  }
  return $leaves
}

proc lift_early_leaves {clock names limit} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set sinks {}
  set leaves {}
  foreach group $::groups {
    if {[lindex $group 0] in $names} {
      lappend sinks {*}[tree_sinks [lindex $group 2] 1]
      lappend leaves {*}[clock_leaves [lindex $group 2]]
    }
  }
  set clock_mean [mean_arrival $sinks]
  # The late end counts too: in run X eight leaves of the spare lines' tree
  # hung behind a long-wire buffer that the builder had added, 60 ps after
  # the clock's mean, and the clock's skew was 117 ps. Leaves more than
  # late_window before the latest leaf are lifted towards it as well.
  set means {}
  foreach leaf $leaves {
    set registers [leaf_registers $leaf]
    if {[llength $registers]} {
      lappend means $leaf [mean_arrival $registers]
    }
  }
  set late_end 0.0
  foreach {leaf arrival} $means {
    set late_end [expr {max($late_end, $arrival)}]
  }
  set floor [expr {max($clock_mean - $limit, $late_end - $::late_window)}]
  set lifted 0
  foreach {leaf arrival} $means {
    set sinks [leaf_sinks $leaf]
    set gap [expr {$floor + $limit - $arrival}]
    if {$arrival < $floor} {
      set count [expr {max(1, round($gap / $::delay_step))}]
      for {set step 0} {$step < $count} {incr step} {
        set net [get_nets -of_objects [lindex $sinks 0]]
        insert_buffer -buffer_cell $::delay_cell -net $net -load_pins $sinks \
          -location [cell_location $leaf] -buffer_name clk_leaf_delay_buf -net_name clk_leaf_delay
      }
      incr lifted
    }
  }
  puts [format "clock_tree: %s mean %.1f ps, latest leaf %.1f ps, %d early leaves delayed" \
    $clock $clock_mean $late_end $lifted]
  return $lifted
}

set late_window 70.0
foreach {clock names} {clk_half {half gates} clk_qtr {qtr} clk_core {core}} {
  if {[lift_early_leaves $clock $names 20.0]} {
    lift_early_leaves $clock $names 20.0
  }
}

set_propagated_clock [all_clocks]

# ============================================================================
# Non-default rules
# ============================================================================

# The tree builder gives its root nets a double-spacing rule. In run T7 the
# global router dropped it for congestion on one root net and then stopped
# with a heap underflow on another clock net (GRT-0183), so the top's trees
# are routed with the default rule.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clock_tree: non-default rule taken off $cleared nets"
