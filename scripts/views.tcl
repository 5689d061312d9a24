source flow/settings.tcl

set views_dir build/views
file mkdir $views_dir

# libraries of one corner
# Each corner's timing model is written in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output delays.
set kit_corner SS
if {[info exists ::env(VIEW_CORNER)]} {
    set kit_corner $::env(VIEW_CORNER)
}
source scripts/libraries.tcl
read_kit_corner $kit_corner

read_db build/sf_slice/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

if {![info exists ::env(VIEW_CORNER)]} {
    # abstract, netlist and constraints
    write_abstract_lef -bloat_occupied_layers $views_dir/sf_slice.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/sf_slice.v
    read_sdc $constraints
    read_spef build/sf_slice/final.spef
    write_sdc $views_dir/sf_slice.sdc
    file copy -force build/sf_slice/final.gds $views_dir/sf_slice.gds
    exit
}

# timing model
# write_timing_model would count the clock port's driving cell into every arc, so the model is written
# from a copy of the SDC without set_driving_cell.
set source [open $constraints]
set lines [split [read $source] \n]
close $source
set model_sdc $views_dir/sf_slice_model.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy

read_sdc $model_sdc
read_spef build/sf_slice/final.spef
file copy -force build/sf_slice/final.spef $views_dir/sf_slice_$kit_corner.spef
write_timing_model -library_name sf_slice_$kit_corner -cell_name sf_slice $views_dir/sf_slice_$kit_corner.lib
