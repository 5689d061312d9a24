include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice_common.toml"]
name = "sf_slice-eco1"
design = "build/eco1/source/design.json"

# release 1.1: the STATUS error bits, a functional ECO on the database of release 1.0
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/build/sf_slice/final.odb"
gds = "build/eco1/build/sf_slice/final.gds"

[frozen]
start = "build/sf_slice/final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the ECO adds cells in free sites and reroutes only the nets it touches"

[[goal]]
figure = "cells_moved"
max = 0
