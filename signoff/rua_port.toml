include = "signoff/rua_port.limits.toml"
design = "designs/rua_port.json"

[files]
synth = "build/rua_port/synth.v"
odb = "build/rua_port/final.odb"
gds = "build/rua_port/final.gds"
