# ----------------------------------------------------------------------------
# tm_port_func.sdc : tm_port functional mode for sign-off
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Scan outputs are held low while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]

# ============================================================================
# Ingress, south
# ============================================================================

set_input_delay  {*}$core -max 550 [get_ports -filter "direction == input" ing_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" ing_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" ing_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" ing_*]

# ============================================================================
# Lanes to the top, north
# ============================================================================

set lanes_out [get_ports {hl_* dl_* seg_ready slot_ready fd_*}]
set lanes_in  [get_ports {seg_valid seg_segment* slot_valid slot_index* fl_*}]

set_input_delay  {*}$core -max 500 $lanes_in
set_input_delay  {*}$core -min 0   $lanes_in
set_output_delay {*}$core -max 500 $lanes_out
set_output_delay {*}$core -min 0   $lanes_out

# Chunk lane, captured on clk_half in the top
set chunk_out [get_ports -filter "direction == output" cl_*]

set_input_delay  {*}$core -max 550 [get_ports cl_ready]
set_input_delay  {*}$core -min 0   [get_ports cl_ready]
set_output_delay {*}$core -max 550 $chunk_out
set_output_delay {*}$core -min 0   $chunk_out

# Phase from the top's generator
set_input_delay  {*}$core -max 500 [get_ports half_phase]
set_input_delay  {*}$core -min 0   [get_ports half_phase]

# The reset also gates ing_ready directly, and that path must still leave
# the ingress output budget, so the top delivers rst_n early.
set_input_delay  {*}$core -max 300 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# ============================================================================
# Scan ports
# ============================================================================

set_input_delay  {*}$core -max 500 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
