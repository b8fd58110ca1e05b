include = "signoff/kaituna_tce.limits.toml"
design = "design.json"

[files]
synth = "build/kaituna_tce/1_synth.v"
odb = "build/kaituna_tce/final.odb"
gds = "build/kaituna_tce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]
