# ----------------------------------------------------------------------------
# flat_open.tcl : both levels linked flat, one corner and mode
# ----------------------------------------------------------------------------

suppress_msg 1212

# ============================================================================
# Liberty of one corner
# ============================================================================

# The kit holds two SIMPLE RVT files for FF. The platform reads the older
# one, and so do the checks.
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_$::env(CORNER)_nldm_*]] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

read_spef $::env(SPEF_TOP)
set copies [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(SPEF_PARTITION)
}
puts "flat_open: $::env(TOP) with [llength $copies] copies of $::env(PARTITION), corner $::env(CORNER)"

# ============================================================================
# Constraints
# ============================================================================

# A query that matches nothing is only a warning in OpenSTA, and the
# constraint it carried would be lost.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
with_output_to_variable sdc_log {
  read_sdc $::env(SDC)
}
puts -nonewline $sdc_log
if {[regexp -line {^Warning.* not found.*$} $sdc_log unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held
# at 1, which leaves every register behind it without a launching clock. Such
# a pin is cut from its constant, so the gate times as a plain clock cell, and
# a case analysis set and removed again makes the timer drop the old constant.
set cut {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend cut $pin
    }
  }
}
foreach pin $cut {
  disconnect_pin [get_nets -of_objects $pin] $pin
  set_case_analysis 0 $pin
  unset_case_analysis $pin
  puts "flat_open: [get_full_name $pin] cut from its constant 1"
}

set_propagated_clock [all_clocks]
