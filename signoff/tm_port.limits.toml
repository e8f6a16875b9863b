# Tubingen-TM port partition: the specification's limits

kind = "block"
kit  = "asap7"

# Twice the planned 21,000 cells of one partition
cells = 42000

[limits]
# Half of the tile's 2% static drop; the top carries the other half
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 2.0

# Functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]
