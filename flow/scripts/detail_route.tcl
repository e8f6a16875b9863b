# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

set reports $::env(REPORTS)
set_routing_layers -signal $::env(LAYERS) -clock $::env(CLOCK_LAYERS)

if {![grt::have_routes]} {
  error "no global routes in $::env(INPUT)"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set route_args [list -output_drc $reports/drt_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Diodes where the router left antenna faults, routed again each round
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/drt_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(OUTPUT)
