include = "signoff/hornachos_map.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hornachos_map/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hornachos_map/base/6_final.odb"
gds = "build/flow/results/asap7/hornachos_map/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
