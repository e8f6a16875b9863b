# ----------------------------------------------------------------------------
# core_latency.tcl : the missing source latency of clk_core_tree
# ----------------------------------------------------------------------------
# The top's flow constraints time the registers behind the always-enabled
# core gate by clk_core_tree, a clock created on the gate's output, because
# OpenSTA passes no edge through an ICG whose enable is tied high. That
# clock's latency starts at the gate, so it misses the trunk from the port
# and the gate itself: about 100 ps at SS on run X2. Sign-off times the gate
# as a buffer and counts that latency. Without it the flow read a hold check
# from clk_half into clk_core about 100 ps better than sign-off did (run X2:
# +48.7 ps in the flow, -45.9 ps at sign-off, on the same scan path).
#
# set_core_tree_latency gives clk_core_tree a source latency equal to the
# arrival at the gate's clock pin plus the gate's delay, early and late, in
# the loaded corner. The gate's arc is derated like every cell by the flow
# constraints (0.95 early, 1.05 late).
#
# On a path from an input port, whose budget counts from a register's clock
# pin, OpenSTA takes the early-to-late difference of this latency back as
# reconvergence pessimism, which sign-off does not (16.3 ps on run X2's path
# from hdr0_ready); eco_timing.tcl allows for that in setup repair. Giving
# both edges the late value (run X2E's setup session) moved the capture edge
# late by as much, so it gained nothing there and read setup from clk_half
# into clk_core too well.

proc set_core_tree_latency {} {
  set clock [get_clocks -quiet clk_core_tree]
  if {![llength $clock]} {
    return
  }
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clkgen*u_gate_core*]
  if {[llength $gates] != 1} {
    error "set_core_tree_latency: [llength $gates] core gates found, expected one"
  }
  set input  [get_pins -of_objects $gates -filter "name == CLK"]
  set output [get_pins -of_objects $gates -filter "direction == output"]
  # The gate has an unconditional arc and two with the enable's conditions,
  # which OpenSTA gives no delay; the slowest arc is the one that counts.
  set delay_late  0.0
  set delay_early 0.0
  foreach edge [get_timing_edges -from $input -to $output] {
    if {[get_property $edge delay_max_rise] > $delay_late} {
      set delay_late  [get_property $edge delay_max_rise]
      set delay_early [get_property $edge delay_min_rise]
    }
  }
  if {$delay_late <= 0.0} {
    error "set_core_tree_latency: no arc with a delay through the core gate"
  }
  set late  [expr {[get_property $input arrival_max_rise] + 1.05 * $delay_late}]
  set early [expr {[get_property $input arrival_min_rise] + 0.95 * $delay_early}]
  if {$late <= 0.0 || $early <= 0.0} {
    error "set_core_tree_latency: no arrival at the core gate"
  }
  set_clock_latency -source -late  $late  $clock
  set_clock_latency -source -early $early $clock
  puts [format "core_latency: clk_core_tree source latency %.1f ps early, %.1f ps late" \
          $early $late]
}
