source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/libraries.tcl

read_stage_corners

read_db build/sf_slice/routed.odb
set ::clock_tree_built 1
read_checked_sdc $constraints
source $rc_settings
set_dont_use $dont_use_cells
file mkdir $report_dir

# ECO detailed route
# The router can stop with DRT-1231, a pin without an access point, on a net that the round did not touch
# (r13: the SE pin of a flip-flop on an untouched scan_en leaf). The rounds below reroute the nets that cause
# it before the router starts. Should it stop all the same, the ECO starts again in a new session, in which
# the nets of such pins lose their wires with the round's own, because routing again in the same session
# left 541 violations that no iteration removed. It starts again at most twice.
set access_file build/sf_slice/eco_access_nets.txt
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {$attempt == 1} {
    file delete $access_file
}
set access_nets {}
if {[file exists $access_file]} {
    set channel [open $access_file]
    foreach line [split [string trim [read $channel]] \n] {
        dict lappend access_nets [lindex $line 0] [lindex $line 1]
    }
    close $channel
}

proc eco_detailed_route {round} {
    global report_dir access_file attempt
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc$round.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt >= 3} {
        error $message
    }
    set channel [open $access_file a]
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 51 "DRT-1231 names $pin, which is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts $channel [list $round [$net getName]]
        puts "eco: round $round, no access point on $pin, [$net getName] rerouted in attempt [expr {$attempt + 1}]"
    }
    close $channel
    set ::env(ECO_ATTEMPT) [expr {$attempt + 1}]
    exec openroad -no_init -exit -threads [ord::thread_count] scripts/eco.tcl >@ stdout 2>@ stderr
    exit 0
}

# extracted parasitics
# A SPEF from sign-off's last run replaces the routing stage's own extraction when ECO_SPEF names it.
set spef build/sf_slice/routed.spef
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Hold under 3 ps counts as a violation too, because sign-off read up to 0.8 ps less hold slack than the
# ECO's own extraction (r19, and a build with the SDC's limits that left +0.9 ps unrepaired and signed off
# at +0.1 ps).
set hold_floor 3.0
proc violations {} {
    global hold_floor
    set setup [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    set hold [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]] - $hold_floor)}]
    return [list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The report gives the signed worst slacks. The decision to stop reads violations, which clips them at zero.
proc report_violations {label} {
    lassign [violations] setup hold slews caps
    puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance violations" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $slews $caps]
}

# clock tree nets over the slew target
# The tree stage sizes its drivers on the placement estimate, and r07's routed leaves of 27 to 35 registers
# read up to 87.7 ps at SS against the 60 ps limit. A net over the target of 50 ps gets a larger driver, or,
# on a leaf buffer, twins of the leaf at the same depth, fed from the leaf's own input net, which take groups
# of its registers. Both are judged on the routed parasitics at SS. In r08 one twin a leaf, taking the far
# half, left a leaf of 15 registers at 73.7 ps, so the registers are now cut into groups of at most 10
# within 30 um of half-perimeter.
set clock_slew_target 50.0
set tree_buffer_sizes {BUFx12f BUFx16f BUFx24}
set leaf_group {10 30.0}

# scan_en buffers over the slew target
# repair_design judges nets on its own estimate, and in r08 it left a net of the scan_en tree that reads
# 0.593 ns routed. A buffer of that tree whose routed load slew exceeds 250 ps gets twins for groups of at
# most 8 loads within 60 um. Placed at their groups in r09, the twins stretched the input net of wire1647 to
# 0.342 ns, so they now stand beside the buffer. A slew between the SDC's 200 ps limit and 250 ps is left to
# repair_design, which runs with scan_en free.
set scan_slew_target 250.0
set scan_group {8 60.0}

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

proc slow_drivers {cells target} {
    return [lmap cell $cells {
        if {[worst_load_slew [output_net $cell]] <= $target} {
            continue
        }
        set cell
    }]
}

# scan_en is held at 0 in func, and a constant net has no transition, so its tree is read with the case
# analysis lifted.
proc slow_scan_buffers {target} {
    unset_case_analysis [get_ports scan_en]
    sta::find_delays
    set buffers {}
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers [get_cells [$inst getName]]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    set slow [slow_drivers $buffers $target]
    set slews [lmap cell $slow { worst_load_slew [output_net $cell] }]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return [list $slow $slews $count]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc extent {loads index} {
    set values [lmap load $loads { lindex $load $index }]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Cuts loads {iterm x y} at the median of the longer side of their bounding box until each group has at most
# max_count loads and a half-perimeter of at most max_hpwl um.
proc partition {loads max_count max_hpwl} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [extent $loads 1]
    set height [extent $loads 2]
    if {[llength $loads] < 2 || ([llength $loads] <= $max_count && $width + $height <= $max_hpwl * $dbu)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_hpwl] \
        [partition [lrange $sorted $half end] $max_count $max_hpwl]]
}

proc centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Partitions a buffer's loads. The buffer keeps the group whose centroid lies nearest to it; each other group
# gets a twin of the same master, fed from the buffer's input net and placed at the group's centroid or, so
# that the input net keeps its extent, beside the buffer.
proc split_driver {cell max_count max_hpwl placement} {
    global block rewired_nets
    set inst [$block findInst [get_full_name $cell]]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[iterm_location $iterm]]
        }
    }
    set groups [partition $loads $max_count $max_hpwl]
    lassign [$inst getLocation] driver_x driver_y
    set kept 0
    set nearest {}
    foreach group $groups {
        lassign [centroid $group] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set kept $group
        }
    }
    set twins 0
    foreach group $groups {
        if {$group eq $kept} {
            continue
        }
        incr twins
        set name [get_full_name $cell]_twin$twins
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType [$out_net getSigType]
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        if {$placement eq "centroid"} {
            $twin setLocation {*}[centroid $group]
        } else {
            $twin setLocation $driver_x $driver_y
        }
        $twin setPlacementStatus PLACED
    }
    lappend rewired_nets [$out_net getName]
    return [format "%d loads in %d groups, %d kept" [llength $loads] [llength $groups] [llength $kept]]
}

# Finds the nets whose wire meets a pin only just beyond an edge of the router's first workers. Those workers
# are squares of 7 gcells from the grid's origin, and a worker that routes such a net again takes the pin in
# while every access point of the pin lies in the next worker, which stops the router with DRT-1231. In r16
# and r19 the wire met the M2 bar of an SE or D pin 5 to 10 nm beyond the edge, too little for an access
# point. Returns the nets, each with one such pin.
proc worker_edge_nets {sliver} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set origins [list [lindex [$grid getGridX] 0] [lindex [$grid getGridY] 0]]
    set sizes [list [expr {7 * ([lindex [$grid getGridX] 1] - [lindex $origins 0])}] \
        [expr {7 * ([lindex [$grid getGridY] 1] - [lindex $origins 1])}]]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }

        # pins across an edge, with the side of their access point
        set cuts {}
        foreach iterm [$net getITerms] {
            set access [lindex [$iterm getPrefAccessPoints] 0]
            if {$access eq ""} {
                continue
            }
            set box [$iterm getBBox]
            set point [lmap offset [$access getPoint] corner [[$iterm getInst] getLocation] { expr {$offset + $corner} }]
            foreach axis {0 1} low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] \
                origin $origins size $sizes {
                set edge [expr {$origin + (($high - 1 - $origin) / $size) * $size}]
                set side [expr {[lindex $point $axis] - $edge}]
                if {$edge > $low && $side != 0} {
                    lappend cuts [list $iterm $axis $edge $side]
                }
            }
        }
        if {![llength $cuts]} {
            continue
        }

        # wire shapes with their layers
        set shapes {}
        set path_iterator [odb::dbWirePathItr]
        $path_iterator begin [$net getWire]
        set path [odb::dbWirePath]
        while {[$path_iterator getNextPath $path]} {
            set path_shape [odb::dbWirePathShape]
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape getType] == 2} {
                    set layers [list [$path_shape cget -layer]]
                } elseif {[set via [$shape getTechVia]] ne "NULL"} {
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    continue
                }
                lappend shapes [list $layers [list [$shape xMin] [$shape yMin]] [list [$shape xMax] [$shape yMax]]]
            }
        }

        # a pin shape that crosses the edge by less than the sliver, met by the wire only beyond it
        foreach cut $cuts {
            lassign $cut iterm axis edge side
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set pin_low [list [$rect xMin] [$rect yMin]]
                set pin_high [list [$rect xMax] [$rect yMax]]
                if {[lindex $pin_low $axis] >= $edge || [lindex $pin_high $axis] <= $edge
                    || ($side > 0 ? $edge - [lindex $pin_low $axis] : [lindex $pin_high $axis] - $edge) >= $sliver} {
                    continue
                }
                foreach shape $shapes {
                    lassign $shape layers low high
                    if {$layer ni $layers || [lindex $high 0] < [lindex $pin_low 0] || [lindex $low 0] > [lindex $pin_high 0]
                        || [lindex $high 1] < [lindex $pin_low 1] || [lindex $low 1] > [lindex $pin_high 1]} {
                        continue
                    }
                    if {$side > 0 ? min([lindex $high $axis], [lindex $pin_high $axis]) <= $edge
                        : max([lindex $low $axis], [lindex $pin_low $axis]) >= $edge} {
                        dict set nets [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                    }
                }
            }
        }
    }
    return $nets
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

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# rounds
# Each round reads the parasitics of the routing it starts from: the routing stage's SPEF first, then the
# ECO's own extraction of its rerouted database. A round edits and repairs on those, legalizes, and routes
# the touched nets again. In r09 a single round left one hold miss of 1 ps at FF, where twins had loaded a
# capture clock's net that the round judged on its estimate, so a second round repairs on the extraction.
set block [ord::get_db_block]
set max_rounds 2
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
for {set round 1} {1} {incr round} {
    set label [expr {$round == 1 ? "routed" : "eco: extracted after round [expr {$round - 1}]"}]
    report_violations $label
    set slow_drivers [slow_drivers [tree_drivers] $clock_slew_target]
    lassign [slow_scan_buffers $scan_slew_target] slow_scan scan_worst scan_slews
    puts [format "%s: %d clock tree nets over %.0f ps at SS, %d slew violations with scan_en free" \
        $label [llength $slow_drivers] $clock_slew_target $scan_slews]
    foreach cell $slow_drivers {
        puts [format "%s: %s (%s) %.1f ps" $label [get_full_name $cell] [get_property $cell ref_name] \
            [worst_load_slew [output_net $cell]]]
    }
    foreach cell $slow_scan slew $scan_worst {
        puts [format "%s: scan_en tree %s (%s) %.1f ps" $label [get_full_name $cell] [get_property $cell ref_name] \
            $slew]
    }
    lassign [violations] setup hold slews caps
    if {$setup == 0.0 && $hold == 0.0 && $slews == 0 && $caps == 0 && ![llength $slow_drivers] && !$scan_slews
        && ![llength $slow_scan]} {
        if {$round == 1} {
            puts "eco: nothing to fix, final.odb is a copy of routed.odb"
            file copy -force build/sf_slice/routed.odb build/sf_slice/final.odb
            exit
        }
        break
    }
    if {$round > $max_rounds} {
        puts "eco: $max_rounds rounds done, the figures above stand"
        break
    }

    # placement before the edits
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # repairs
    # The routing layers are set as for the routing stage, since the incremental global route starts afresh.
    set rewired_nets {}
    if {$round == 1} {
        remove_fillers
    }
    global_route -start_incremental
    foreach cell $slow_drivers {
        if {[string match clock_leaf* [get_full_name $cell]]} {
            puts "eco: [get_full_name $cell] split, [split_driver $cell {*}$leaf_group centroid]"
        } elseif {[upsize_driver $cell]} {
            puts "eco: [get_full_name $cell] resized to [get_property $cell ref_name]"
        } else {
            puts "eco: [get_full_name $cell] ([get_property $cell ref_name]) left as it is"
        }
    }
    foreach cell $slow_scan {
        puts "eco: [get_full_name $cell] split, [split_driver $cell {*}$scan_group driver]"
    }
    if {$slews || $caps || $scan_slews} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 10
        set_case_analysis 0 [get_ports scan_en]
    }
    if {$setup < 0.0} {
        repair_timing -setup -setup_margin 5 -repair_tns 100
    }
    if {$hold < 0.0} {
        repair_timing -hold -hold_margin 5
    }
    global_connect
    report_violations "eco: repaired in round $round"

    # legal placement
    # Cells that the repair left alone are locked, so that only new and resized cells move. The routing stage
    # locks the trunk's cells, so a resized one is freed here and locked again after.
    set unchanged {}
    set resized_trunk {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set same_master [expr {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
        if {$same_master && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        } elseif {!$same_master && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            lappend resized_trunk $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    foreach inst $resized_trunk {
        $inst setPlacementStatus LOCKED
    }

    # rewiring
    # Every net on a new, resized or moved cell loses its wires and is routed again, and so does every net
    # whose wire meets a pin within 20 nm beyond a worker edge.
    set worker_edge_sliver [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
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
    foreach name [concat $rewired_nets [expr {[dict exists $access_nets $round] ? [dict get $access_nets $round] : {}}]] {
        dict set touched $name [$block findNet $name]
    }
    dict for {name pin} [worker_edge_nets $worker_edge_sliver] {
        if {![dict exists $touched $name]} {
            puts "eco: round $round, $name routed again, its wire meets $pin only beyond a router worker edge"
            dict set touched $name [$block findNet $name]
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco$round.rpt
    eco_detailed_route $round
    puts "eco detailed route: round $round, [detailed_route_num_drvs] violations"
    if {![design_is_routed]} {
        utl::error FLW 50 "the design has unrouted nets after round $round of the ECO"
    }

    # extraction for the next round
    # Extraction orders the wires of the database that it reads and drops the router's patches (in r10 the
    # final GDS lost them, and six shapes went missing), so the rerouted database is extracted in a session
    # of its own.
    write_db build/sf_slice/eco_round.odb
    exec openroad -no_init -exit scripts/eco_extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner build/sf_slice/eco.spef
    }
}

# trunk against its own pass
# Each trunk net's wire is compared shape by shape with the one that the routing stage's first session
# routed.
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
set trunk_count 0
set changed {}
foreach net [$block getNets] {
    if {![string match clk_core_trunk_* [$net getName]]} {
        continue
    }
    incr trunk_count
    if {[wire_shapes $net] ne [wire_shapes [$trunk_block findNet [$net getName]]]} {
        lappend changed [$net getName]
    }
}
puts "trunk: $trunk_count nets, [expr {$trunk_count - [llength $changed]}] with the trunk pass's wires unchanged"
if {[llength $changed]} {
    puts "trunk: changed [lsort -dictionary $changed]"
}
odb::dbDatabase_destroy $trunk_stage

# fill
filler_placement [filler_masters]
global_connect
check_legal_placement
check_supplies
write_db build/sf_slice/final.odb
