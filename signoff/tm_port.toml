# Tubingen-TM port partition: implementation settings

include = "signoff/tm_port.limits.toml"
design  = "designs/tm_port.json"

[files]
synth = "build/tm_port/synth/1_synth.v"
odb   = "build/tm_port/final/6_final.odb"
gds   = "build/tm_port/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tm_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tm_port_shift.sdc"]

# Port budgets from the top's floorplan (Tubingen-TM constraints, section 4)
[[timing.port]]
name      = "ing_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "hl_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "dl_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "seg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "slot_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "fl_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = "fd_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "cl_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "half_phase"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.30]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Descriptor lane
[[allow]]
what   = "constant_output"
names  = ["dl_descriptor[46]", "dl_descriptor[47]", "dl_descriptor[48]", "dl_descriptor[49]", "dl_descriptor[50]", "dl_descriptor[51]", "dl_descriptor[52]"]
reason = "the link field of the descriptor is written by the top's queue manager; the partition drives it low and the top does not register it"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and are stitched after global placement; the RTL ties scan_out low"

# Memories, the last two only in the top's RTL around the partition
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
