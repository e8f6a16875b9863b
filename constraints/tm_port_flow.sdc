# ----------------------------------------------------------------------------
# tm_port_flow.sdc : tm_port implementation constraints, test inputs free
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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

# Placement repair otherwise leaves nets of 60 to 90 loads on M2 in the scan
# enable tree, whose wire resistance alone took the far loads to 353 ps
# against the library's 320 ps (run I).
set_max_fanout 24 [current_design]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]

# ============================================================================
# Ingress, south
# ============================================================================

# Inputs take the tile's 550 ps (Tubingen-TM constraints, section 4). The
# flow repairs 10 ps more on both sides: flat timing reads the inputs with
# the tile's wires, and its hold at FF from port 2's inputs was +0.6 ps at
# a minimum of 0 (run X3E).
set_input_delay  {*}$core -max 560 [get_ports -filter "direction == input" ing_*]
set_input_delay  {*}$core -min -10 [get_ports -filter "direction == input" ing_*]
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
# Test inputs and scan
# ============================================================================

# scan_en and test_mode stay free here so that shift paths get their hold
# repair. Setup of the scan ports is judged at 10 ns in the shift mode, so
# they carry no outside delay at the core rate: a budget of 500 ps left the
# scan_en tree 487 ps short at 1 GHz and stalled the repair of every other
# path (run F).
set_input_delay  {*}$core -max 0   [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 0   [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
