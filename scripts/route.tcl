source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/libraries.tcl

read_stage_corners

read_db build/sf_slice/cts.odb
set ::clock_tree_built 1
read_checked_sdc $constraints
source $rc_settings
set_dont_use $dont_use_cells
file mkdir $report_dir

proc report_timing_summary {label} {
    puts "$label:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

# routing layers
# Only the trunk nets are clock nets for the router (the clock tree stage marks them), so the clock range
# keeps the trunk on M5 to M7. The congestion map after the tree shows no hot spot, so the platform's 0.25
# reduction stays on every layer.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global route
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary "global route"

# repair at global route
# Extracted, the routed nets of r19 read up to 1.31 times their slew on the global routes (99th percentile of
# those over 120 ps, 1.42 at most), so slews are repaired to 25% under their limits and the ECO takes the rest.
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Extracted, the long nets behind weak drivers read 14 to 33% more capacitance than their global-route
# estimate, so setup is repaired here to the margin that detailed routing and extraction have cost before.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
global_connect
check_legal_placement

estimate_parasitics -global_routing
report_timing_summary "after repair at global route"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $report_dir/grt_hold.rpt
write_guides build/sf_slice/route.guide
write_db build/sf_slice/route_global.odb

# antennas
if {[antenna_rules]} {
    check_antennas -report_file $report_dir/grt_antennas.rpt
} else {
    puts "antennas: the technology has no antenna rules, nothing to check or repair"
}

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
    -drc_report_iter_step 10 -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"
if {[antenna_rules]} {
    check_antennas -report_file $report_dir/route_antennas.rpt
}
if {![design_is_routed]} {
    utl::error FLW 40 "the design has unrouted nets"
}
write_db build/sf_slice/route_detailed.odb

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each threshold
# flavor has its own, because a row's implant follows its cells.
filler_placement [filler_masters]
global_connect
check_legal_placement
check_supplies
report_design_area

write_db build/sf_slice/routed.odb

# parasitics for the ECO
extract_to build/sf_slice/routed.spef
