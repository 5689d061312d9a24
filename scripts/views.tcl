source flow/settings.tcl

set views_dir build/views
file mkdir $views_dir

source scripts/libraries.tcl
read_kit_corner SS

read_db build/sf_slice/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# abstract, netlist and constraints
# The timing models are written by scripts/timing_model.tcl, a session for each corner.
write_abstract_lef -bloat_occupied_layers $views_dir/sf_slice.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/sf_slice.v
read_sdc $constraints
read_spef build/sf_slice/final.spef
write_sdc $views_dir/sf_slice.sdc
file copy -force build/sf_slice/final.gds $views_dir/sf_slice.gds
