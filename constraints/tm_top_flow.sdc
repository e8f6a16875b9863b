# ----------------------------------------------------------------------------
# tm_top_flow.sdc : tm_top implementation constraints, test inputs free
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

proc clock_gate_output {instance} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match "*${instance}*" [get_full_name $cell]]} {
      return [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  error "no clock gate matches $instance"
}

create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divider gates in tm_clkgen pass every second and every fourth clk_core
# edge, so both divided clocks keep the high phase of clk_core.
create_generated_clock -name clk_half -source [get_ports clk_core] \
  -edges {1 2 5} [clock_gate_output u_clkgen*u_gate_half]
create_generated_clock -name clk_qtr -source [get_ports clk_core] \
  -edges {1 2 9} [clock_gate_output u_clkgen*u_gate_qtr]

# OpenSTA passes no rising edge through an ICG whose ENA is tied high, which
# leaves every register behind the always-enabled core gate untimed. This
# clock restores them in the flow only. Its source latency misses the trunk
# and the gate itself, so core-to-divided crossings read pessimistic for hold
# and optimistic for setup by that much here. The source must be the port,
# because OpenSTA hangs in check_setup with the gate's CLK pin as source.
create_generated_clock -name clk_core_tree -source [get_ports clk_core] \
  -divide_by 1 [clock_gate_output u_clkgen*u_gate_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# OpenSTA takes the capture clock's uncertainty on a crossing, which gives
# 60 ps into clk_half, 120 ps into clk_qtr and 30 ps back into clk_core.
set_clock_uncertainty -setup 30  [get_clocks {clk_core clk_core_tree}]
set_clock_uncertainty -setup 60  [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk_core interfaces
# ============================================================================

set core [at_mean_arrival clk_core_tree]

# Ingress, south
set_input_delay  {*}$core -max 400 [get_ports -filter "direction == input" ing*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" ing*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" ing*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" ing*]

# Header outputs, east
set_input_delay  {*}$core -max 450 [get_ports -filter "direction == input" hdr*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" hdr*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" hdr*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" hdr*]

# ============================================================================
# clk_half interfaces
# ============================================================================

set half [at_mean_arrival clk_half]

# Memory write, north
set_input_delay  {*}$half -max 1000 [get_ports -filter "direction == input" mw_*]
set_input_delay  {*}$half -min 0    [get_ports -filter "direction == input" mw_*]
set_output_delay {*}$half -max 1000 [get_ports -filter "direction == output" mw_*]
set_output_delay {*}$half -min 0    [get_ports -filter "direction == output" mw_*]

# Releases, north
set_input_delay  {*}$half -max 900 [get_ports -filter "direction == input" rel_*]
set_input_delay  {*}$half -min 0   [get_ports -filter "direction == input" rel_*]
set_output_delay {*}$half -max 900 [get_ports -filter "direction == output" rel_*]
set_output_delay {*}$half -min 0   [get_ports -filter "direction == output" rel_*]

# ============================================================================
# clk_qtr interfaces
# ============================================================================

set qtr [at_mean_arrival clk_qtr]

# Scheduler, east
set_input_delay  {*}$qtr -max 1600 [get_ports -filter "direction == input" sch_*]
set_input_delay  {*}$qtr -min 0    [get_ports -filter "direction == input" sch_*]
set_output_delay {*}$qtr -max 2000 [get_ports -filter "direction == output" sch_*]
set_output_delay {*}$qtr -min 0    [get_ports -filter "direction == output" sch_*]

# ============================================================================
# Phase outputs against clk_core
# ============================================================================

# Neighbours sample the phase outputs on clk_core, so each toggle must also
# reach them 450 ps before the next clk_core edge and never at the launching
# edge itself. The second output delay adds that check to the divided one.
set phases [get_ports {mw_phase rel_phase sch_phase}]
set_output_delay {*}$core -max 450 -add_delay $phases
set_output_delay {*}$core -min 0   -add_delay $phases

# ============================================================================
# clk_reg interface
# ============================================================================

set register [at_mean_arrival clk_reg]

# Register port, west
set_input_delay  {*}$register -max 4000 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$register -min 0    [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$register -max 4000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register -min 0    [get_ports -filter "direction == output" reg_*]

# ============================================================================
# Test inputs and scan
# ============================================================================

# scan_en and test_mode stay free here so that shift paths get their hold
# repair. The scan ports carry the func mode's budgets of 500 ps at the
# core rate (tm_top_func.sdc), where sign-off times them too. With no
# outside delay here, the flow left the wires from scan_in[34] and
# scan_in[21] across the die to their chains' first registers at 456 ps of
# slack, and sign-off read -43.3 and -30.3 ps on them (run X3D).
set_input_delay  {*}$core -max 0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core -min 0 [get_ports {test_mode scan_en}]

# Chain 24 holds the clk_reg flip-flops and shifts on clk_reg, the others
# shift on clk_core.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 50} {incr chain} {
  if {$chain == 24} continue
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay  {*}$register -max 500 [get_ports {scan_in[24]}]
set_input_delay  {*}$register -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$register -max 500 [get_ports {scan_out[24]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[24]}]

# ============================================================================
# Asynchronous crossings
# ============================================================================

set core_clocks [get_clocks {clk_core clk_core_tree}]

# The register handshake crosses between clk_reg and clk_core through tm_sync,
# and its address, data and read data are held stable while the synchronised
# request or acknowledge qualifies them. Bound the skew between the bits to
# one core period and cut the hold check, which has no meaning across
# asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_clocks
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks clk_reg]

# Both resets are asserted asynchronously and released through tm_reset_sync.
# Bound their spread to the synchronisers and to the gated ready and
# acknowledge outputs, and cut the hold check.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
