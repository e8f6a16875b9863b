# ----------------------------------------------------------------------------
# eco_route.tcl : detailed routing of the nets an ECO changed
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set_routing_layers -signal $::env(LAYERS) -clock $::env(CLOCK_LAYERS)

if {![grt::have_routes]} {
  error "eco_route: no global routes in $::env(INPUT)"
}

# ----------------------------------------------------------------------------
# Nets without access
# ----------------------------------------------------------------------------
# Pins that the router found no access to in an earlier attempt (DRT-1231),
# on nets that the repair had not touched. Their nets are routed again too.
# The names are split on spaces only, because net names carry backslashes.
set blocked 0
foreach word [split $::env(BLOCKED_PINS)] {
  set name [string trim $word ".,:;()'"]
  if {[set iterm [$block findITerm $name]] ne "NULL"} {
    set net [$iterm getNet]
  } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set net [$block findNet $name]
  }
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr blocked
  }
}
if {[string trim $::env(BLOCKED_PINS)] ne "" && !$blocked} {
  error "eco_route: no routed net among $::env(BLOCKED_PINS)"
}

# ECO_ROUTE=all takes every signal net's wires off and keeps the global
# routes, so that the router finds access to every pin. On run X2's top,
# with 2,184 new cells, routing only the changed nets stopped with DRT-1231
# on pins of untouched flip-flops next to new cells twice, the second time
# 27 minutes in, in the router's second repair pass. Clock nets keep their
# wires: after run X2E had routed them again too, the latest clk_core sink,
# in a partition, came 19.8 ps later (flat skew 95.1 to 114.2 ps at SS).
set route_all [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"}]
if {$route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Options as in detail_route.tcl. Nets that kept their wires stay as they are
# unless the router must move them to clear a violation.
set route_args [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

set rounds 0
for {} {$rounds < 3 && [check_antennas]} {incr rounds} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.rpt

if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}

puts [format "eco_route: %d nets routed, %d of them for pin access,\
%d antenna rounds, %d violations" $unrouted $blocked $rounds [drt::detailed_route_num_drvs]]
write_db $::env(OUTPUT)
