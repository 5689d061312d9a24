source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/libraries.tcl

read_stage_corners

read_db build/sf_slice/placed.odb
read_checked_sdc $constraints
source $rc_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cuts pins into groups of at most limit pins whose bounding box has no side longer than span. Each cut
# goes across the longer side of the box and splits the count evenly.
proc location_groups {pins limit span} {
    if {![llength $pins]} {
        return {}
    }
    set count [expr {int(ceil(double([llength $pins]) / $limit))}]
    if {$count <= 1} {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [pin_location $pin] x y
            lappend xs $x
            lappend ys $y
        }
        if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $span} {
            return [list $pins]
        }
        set count 2
    }
    set groups {}
    foreach part [split_groups $pins $count] {
        lappend groups {*}[location_groups $part $limit $span]
    }
    return $groups
}

proc split_groups {pins count} {
    if {$count <= 1} {
        return [list $pins]
    }
    set placed [lmap pin $pins { concat [pin_location $pin] [list $pin] }]
    set xs [lmap entry $placed { lindex $entry 0 }]
    set ys [lmap entry $placed { lindex $entry 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap entry [lsort -real -index [expr {$width >= $height ? 0 : 1}] $placed] { lindex $entry 2 }]
    set first_count [expr {$count / 2}]
    set cut [expr {round(double([llength $pins]) * $first_count / $count)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# One buffer for each group of loads, at the group's centroid. Returns the buffers. A buffer and its output net
# must not share a name: a SPEF reader takes the net's internal nodes, such as clock_leaf660:160, for pins of
# the buffer and drops their parasitics.
proc buffer_loads {net groups cell name} {
    set buffers {}
    foreach group $groups {
        if {[llength $group] == 1} {
            set buffer [insert_buffer -load_pins $group -buffer_cell $cell -location [centroid $group] \
                -buffer_name $name -net_name ${name}_net]
        } else {
            set buffer [insert_buffer -net $net -load_pins $group -buffer_cell $cell -location [centroid $group] \
                -buffer_name $name -net_name ${name}_net]
        }
        lappend buffers $buffer
    }
    return $buffers
}

proc input_pins {cells} {
    return [get_pins -of_objects $cells -filter "direction == input"]
}

proc output_net {cell} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc register_clock_pins {net} {
    return [get_pins -of_objects [get_cells -of_objects $net -filter "ref_name =~ SDF*"] -filter "name == CLK"]
}

# clk_core trunk
# Root at the west pin and trunk drivers at the middle of the die below the macro row. The tree below the
# drivers is built from the sinks up, and the trunk then runs east and west from the middle to the branch
# buffers, each driver taking up to two branches of one side.
set macros [get_cells -filter "ref_name == fakeram_256x128"]
set macro_row_bottom [tcl::mathfunc::min {*}[lmap macro $macros { [[sta::sta_to_db_inst $macro] getBBox] yMin }]]

# power strap gaps
# The M6 straps run in VDD and VSS pairs every 5.376 um, and the M7 straps in columns of six pairs every 40 um.
# A trunk pin under an M6 pair or inside an M7 column leaves the global router no track for the trunk's rule
# there. In r11 five trunk nets lost the rule (GRT-0273) after rounds of extra iterations, with gcells 185
# over capacity under the pairs at their pins. Trunk cells therefore stand in the middle of a gap between M6
# pairs and clear of the M7 columns, and the trunk row lies in the first gap at least 4 um below the macro
# row, away from the crowding at its edge.
proc strap_spans {layer_name} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
                    continue
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lappend spans [list [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1] + 200} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $span
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap span $merged { lmap edge $span { expr {double($edge) / $dbu} } }]
}

proc gap_centers {spans} {
    set centers {}
    foreach below [lrange $spans 0 end-1] above [lrange $spans 1 end] {
        lappend centers [expr {([lindex $below 1] + [lindex $above 0]) / 2.0}]
    }
    return $centers
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# Moves a cell of the given width whose left edge is at value out of every span, with margin on each side.
proc clear_of {spans value width margin} {
    foreach span $spans {
        lassign $span low high
        if {$value + $width > $low - $margin && $value < $high + $margin} {
            set left [expr {$low - $margin - $width}]
            set right [expr {$high + $margin}]
            return [expr {$value - $left < $right - $value ? $left : $right}]
        }
    }
    return $value
}

set m6_gaps [gap_centers [strap_spans M6]]
set m7_columns [strap_spans M7]
set trunk_y [tcl::mathfunc::max {*}[lmap center $m6_gaps {
    expr {$center <= double($macro_row_bottom) / $dbu - 4.0 ? $center : -1e9}
}]]
set clock_pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root [insert_buffer -net clk_core -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {double([$clock_pin_box xMax]) / $dbu + 1.0}] $trunk_y] -buffer_name clk_core_root]
set trunk [output_net $root]

# register leaves
# Registers hang on leaf buffers of at most 24 flip-flops within 25 um, and up to four leaves within 40 um
# share a split buffer. Routed in r08, leaves of 25 to 35 flip-flops read up to 88 ps at SS, and every leaf of
# fewer than 25 read 40 ps or less. With a span of 30 um, three leaves of 19 flip-flops over 27 um read 52 to
# 64 ps routed in r13. A clock gate drives split buffers only, which keeps its net short however far its
# registers are spread. Ungated registers get a buffer at the gates' level, so that every clk_core sink is
# seven stages from the pin.
proc leaf_tree {net registers} {
    set leaves [buffer_loads $net [location_groups $registers 24 25] BUFx16f_ASAP7_75t_L clock_leaf]
    return [buffer_loads $net [location_groups [input_pins $leaves] 4 40] BUFx24_ASAP7_75t_L clock_split]
}

set clock_gates [get_cells -filter "ref_name =~ ICG*"]
foreach gate $clock_gates {
    set gated_net [output_net $gate]
    leaf_tree $gated_net [register_clock_pins $gated_net]
}

# clock gate clones
# A gate whose split buffers spread wider than 50 um gets clones on the same clock, enable and test enable,
# each taking a group of at most three splits within 50 um. With leaves of 24 flip-flops, the widest gates
# drove five splits over 86 um and read 54 ps at SS on the estimate at their largest size.
set clone_count 0
foreach gate $clock_gates {
    set groups [location_groups [get_pins -of_objects [output_net $gate] -filter "direction == input"] 3 50]
    set original [sta::sta_to_db_inst $gate]
    foreach group [lrange $groups 1 end] {
        set name clock_gate_clone[incr clone_count]
        set clone [odb::dbInst_create $block [$original getMaster] $name]
        foreach terminal {CLK ENA SE} {
            [$clone findITerm $terminal] connect [[$original findITerm $terminal] getNet]
        }
        set clone_net [odb::dbNet_create $block ${name}_net]
        [$clone findITerm GCLK] connect $clone_net
        foreach pin $group {
            set load [sta::sta_to_db_pin $pin]
            $load disconnect
            $load connect $clone_net
        }
        lappend clock_gates [get_cells $name]
    }
}
puts "cts: [expr {$clone_count}] clock gate clones"

# clock gate places
# Each gate moves to the middle of the split buffers that it drives, since the placer put it by its enable.
foreach gate $clock_gates {
    lassign [centroid [get_pins -of_objects [output_net $gate] -filter "direction == input"]] x y
    [sta::sta_to_db_inst $gate] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    [sta::sta_to_db_inst $gate] setPlacementStatus PLACED
}

set splits [leaf_tree $trunk [register_clock_pins $trunk]]
buffer_loads $trunk [location_groups [input_pins $splits] 4 40] BUFx16f_ASAP7_75t_L clock_ungated

# macro leaves
# Each macro clock pin has a leaf buffer of its own. The two macros that face each other across a channel
# share the split and gate-level buffers above their leaves.
set macro_pins [get_pins -of_objects $trunk -filter "direction == input && name == clk"]
set leaves [lmap pin $macro_pins { buffer_loads $trunk [list [list $pin]] BUFx8_ASAP7_75t_L macro_leaf }]
foreach split [buffer_loads $trunk [location_groups [input_pins $leaves] 2 40] BUFx16f_ASAP7_75t_L macro_split] {
    buffer_loads $trunk [list [input_pins $split]] BUFx16f_ASAP7_75t_L macro_channel
}

# local trees and branches
# Up to six gate-level cells within 30 um share a local buffer, and up to five locals within 50 um a branch.
set locals [buffer_loads $trunk [location_groups [get_pins -of_objects $trunk -filter "direction == input"] 6 30] \
    BUFx16f_ASAP7_75t_L clock_local]
set branches [buffer_loads $trunk [location_groups [input_pins $locals] 5 50] BUFx24_ASAP7_75t_L clk_core_branch]

set middle_x [expr {$die_width / 2}]
set middles {}
set side_middles {}
foreach side {west east} {
    set side_pins [lmap pin [input_pins $branches] {
        if {([lindex [pin_location $pin] 0] < $middle_x) != ($side eq "west")} {
            continue
        }
        set pin
    }]
    foreach group [location_groups $side_pins 2 $die_width] {
        if {[llength $group] == 1} {
            set middle [insert_buffer -load_pins $group -buffer_cell BUFx16f_ASAP7_75t_SL \
                -location [list $middle_x $trunk_y] -buffer_name clk_core_middle]
        } else {
            set middle [insert_buffer -net $trunk -load_pins $group -buffer_cell BUFx16f_ASAP7_75t_SL \
                -location [list $middle_x $trunk_y] -buffer_name clk_core_middle]
        }
        lappend middles $middle
        dict lappend side_middles $side $middle
    }
}

# repeaters
# Extracted, a 110 um trunk wire read 3.3 kOhm and 25 fF, and its far end had slews of 200 ps. The trunk from
# the root to the middle, and each wire from a middle driver to its branch buffer, get repeaters evenly
# spaced along it, so that no segment is longer than repeater_span. Every branch wire gets the same number of
# them, the most that the longest one needs, so that every branch is as many stages from the pin. The trunk
# ends on a hub at the middle, so that the input load of the middle drivers hangs on a short wire.
# BUFx16f is the repeater: about 20 ps at SS on a segment of 14 fF, against 25 ps for BUFx24.
set repeater_span 70.0
set repeater_cell BUFx16f_ASAP7_75t_SL

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Puts count repeaters between the point from and the loads, the one nearest the loads first. Returns them
# in order from the driver.
proc repeat_wire {net loads from count {name clk_core_repeater} {cell ""}} {
    global repeater_cell
    if {$cell eq ""} {
        set cell $repeater_cell
    }
    set to [centroid $loads]
    set repeaters {}
    for {set i $count} {$i >= 1} {incr i -1} {
        set location [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $i / ($count + 1.0)}] \
            [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $i / ($count + 1.0)}]]
        if {[llength $loads] == 1} {
            set repeater [insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
                -buffer_name $name -net_name ${name}_net]
        } else {
            set repeater [insert_buffer -net $net -load_pins $loads -buffer_cell $cell \
                -location $location -buffer_name $name -net_name ${name}_net]
        }
        set repeaters [linsert $repeaters 0 $repeater]
        set loads [input_pins $repeater]
    }
    return $repeaters
}

set middle_location [list $middle_x $trunk_y]
set root_location [list [expr {double([$clock_pin_box xMax]) / $dbu + 1.0}] $trunk_y]
set hub [insert_buffer -net $trunk -load_pins [input_pins $middles] -buffer_cell $repeater_cell \
    -location $middle_location -buffer_name clk_core_hub -net_name clk_core_hub_net]
set repeaters [repeat_wire {} [input_pins $hub] $root_location \
    [expr {int(ceil([manhattan $root_location $middle_location] / $repeater_span)) - 1}]]
lappend repeaters $hub
set branch_pins [input_pins $branches]
set branch_count [expr {max(0, int(ceil([tcl::mathfunc::max {*}[lmap pin $branch_pins {
    manhattan $middle_location [pin_location $pin] }]] / $repeater_span)) - 1)}]
foreach pin $branch_pins {
    lappend repeaters {*}[repeat_wire {} [list $pin] $middle_location $branch_count]
}
puts "cts: [llength $middles] middle drivers, [llength $repeaters] repeaters and hub, $branch_count on each branch wire"

# trunk cell places
# The middle drivers move apart along the trunk row, each side's 4 um apart from the hub outwards, so that
# their output pins do not share the hub's gcells. Every trunk cell then takes the nearest M6 gap and leaves
# the M7 columns.
foreach side {west east} sign {-1 1} {
    set step 0
    foreach middle [expr {[dict exists $side_middles $side] ? [dict get $side_middles $side] : {}}] {
        incr step
        [sta::sta_to_db_inst $middle] setLocation [expr {round(($middle_x + $sign * 4.0 * $step) * $dbu)}] \
            [expr {round($trunk_y * $dbu)}]
    }
}
foreach cell [concat $root $repeaters $middles $branches] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set x [clear_of $m7_columns [expr {double($x) / $dbu}] [expr {double([[$inst getMaster] getWidth]) / $dbu}] 1.0]
    set y [nearest $m6_gaps [expr {double($y) / $dbu}]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
set roots [list $root]

# The trunk nets alone are clock nets for the router, so that its clock layer range puts them on M5 to M7.
# The local trees stay signal nets and route among the data on M2 to M7. The double spacing applies on M6
# and M7 only: on the lower layers of the via stacks at the buffer pins it broke the router's rect only rule
# on M2, M4 and M5. The width stays the minimum, because the DRC deck forbids even multiples of it (M6.W.3,
# M7.W.3, 23 markers on the trunk in r06) and the width table allows nothing between 0.032 and 0.16 um.
create_ndr -name clock_trunk -width {M1:M7 *1} -spacing {M1:M5 *1 M6:M7 *2}
set trunk_index 0
foreach buffer [concat $roots $repeaters $middles] {
    set trunk_net [sta::sta_to_db_net [output_net $buffer]]
    $trunk_net rename clk_core_trunk_$trunk_index
    $trunk_net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net clk_core_trunk_$trunk_index
    incr trunk_index
}

# clk_cfg tree
# A root at the south pin drives the port side's two clock gates and a leaf for its ungated registers.
set cfg_pin_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set cfg_root [insert_buffer -net clk_cfg -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clk_cfg_root \
    -location [list [expr {double([$cfg_pin_box xMin]) / $dbu}] [expr {double([$cfg_pin_box yMax]) / $dbu + 1.0}]]]
set cfg_net [output_net $cfg_root]
buffer_loads $cfg_net [location_groups [register_clock_pins $cfg_net] 36 30] BUFx16f_ASAP7_75t_L clock_leaf

# scan enable tree
# scan_en is held by case analysis in func, so timing repair leaves its net alone, and one port would drive
# the SE pins of 8,800 flip-flops. Leaves take at most 32 SE pins within 30 um and middles up to six leaves
# within 50 um. Above them, branch buffers take groups of three of the nearest level's inputs until one is
# left, and the port drives that one through repeaters at most 60 um apart. In r08 a root that drove 25
# middles across the die read 0.593 ns routed, after repair_design had added wire buffers that its estimate
# judged enough.
set scan_enable [get_nets [[[$block findBTerm scan_en] getNet] getName]]
# the port comes back among the net's pins
set enable_pins [lmap pin [get_pins -of_objects $scan_enable -filter "direction == input"] {
    if {[string first / [get_full_name $pin]] < 0} {
        continue
    }
    set pin
}]
set scan_level [buffer_loads $scan_enable [location_groups $enable_pins 32 30] BUFx6f_ASAP7_75t_L scan_en_leaf]
set scan_level [buffer_loads $scan_enable [location_groups [input_pins $scan_level] 6 50] BUFx12f_ASAP7_75t_L \
    scan_en_middle]
while {[llength $scan_level] > 1} {
    set groups [split_groups [input_pins $scan_level] [expr {int(ceil([llength $scan_level] / 3.0))}]]
    set scan_level [buffer_loads $scan_enable $groups BUFx16f_ASAP7_75t_L scan_en_branch]
}
set scan_pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set scan_root_location [list \
    [expr {min(max([$scan_pin_box xMin], [$core_box xMin]), [$core_box xMax] - 2 * $dbu) / double($dbu)}] \
    [expr {min(max([$scan_pin_box yMin], [$core_box yMin]), [$core_box yMax] - $dbu) / double($dbu)}]]
set scan_top [input_pins $scan_level]
insert_buffer -net $scan_enable -load_pins $scan_top -buffer_cell BUFx16f_ASAP7_75t_L \
    -location $scan_root_location -buffer_name scan_en_root -net_name scan_en_root_net
repeat_wire {} $scan_top $scan_root_location \
    [expr {max(0, int(ceil([manhattan $scan_root_location [pin_location $scan_top]] / 60.0)) - 1)}] scan_en_repeater \
    BUFx16f_ASAP7_75t_L

# sizes for the slew limit
# Drivers are sized from the root down at the slow corner on the placement estimate. The targets leave room
# for what routing adds to each level, read from r08's routed leaves against their estimates at SS: up to
# 1.1 times at the branches, locals and macro leaves, 1.54 times at the clock gates, 1.64 times at register
# leaves estimated under 28 ps, and up to 2.8 times at split buffers, whose nets cross the data and were the
# most detoured. The targets are 35 ps at the branches and locals, 30 ps at the gates, 28 ps at the leaves
# and 20 ps at the splits, which keeps each within 50 ps routed, under the 60 ps limit. The second pass
# sees the final loads. The trunk wires are estimated on M4 and M5 here.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement

# Tries each size on all cells still over the limit at any load pin. A resized cell's nets lose their
# estimate, so the parasitics are estimated again before the slews are read.
proc size_for_slew {cells candidates limit} {
    set pending $cells
    foreach candidate $candidates {
        if {![llength $pending]} {
            break
        }
        foreach cell $pending {
            replace_cell $cell $candidate
        }
        estimate_parasitics -placement
        # get_property reads the slews of the last update
        sta::find_delays
        set pending [lmap cell $pending {
            set loads [get_pins -of_objects [output_net $cell] -filter "direction == input"]
            if {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] <= $limit} {
                continue
            }
            set cell
        }]
    }
    if {[llength $pending]} {
        puts "cts: [llength $pending] cells over $limit ps at their largest size: [lmap cell $pending { get_full_name $cell }]"
    }
}

set strong_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L
    ICGx8DC_ASAP7_75t_L}
# The scan_en tree is sized to 150 ps with its case analysis lifted, against the SDC's 200 ps limit. Its routed
# nets read up to 25 ps over their estimate in r08.
unset_case_analysis [get_ports scan_en]
foreach prefix {scan_en_root scan_en_repeater scan_en_branch scan_en_middle scan_en_leaf} {
    size_for_slew [get_cells $prefix*] {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} 150
}
set_case_analysis 0 [get_ports scan_en]

foreach pass {1 2} {
    size_for_slew [concat $branches $cfg_root [get_cells clock_local*]] $strong_buffers 35
    size_for_slew $clock_gates $gate_sizes 30
    size_for_slew [get_cells {clock_ungated* macro_channel*}] $strong_buffers 30
    size_for_slew [get_cells {clock_split* macro_split*}] $strong_buffers 20
    size_for_slew [get_cells {clock_leaf* macro_leaf*}] $strong_buffers 28
}

# balance
# The whole clk_core tree is SLVT, which takes about a fifth off each stage below the trunk and keeps the
# insertion within its limit. Below the trunk, level by level from the top, a cell whose sinks arrive more
# than 8 ps before the level's median is swapped to LVT, which adds about a fifth to its delay. Sizes stay,
# so the slews hold.
proc is_tree_cell {cell} {
    return [expr {[string match ICG* [get_property $cell ref_name]] || [regexp {^(clock|macro|clk_core|clk_cfg)_} [get_full_name $cell]]}]
}

proc tree_sinks {cell} {
    set sinks {}
    foreach pin [get_pins -of_objects [output_net $cell] -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        if {[is_tree_cell $load]} {
            lappend sinks {*}[tree_sinks $load]
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc tree_cells {cell} {
    set cells {}
    foreach load [get_cells -of_objects [get_pins -of_objects [output_net $cell] -filter "direction == input"]] {
        if {[is_tree_cell $load]} {
            lappend cells [get_full_name $load] {*}[tree_cells $load]
        }
    }
    return $cells
}

proc swap_flavor {cells flavor} {
    foreach cell $cells {
        replace_cell $cell [regsub {_(L|R|SL)$} [get_property $cell ref_name] _$flavor]
    }
}

proc balance_level {cells tolerance} {
    estimate_parasitics -placement
    sta::find_delays
    set means {}
    foreach cell $cells {
        set arrivals [lmap pin [tree_sinks $cell] { get_property $pin arrival_max_rise }]
        lappend means [list $cell [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    set median [lindex [lsort -real -index 1 $means] [expr {[llength $means] / 2}] 1]
    foreach entry $means {
        lassign $entry cell mean
        if {$mean < $median - $tolerance} {
            swap_flavor $cell L
        }
    }
}

proc core_level {core_cells patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsearch -all -inline -glob $core_cells $pattern]
    }
    return [get_cells $names]
}

set core_cells [tree_cells $root]
set core_gates [lmap gate $clock_gates {
    if {[get_full_name $gate] ni $core_cells} {
        continue
    }
    set gate
}]
swap_flavor [concat $roots [get_cells $core_cells]] SL
balance_level [core_level $core_cells clock_local*] 8
balance_level [concat $core_gates [core_level $core_cells {clock_ungated* macro_channel*}]] 8
balance_level [core_level $core_cells {clock_split* macro_split*}] 8
balance_level [core_level $core_cells {clock_leaf* macro_leaf*}] 8

# timing with the tree
# The SDC is read again with the tree built, so that the port delays count from the mean register arrival.
# Its set_load on every port reaches VDD and VSS, which crashes OpenSTA once a timing graph exists, so the
# graph is dropped first.
set ::clock_tree_built 1
sta::network_changed
read_checked_sdc $constraints
estimate_parasitics -placement
file mkdir $report_dir
report_clock_latency -clocks clk_core > $report_dir/cts_latency_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# scan order by clock leaf
source scripts/scan_restitch.tcl

# port buffers and ties
# Every switching port gets a buffer of its own at the pin (sign-off's electrical check found 59 ports on
# logic in r06). buffer_ports leaves the clocks and scan_en, which have their trees. Synthesis leaves one tie
# cell for every constant pin, whose net spanned the die with a 2.8 ns slew in r06, so each tie cell is split.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# repair at both corners
# Hold is repaired to 10 ps over the limit, because routing and the extracted wires move it by a few. Setup is
# repaired to the margin that global routing has cost before.
# scan_en's case analysis is lifted for repair_design, so that it buffers the enable's nets across the die.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10
global_connect

# legal placement
detailed_placement
check_legal_placement
check_supplies
check_constrained
write_db build/sf_slice/cts.odb

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_latency -clocks clk_core > $report_dir/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format short \
    > $report_dir/cts_setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $report_dir/cts_hold.rpt
report_cell_usage
# scan_en's slews are read with its case analysis lifted, since a constant net has no transition
unset_case_analysis [get_ports scan_en]
sta::find_delays
set scan_slews [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins scan_en_*/*]] -filter "direction == input"] {
    get_property $pin slew_max
}]
puts [format "cts: scan_en tree, %d buffers, worst slew %.1f ps at SS" [llength [get_cells scan_en_*]] \
    [tcl::mathfunc::max {*}$scan_slews]]
