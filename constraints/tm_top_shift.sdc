# ----------------------------------------------------------------------------
# tm_top_shift.sdc : tm_top scan shift mode for sign-off
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# test_mode holds both divider gates open, so clk_half and clk_qtr are
# clk_core itself and get no clock of their own.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The divider gates pass every edge and the scan outputs are enabled.
set_case_analysis 1 [get_ports test_mode]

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

set core     [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# ============================================================================
# Scan ports
# ============================================================================

# Chain 24 holds the clk_reg flip-flops and shifts on clk_reg, the others
# shift on clk_core.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 50} {incr chain} {
  if {$chain == 24} continue
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 2000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

set_input_delay  {*}$register -max 2000 [get_ports {scan_in[24]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[24]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[24]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[24]}]

# ============================================================================
# Functional ports at the test rate
# ============================================================================

# Registers still drive the functional outputs while they shift. Every
# interface keeps its functional budget, counted on clk_core in place of
# the divided clocks.
set core_in  [get_ports -filter "direction == input"  {ing* hdr* mw_* rel_* sch_*}]
set core_out [get_ports -filter "direction == output" {ing* hdr* mw_* rel_* sch_*}]

set_input_delay  {*}$core -max 400  [get_ports -filter "direction == input" ing*]
set_input_delay  {*}$core -max 450  [get_ports -filter "direction == input" hdr*]
set_input_delay  {*}$core -max 1000 [get_ports -filter "direction == input" mw_*]
set_input_delay  {*}$core -max 900  [get_ports -filter "direction == input" rel_*]
set_input_delay  {*}$core -max 1600 [get_ports -filter "direction == input" sch_*]
set_input_delay  {*}$core -min 0    $core_in

set_output_delay {*}$core -max 400  [get_ports -filter "direction == output" ing*]
set_output_delay {*}$core -max 450  [get_ports -filter "direction == output" hdr*]
set_output_delay {*}$core -max 1000 [get_ports -filter "direction == output" mw_*]
set_output_delay {*}$core -max 900  [get_ports -filter "direction == output" rel_*]
set_output_delay {*}$core -max 2000 [get_ports -filter "direction == output" sch_*]
set_output_delay {*}$core -min 0    $core_out

set_input_delay  {*}$register -max 4000 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$register -min 0    [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$register -max 4000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register -min 0    [get_ports -filter "direction == output" reg_*]

# ============================================================================
# Asynchronous crossings
# ============================================================================

# clk_core and clk_reg come from separate test clock sources, and no chain
# mixes them. The handshake crossing keeps the bound that it has in the
# functional mode, with the hold check cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Both resets are asserted asynchronously and released through tm_reset_sync.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
