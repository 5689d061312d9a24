set placed_database $::env(CHECK_DATABASE)
set floorplan_database build/sf_slice/floorplan.odb
set settings flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    set settings $::env(CHECK_SETTINGS)
}
source $settings

set failures 0
proc verdict {item faults} {
    if {[llength $faults]} {
        puts "FAIL $item: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
        incr ::failures
    } else {
        puts "PASS $item"
    }
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# utilization
# A result of the fixed outline, reported and not held to a figure. Fillers are left out, and spare cells are
# counted apart from the design's own.
proc utilization {block} {
    set areas {cells 0.0 taps 0.0 macros 0.0 spares 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[string match spare_* [$inst getName]]} {
            set kind spares
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + [area $inst]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set line [format "%.1f%% of the core (cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2)" \
        [expr {100 * $used / $core_area}] [expr {[dict get $areas cells] / $um2}] \
        [expr {[dict get $areas taps] / $um2}] [expr {[dict get $areas macros] / $um2}] [expr {$core_area / $um2}]]
    if {[dict get $areas spares] > 0} {
        append line [format ", %.1f%% with %.1f um2 of spare cells" \
            [expr {100 * ($used + [dict get $areas spares]) / $core_area}] [expr {[dict get $areas spares] / $um2}]]
    }
    return $line
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
puts "utilization of $floorplan_database: [utilization [[$floorplan_db getChip] getBlock]]"

read_db $placed_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]]
puts "utilization of $placed_database: [utilization $block]"

# die against the slot
source $slot_table
set faults {}
lassign $slot_die slot_width slot_height
set wanted [list 0 0 [expr {round($slot_width * $dbu)}] [expr {round($slot_height * $dbu)}]]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $wanted} {
    lappend faults [format "the die is %.3f x %.3f um from (%.3f, %.3f)" [microns $block [$die dx]] \
        [microns $block [$die dy]] [microns $block [$die xMin]] [microns $block [$die yMin]]]
}
if {$die_width != $slot_width || $die_height != $slot_height} {
    lappend faults "the flow settings ask for $die_width x $die_height um"
}
verdict "die $slot_width x $slot_height um of the slot" $faults

# pins against the slot
set faults {}
set listed {}
foreach entry $slot_pins {
    lassign $entry name layer x_low y_low x_high y_high
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend faults "$name is not a port"
        continue
    }
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wanted [list $layer {*}[lmap value [list $x_low $y_low $x_high $y_high] { expr {round($value * $dbu)} }]]
    if {$shapes ne [list $wanted]} {
        set found [lmap shape $shapes {
            format "%s %.3f %.3f %.3f %.3f" [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] { microns $block $value }]
        }]
        lappend faults "$name is at {[join $found {, }]}, not {$layer $x_low $y_low $x_high $y_high}"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        lappend faults "[$bterm getName] has no place in $slot_table"
    }
}
verdict "[llength $slot_pins] pins at their places in $slot_table" $faults

# macros against the slot
set faults {}
foreach entry $slot_macros {
    lassign $entry name orientation x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "no macro $name"
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation || [$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        lappend faults [format "$name is [$inst getOrient] at (%.3f, %.3f), not $orientation at ($x, $y)" \
            [microns $block [$box xMin]] [microns $block [$box yMin]]]
    }
}
if {[llength $macros] != [llength $slot_macros]} {
    lappend faults "[llength $macros] macros, the slot has [llength $slot_macros]"
}
verdict "macro places of $slot_table" $faults

# macro row
set faults {}
set expected {}
foreach bank {0 1} {
    lappend expected [list $bank tag lo R180] [list $bank tag hi MX] [list $bank pres lo R180] [list $bank pres hi MX]
}
if {[llength $macros] != 8} {
    lappend faults "[llength $macros] macros, not 8"
}
set previous ""
foreach macro $macros want $expected {
    if {$macro eq "" || $want eq ""} {
        break
    }
    lassign $want bank array half orientation
    set name [$macro getName]
    set box [$macro getBBox]
    if {![regexp "bank\\W*$bank.*${array}_$half" $name]} {
        lappend faults "$name stands where bank $bank ${array}_$half belongs"
    }
    if {[$macro getOrient] ne $orientation} {
        lappend faults "$name is [$macro getOrient], not $orientation"
    }
    if {[$box yMax] != [$core yMax]} {
        lappend faults "$name is not flush with the core's north edge"
    }
    if {$previous ne ""} {
        set gap [microns $block [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        set wanted [expr {$half eq "hi" ? $pair_channel : $back_gap}]
        if {abs($gap - $wanted) > 0.1} {
            lappend faults [format "%.3f um between [$previous getName] and $name, not %.1f" $gap $wanted]
        }
    }
    set previous $macro
}
verdict "macro row order, orientation and channels" $faults

# keep-outs
# No row, and so no cell, may come within the halo of a macro.
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMax]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2]
            && [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
            lappend faults "[$inst getName] within the keep-out of [$macro getName]"
        }
    }
}
verdict "macro keep-outs of $macro_halo um" $faults

# pin sides
set faults {}
set band_top [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] yMin }]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        clk_core - rst_core_n - hn_* { set side west }
        prb_* { set side east }
        default { set side south }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    switch $side {
        west { set on_side [expr {[$box xMin] == [$die xMin]}] }
        east { set on_side [expr {[$box xMax] == [$die xMax]}] }
        south { set on_side [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on_side} {
        lappend faults "$name is not on the $side edge"
    } elseif {$side ne "south" && ([$box yMax] > $band_top || [$box yMin] < [$core yMin])} {
        lappend faults "$name lies outside the logic band"
    }
}
verdict "pin sides" $faults

# scan chains
# Buffers that repair put on chain and enable nets are walked through.
proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

source scripts/scan_units.tcl

set faults {}
# Spare flip-flops have SI and SE tied off, so they are counted apart and held to no chain.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        lappend scan_flops $inst
    }
}
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
    set want_clock [expr {$chain < 7 ? "clk_core" : "clk_cfg"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set next ""
        foreach load [through_buffers $net] {
            if {[string match dbBTerm* [$load getDebugName]]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set next end
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" } {
            lappend faults "chain $chain breaks after $length flip-flops"
            break
        }
        if {$next eq "end"} {
            break
        }
        if {[dict exists $on_chain [$next getName]]} {
            lappend faults "chain $chain meets [$next getName] twice"
            break
        }
        dict set on_chain [$next getName] $chain
        set clock [clock_port [[$next findITerm CLK] getNet]]
        if {$clock ne $want_clock} {
            lappend faults "chain $chain holds [$next getName] on $clock"
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$last ne "" && [regexp {sync[^.]*\.stage\\?\[0\\?\]} [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "  chain $chain: $length flip-flops on $want_clock"
}
puts "  spare scan flip-flops, apart: $spare_flops"
set off_chain 0
foreach flop $scan_flops {
    if {![dict exists $on_chain [$flop getName]]} {
        incr off_chain
    }
}
if {$off_chain} {
    lappend faults "$off_chain scan flip-flops on no chain"
}
set enabled {}
foreach load [through_buffers [[$block findBTerm scan_en] getNet]] {
    if {[string match dbITerm* [$load getDebugName]] && [[$load getMTerm] getName] eq "SE"} {
        dict set enabled [[$load getInst] getName] 1
    }
}
foreach flop $scan_flops {
    if {![dict exists $enabled [$flop getName]]} {
        lappend faults "[$flop getName] has SE off scan_en"
    }
}
set remaining {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend remaining $inst
    }
}
if {[llength $remaining]} {
    lappend faults "[llength $remaining] flip-flops without scan"
}
verdict "eight scan chains by clock domain, scan_en on every SE" $faults

# feed points
# The sign-off configuration must feed the grid as it is built: each site on every M7 strap of its net under it.
set faults {}
set sites {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            set center [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            for {set y $bump_offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
                set column [expr {round(($center - $bump_offset) / $bump_pitch)}]
                set row [expr {round(($y - $bump_offset) / $bump_pitch)}]
                set site_net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
                if {$site_net eq $net_name && [$wire yMin] <= $y * $dbu && [$wire yMax] >= $y * $dbu} {
                    dict set sites $net_name [format {["M7", %.3f, %.3f]} $center $y] 1
                }
            }
        }
    }
}
set configuration_file [open signoff/sf_slice_common.toml]
set configuration [read $configuration_file]
close $configuration_file
foreach net_name {VDD VSS} {
    set points [regexp -all -inline {\["M7", [0-9.]+, [0-9.]+\]} [lindex [regexp -inline "sources\\.$net_name = \\\[.*?\n\\\]" $configuration] 0]]
    set expected [lsort [dict keys [dict get $sites $net_name]]]
    if {[lsort $points] ne $expected} {
        lappend faults "sources.$net_name lists [llength $points] points, the grid has [llength $expected] under the sites"
    }
}
verdict "feed points in signoff/sf_slice_common.toml" $faults

# routing layers
set faults {}
set tech [ord::get_db_tech]
set top_routing ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set top_routing [$layer getName]
    }
    if {[$layer getName] in {M8 M9 V7 V8}} {
        lappend faults "the technology has [$layer getName]"
    }
}
if {$top_routing ne "M7"} {
    lappend faults "the technology's top routing layer is $top_routing"
}
set settings_layer [$tech findLayer $max_routing_layer]
if {$settings_layer eq "NULL" || [$settings_layer getRoutingLevel] > 7} {
    lappend faults "the flow settings route up to $max_routing_layer"
}
set flow_config [read [open flow/config.mk]]
foreach {-> variable layer} [regexp -all -inline -line {^\s*export\s+(M\w+_ROUTING_LAYER)\s*=\s*(\S+)} $flow_config] {
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > 7} {
        lappend faults "flow/config.mk sets $variable to $layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } elseif {[$box getBlockVia] ne "NULL"} {
                set layer [[$box getBlockVia] getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > 7} {
                lappend faults "[$net getName] has a shape on [$layer getName]"
            }
        }
    }
}
verdict "routing layers up to M7" $faults

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
