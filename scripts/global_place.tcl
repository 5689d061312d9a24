source flow/settings.tcl
source scripts/flow_checks.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db build/sf_slice/scan_swap.odb
read_checked_sdc $constraints
source $rc_settings
set_dont_use $dont_use_cells

# The pins stay where the floorplan put them, at release 1.x's places.
global_placement -density $place_density

# scan chains by location
source scripts/scan_stitch.tcl
global_connect

check_constrained
check_macros
write_db build/sf_slice/global_place.odb
