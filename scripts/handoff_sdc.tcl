source flow/settings.tcl
source scripts/libraries.tcl

read_kit_corner SS
read_db build/sf_slice/final.odb
set ::clock_tree_built 1
read_sdc $constraints
write_sdc build/handoff/sf_slice_$::env(SIGNOFF_MODE).sdc
