# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/placing.tcl

set_routing_layers -signal $::env(LAYERS) -clock $::env(LAYERS)
set_global_routing_layer_adjustment $::env(LAYERS) 0.25

# ----------------------------------------------------------------------------
# Target density
# ----------------------------------------------------------------------------
# The placer spreads the cells to the free area's own fill plus ten points,
# which leaves room for repair buffers without packing the centre.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set free  [expr {[$core dx] * double([$core dy])}]
set cells 0.0
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  if {[[$inst getMaster] isBlock]} {
    set free [expr {$free - $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
foreach blockage [$block getBlockages] {
  set box  [$blockage getBBox]
  set free [expr {$free - [$box getDX] * double([$box getDY])}]
}
set density [expr {min(0.90, $cells / $free + 0.10)}]
puts [format "global placement: cells fill %.1f%% of the free area, target density %.2f" \
  [expr {100.0 * $cells / $free}] $density]

global_placement -timing_driven -routability_driven -density $density

# A level may move groups of cells before the chains are stitched by location
set level_step $::env(PROJECT)/flow/$::env(LEVEL)/global_place.tcl
if {[file exists $level_step]} {
  source $level_step
}

# Chains by location, then supplies for the repair buffers that the
# timing-driven passes kept and for the chain output gates
source $::env(PROJECT)/flow/scripts/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_pins
check_supplies

# UNTIMED names endpoints that are known to be left untimed, each with its
# reason beside the level's setting; any other one stops the flow.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set untimed {}
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {[string match "Warning:*" $name] || $name eq ""} {
    continue
  }
  set known 0
  foreach pattern [split $::env(UNTIMED)] {
    if {$pattern ne ""} {
      set known [expr {$known || [string match $pattern $name]}]
    }
  }
  if {!$known} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  error "constraints leave [llength $untimed] endpoints or registers untimed, such as [lindex $untimed 0]"
}

write_db $::env(OUTPUT)
