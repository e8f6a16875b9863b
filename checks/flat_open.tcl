# ----------------------------------------------------------------------------
# flat_open.tcl : both levels linked flat, one corner and mode
# ----------------------------------------------------------------------------

suppress_msg 1212

# with_output_to_variable catches an error in its body and goes on, which
# would leave an SDC read only up to its first bad line.
proc read_logged {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  return $log
}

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

# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held
# at 1, which leaves every register behind it without a launching clock. The
# SDC picks its port reference registers from the clock arrivals as it is
# read, so both pins of every gate are set to don't care before it. Warning
# 1521 then names each pin that a tie cell or the mode holds.
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {ENA SE} {
    lappend gate_pins [get_pins [get_full_name $gate]/$name]
  }
}
set_logic_dc $gate_pins
puts "flat_open: [llength $gate_pins] clock gate pins (ENA, SE) set to don't care"

# A query that matches nothing is only a warning in OpenSTA, and the
# constraint it carried would be lost.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
set sdc_log [read_logged {
  read_sdc $::env(SDC)
}]
if {[regexp -line {^Warning.* not found.*$} $sdc_log unmatched]} {
  error "constraint matches nothing: $unmatched"
}

set_propagated_clock [all_clocks]
