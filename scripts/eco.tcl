source flow/settings.tcl
source scripts/flow_checks.tcl

# libraries by corner
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${kit_corner}_nldm_2{11120,20122,20123}.lib*]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
}

read_db build/sf_slice/routed.odb
set ::clock_tree_built 1
read_checked_sdc $constraints
source $rc_settings
set_dont_use $dont_use_cells
file mkdir $report_dir

# extracted parasitics
# A SPEF from sign-off's last run replaces the routing stage's own extraction when ECO_SPEF names it.
set spef build/sf_slice/routed.spef
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc violations {} {
    set setup [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    set hold [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
    return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc report_violations {label} {
    lassign [violations] setup hold slews caps
    puts [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
        $label $setup $hold $slews $caps]
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_violations routed
lassign [violations] setup hold slews caps
if {$setup == 0.0 && $hold == 0.0 && $slews == 0 && $caps == 0} {
    puts "eco: nothing to fix, final.odb is a copy of routed.odb"
    file copy -force build/sf_slice/routed.odb build/sf_slice/final.odb
    exit
}

# placement before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs
# The routing layers are set as for the routing stage, since the incremental global route starts afresh.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
remove_fillers
global_route -start_incremental
if {$slews || $caps} {
    repair_design
}
if {$setup < 0.0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {$hold < 0.0} {
    repair_timing -hold -hold_margin 5
}
global_connect
report_violations repaired

# legal placement
# Cells that the repair left alone are locked, so that only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# rewiring
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco detailed route: [detailed_route_num_drvs] violations"
if {![design_is_routed]} {
    utl::error FLW 50 "the design has unrouted nets after the ECO"
}

# fill
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_legal_placement
check_supplies
write_db build/sf_slice/final.odb
