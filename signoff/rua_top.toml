include = "signoff/rua_top.limits.toml"
design = "designs/rua_top.json"
patience = 4

[files]
synth = "build/rua_top/synth.v"
odb = "build/rua_top/final.odb"
gds = "build/rua_top/final.gds"

[[macro]]
name = "fakeram_256x128"
