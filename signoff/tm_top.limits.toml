# Tubingen-TM tile top: the specification's limits

kind = "block"
kit  = "asap7"

# Twice the planned 18,000 cells of the top's own logic
cells = 36000

[limits]
# Half of the tile's 2% static drop; each partition carries the other half
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128    = 4.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64  = 1.0

[timing]
# Register port handshake and reset synchronisers
max_delay_ns = 1.0

# Functional mode clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_half"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_qtr"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz, dividers bypassed
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Ingress, south, clk_core
[[timing.port]]
name      = "ing*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Header outputs, east, clk_core
[[timing.port]]
name      = "hdr*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Memory write, north, clk_half
[[timing.port]]
name      = "mw_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Releases, north, clk_half
[[timing.port]]
name      = "rel_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Scheduler, east, clk_qtr
[[timing.port]]
name      = "sch_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 2.0]

# Register port, west, clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained one beat per core cycle on every port
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min    = 1000

# One 64-byte packet per four core cycles on every port
[[goal]]
figure = "bench_minpkt_per_kcycle"
min    = 250

# Enqueue report within 16 core cycles of the last ingress beat
[[goal]]
figure = "bench_enq_latency_cycles"
max    = 16
