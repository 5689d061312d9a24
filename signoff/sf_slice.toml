include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice_common.toml"]
design = "design.json"

[files]
synth = "build/sf_slice/synth.v"
odb = "build/sf_slice/final.odb"
gds = "build/sf_slice/final.gds"
