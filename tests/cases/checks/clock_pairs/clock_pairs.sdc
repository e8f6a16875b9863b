# ----------------------------------------------------------------------------
# clock_pairs.sdc : clocks of the crossing-pair cases, in ps
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] \
  -edges {1 2 5} [get_pins u_gate_half/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_core] \
  -edges {1 2 9} [get_pins u_gate_qtr/GCLK]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_input_delay  0 -clock clk_core [get_ports enable]
set_input_delay  0 -clock clk_reg  [get_ports d]
set_output_delay 0 -clock clk_reg  [get_ports q]
set_output_delay 0 -clock clk_half [get_ports phase]
