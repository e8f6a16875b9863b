# Tubingen-TM tile top: implementation settings

include = "signoff/tm_top.limits.toml"
design  = "designs/tm_top.json"

[files]
synth = "build/tm_top/synth/1_synth.v"
odb   = "build/tm_top/final/6_final.odb"
gds   = "build/tm_top/final/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
