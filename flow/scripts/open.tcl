# ----------------------------------------------------------------------------
# open.tcl : views, design and constraints of one stage
# ----------------------------------------------------------------------------

set kit    $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
source $kit/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------
# CORNER names the corner of a single-corner session. Repair after the clock
# tree loads the slow and the fast corner together (CORNERS), the slow one
# first, so that setup and hold are repaired in one session.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
} else {
  set corners [list $corner]
}

# The release dates are the platform's; the kit also holds a later SIMPLE view
# of the fast corner that the platform does not use.
proc read_corner_liberty {file view} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $view $file
  } else {
    read_liberty $file
  }
}
foreach view $corners {
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_corner_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${view}_nldm_$release $view
    }
  }
  foreach macro $::env(MACROS) {
    read_corner_liberty $kit/lib/NLDM/$macro.lib $view
  }
  foreach block $::env(BLOCKS) {
    read_corner_liberty [glob $block/*_$view.lib] $view
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $kit/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef [glob $block/*.lef]
  }
  read_verilog $::env(INPUT)
  link_design $::env(LEVEL)
}

# The synthesis list holds for every later repair too, or the resizer picks
# the weak xp cells (HB3xp67 as a port buffer, for example).
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A query that matches nothing is only a warning in OpenSTA; stop on it,
# because the constraint it carried is then silently lost. Once the clock
# tree is built, the port budgets count from the mean clock arrival, so the
# constraints are read again with the tree in place.
proc read_constraints {} {
  if {[info exists ::env(CLOCK_TREE_BUILT)] || [info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
  }
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# On-chip variation, and more on the SRAMs, which have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
foreach macro $::env(MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

source $kit/setRC.tcl
