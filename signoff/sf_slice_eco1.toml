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
except = ["_50177_", "_50178_", "_50179_", "_50180_", "_50181_", "_50183_", "_50184_", "_50185_", "_50186_", "_50187_", "_50188_", "_50189_", "_50190_", "_50191_", "_50192_", "_50193_", "_50194_", "_50195_", "_50196_", "u_regs.status_corrected$_SDFFE_PN0P_", "u_regs.status_uncorrectable$_SDFFE_PN0P_"]
reason = "the 19 gates of the old read data of STATUS bits 1 and 2 drive nothing after the ECO and are removed, and the two new STATUS registers are new sinks of clk_core"

[[goal]]
figure = "cells_moved"
max = 0

# The change synthesizes to 44 cells (42 gates and 2 registers). The ECO touches 145 nets: the new cells'
# outputs, the existing nets that they read, the two scan chain nets that they split and the nets that lost a
# pin to the removed gates. Each bound is twice that.
[[goal]]
figure = "cells_added"
max = 88

[[goal]]
figure = "nets_rerouted"
max = 290
