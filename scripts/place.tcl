source flow/settings.tcl
source scripts/flow_checks.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db build/sf_slice/spares.odb
read_checked_sdc $constraints
source $rc_settings
set_dont_use $dont_use_cells
estimate_parasitics -placement

# timing before repair
puts "place: before repair"
report_worst_slack -max
report_tns

# electrical repair
# Slews are repaired to 10% under their limits, because legalization and timing repair move cells after this
# and left pins a few ps over the SDC's 200 ps without it. Wires are cut at 80 um, since slew repair leaves the
# output ports' nets to the tree stage's port buffers, and the 98 um nets to hn_rsp_data read up to 220 ps.
repair_design -slew_margin 10 -max_wire_length 80
detailed_placement
estimate_parasitics -placement
puts "place: legalized, before timing repair"
report_worst_slack -max
report_tns

# timing repair at the slow corner
# Repair works on the legalized placement, because legalization moved cells far enough to cost about 18 ps that a
# repair before it never saw. The margin is the placement target above zero.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
global_connect

# legal placement
detailed_placement
check_legal_placement
check_supplies
check_constrained
estimate_parasitics -placement

# reports
file mkdir $report_dir
puts "place: after repair"
report_design_area
report_worst_slack -max
report_tns
set path_file [open $report_dir/place_paths.rpt w]
foreach path [find_timing_paths -path_group clk_core -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    puts $path_file [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $path_file
report_checks -path_delay max -path_group clk_core -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $report_dir/place_endpoints.rpt
report_cell_usage -verbose

write_db build/sf_slice/placed.odb
