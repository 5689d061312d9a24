source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/libraries.tcl

read_stage_corners

# The stage runs in two sessions: the first, with ROUTE_PASS set to trunk, routes the clock trunk alone, and
# the second routes every other net around it. They are apart because the global router keeps the nets given
# to set_nets_to_route for the rest of its session.
set trunk_pass [expr {[info exists ::env(ROUTE_PASS)] && $::env(ROUTE_PASS) eq "trunk"}]
read_db build/sf_slice/[expr {$trunk_pass ? "cts.odb" : "route_trunk.odb"}]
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

# clock trunk first
# The trunk nets are routed alone, globally and in detail, on a die that holds no other wire, so that they
# take the tracks that the tree stage planned: M6 along the gap rows of their cells and M5 between rows.
# The second session's routers keep these wires and route the signal nets around them. Every cell on a trunk
# net is locked, so that no legalization moves a pin off its wire.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_core_trunk_* [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
set trunk_nets [lsort -dictionary $trunk_nets]
if {$trunk_pass} {
    set_nets_to_route $trunk_nets
    global_route
    detailed_route -output_drc $report_dir/trunk_drc.rpt -verbose 1
    puts "trunk: [llength $trunk_nets] nets routed alone, [detailed_route_num_drvs] violations"
    foreach name $trunk_nets {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            [$iterm getInst] setPlacementStatus LOCKED
        }
    }
    write_db build/sf_slice/route_trunk.odb
    exit
}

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

# trunk against its own pass
# Each trunk net's wire is compared shape by shape with the one that the first session routed.
proc wire_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} {
        return $shapes
    }
    set path_iterator [odb::dbWirePathItr]
    $path_iterator begin [$net getWire]
    set path [odb::dbWirePath]
    while {[$path_iterator getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend shapes [list [$shape getType] [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

set trunk_stage [odb::dbDatabase_create]
odb::read_db $trunk_stage build/sf_slice/route_trunk.odb
set trunk_block [[$trunk_stage getChip] getBlock]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lengths {}
set same 0
set pass_length 0
set kept_length 0
foreach name $trunk_nets {
    set shapes [wire_shapes [[ord::get_db_block] findNet $name]]
    set alone [wire_shapes [$trunk_block findNet $name]]
    if {$alone eq $shapes} {
        incr same
    }
    foreach shape $alone {
        lassign $shape type layer x0 y0 x1 y1
        if {$type != 2} {
            continue
        }
        set along [expr {$x1 - $x0 >= $y1 - $y0 ? {0 2} : {1 3}}]
        set across [expr {$x1 - $x0 >= $y1 - $y0 ? {1 3} : {0 2}}]
        set box [lrange $shape 2 end]
        set length [expr {[lindex $box [lindex $along 1]] - [lindex $box [lindex $along 0]]}]
        incr pass_length $length
        set covered 0
        foreach other $shapes {
            set other_box [lrange $other 2 end]
            if {[lindex $other 0] != 2 || [lindex $other 1] ne $layer
                || [lmap index $across { lindex $other_box $index }] ne [lmap index $across { lindex $box $index }]} {
                continue
            }
            set overlap [expr {min([lindex $box [lindex $along 1]], [lindex $other_box [lindex $along 1]])
                - max([lindex $box [lindex $along 0]], [lindex $other_box [lindex $along 0]])}]
            incr covered [expr {max(0, $overlap)}]
        }
        incr kept_length [expr {min($covered, $length)}]
    }
    foreach shape $shapes {
        lassign $shape type layer x0 y0 x1 y1
        if {$type == 2} {
            dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
}
puts [format "trunk: %d nets, %d with the trunk pass's wires unchanged, %.1f of its %.1f um on the same tracks" \
    [llength $trunk_nets] $same [expr {double($kept_length) / $dbu}] [expr {double($pass_length) / $dbu}]]
puts "trunk: wire by layer (um)\
    [join [lmap {layer length} [lsort -stride 2 $lengths] { format "%s %.1f" $layer [expr {double($length) / $dbu}] }] {, }]"
odb::dbDatabase_destroy $trunk_stage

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
