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

# clock tree nets over the slew target
# The tree stage sizes its drivers on the placement estimate, and r07's routed leaves of 27 to 35 registers
# read up to 87.7 ps at SS against the 60 ps limit. A net over the target of 50 ps gets a larger driver, or,
# on a leaf buffer, a twin of the leaf at the same depth, fed from the leaf's own input net, which takes the
# half of the registers that lies away from the leaf. Both are judged on the routed parasitics at SS.
set clock_slew_target 50.0
set tree_buffer_sizes {BUFx12f BUFx16f BUFx24}

proc tree_drivers {} {
    set cells [get_cells -quiet {clock_* macro_* clk_core_* clk_cfg_*}]
    foreach cell [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    return $cells
}

proc output_net {cell} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc slow_tree_drivers {target} {
    return [lmap cell [tree_drivers] {
        if {[worst_load_slew [output_net $cell]] <= $target} {
            continue
        }
        set cell
    }]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts a leaf's loads across the longer side of their bounding box at the median. The leaf keeps the half
# nearer to it, and the twin, placed at the centroid of the other half, drives that half.
proc split_leaf {cell} {
    global block rewired_nets
    set inst [$block findInst [get_full_name $cell]]
    set leaf_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[iterm_location $iterm]]
        }
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    lassign [$inst getLocation] leaf_x leaf_y
    set leaf_coordinate [expr {$axis == 1 ? $leaf_x : $leaf_y}]
    set cut [lindex $second 0 $axis]
    set moved [expr {$leaf_coordinate < $cut ? $second : $first}]
    set name [get_full_name $cell]_twin
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $x
        incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    lappend rewired_nets [$leaf_net getName]
    return [llength $moved]
}

proc upsize_driver {cell} {
    global tree_buffer_sizes
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
        return 0
    }
    set index [lsearch $tree_buffer_sizes $size]
    if {$index < 0 || $index == [llength $tree_buffer_sizes] - 1} {
        return 0
    }
    replace_cell $cell [lindex $tree_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
    return 1
}

# scan_en is held at 0 in func, and a constant net has no transition, so its tree's slews are read with the
# case analysis lifted.
proc scan_enable_slews {} {
    unset_case_analysis [get_ports scan_en]
    sta::find_delays
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

set rewired_nets {}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_violations routed
set slow_drivers [slow_tree_drivers $clock_slew_target]
set scan_slews [scan_enable_slews]
puts [format "routed: %d clock tree nets over %.0f ps at SS, %d slew violations with scan_en free" \
    [llength $slow_drivers] $clock_slew_target $scan_slews]
foreach cell $slow_drivers {
    puts [format "routed: %s (%s) %.1f ps" [get_full_name $cell] [get_property $cell ref_name] \
        [worst_load_slew [output_net $cell]]]
}
lassign [violations] setup hold slews caps
if {$setup == 0.0 && $hold == 0.0 && $slews == 0 && $caps == 0 && ![llength $slow_drivers] && !$scan_slews} {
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
foreach cell $slow_drivers {
    if {[string match clock_leaf* [get_full_name $cell]]} {
        puts "eco: [get_full_name $cell] split, [split_leaf $cell] registers on its twin"
    } elseif {[upsize_driver $cell]} {
        puts "eco: [get_full_name $cell] resized to [get_property $cell ref_name]"
    } else {
        puts "eco: [get_full_name $cell] ([get_property $cell ref_name]) left as it is"
    }
}
if {$slews || $caps || $scan_slews} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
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
foreach name $rewired_nets {
    dict set touched $name [$block findNet $name]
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
