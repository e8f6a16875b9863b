# Tubingen-TM tile top: implementation settings

include = "signoff/tm_top.limits.toml"
design  = "designs/tm_top.json"

[files]
synth = "build/tm_top/synth/1_synth.v"
odb   = "build/tm_top/final/6_final.odb"
gds   = "build/tm_top/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tm_top_shift.sdc"]

# Functional ports at the test rate, and scan ports in the functional mode
[[timing.port]]
name      = "ing*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "hdr*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "mw_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "rel_*"
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = "sch_*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs*request", "u_regs*core_acknowledge"]
reason = "four-phase handshake between clk_reg and clk_core, each level through tm_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs*write", "u_regs*word", "u_regs*write_data", "u_regs*core_read_data"]
reason = "held from the request until its acknowledge; the synchronised request or acknowledge enables the capture"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through tm_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "the reset synchronisers stay out of the chains and have no bypass, so shift sees the same structure"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and are stitched after global placement; the RTL ties scan_out low"

# Memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Port partition, hardened once and placed four times
[[macro]]
name = "tm_port"
lef  = "build/tm_port/views/tm_port.lef"
gds  = "build/tm_port/final/6_final.gds"
lib  = { slow = "build/tm_port/views/tm_port_SS.lib", typical = "build/tm_port/views/tm_port_TT.lib", fast = "build/tm_port/views/tm_port_FF.lib" }

# Coverage
[[coverage.exclude]]
module = "tm_segalloc"
text   = ["default: state <= IDLE"]
reason = "the allocation state has three encoded values in two bits, and no transition writes the fourth"

# Register port byte offset
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32-bit words addressed by reg_addr[11:2]; bits 1:0 of the byte address are ignored (Tubingen-TM tile interface, section 3.6 Register port)"
