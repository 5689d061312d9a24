set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock path, from the driver up to the port
proc clock_path {net} {
    global clock_paths
    set name [get_full_name $net]
    if {![info exists clock_paths($name)]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set clock_paths($name) [list [get_full_name [get_ports -of_objects $net]]]
        } else {
            set cell [get_cells -of_objects $driver]
            set input [get_pins -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
            set clock_paths($name) [concat [list [get_full_name $cell]] [clock_path [get_nets -of_objects $input]]]
        }
    }
    return $clock_paths($name)
}

# rising arrival at the fast corner in ps
proc fast_arrival {pin min_max} {
    set arrivals {}
    set iterator [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[lindex [$path tag] 1] eq "fast"} {
            lappend arrivals [expr {[$path arrival] * 1e12}]
        }
    }
    $iterator finish
    if {![llength $arrivals]} {
        utl::error FLW 70 "[get_full_name $pin] has no clock arrival at the fast corner"
    }
    return [tcl::mathfunc::$min_max {*}$arrivals]
}

proc box_center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc hop_length {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# scan wire length
proc scan_wire_length {} {
    set half_perimeter 0.0
    set driver_length 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        set scan_input [box_center [[$inst findITerm SI] getBBox]]
        set points [lmap bterm [$net getBTerms] { box_center [$bterm getBBox] }]
        foreach iterm [$net getITerms] {
            set point [box_center [$iterm getBBox]]
            lappend points $point
            if {[$iterm isOutputSignal]} {
                set driver_length [expr {$driver_length + [hop_length $point $scan_input]}]
            }
        }
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set half_perimeter [expr {$half_perimeter + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return [format "%.0f um of half perimeter, %.0f um from driver to scan input" $half_perimeter $driver_length]
}

set wire_before [scan_wire_length]

# clock leaves
# Every flip-flop is known by the net of its leaf, whose early and late arrivals at the fast corner are the
# earliest and latest among its flip-flops. A tree cell's late minus early arrival is the pessimism removed
# from a hold check whose launch and capture clocks part below that cell.
set leaf_of {}
# spare flip-flops have no clock
foreach cell [get_cells -filter "ref_name =~ SDFH* && name !~ spare_*"] {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict set leaf_of [sta::sta_to_db_inst $cell] $leaf
    set early [fast_arrival $clock_pin min]
    set late [fast_arrival $clock_pin max]
    if {![info exists leaf_early($leaf)]} {
        set leaf_early($leaf) $early
        set leaf_late($leaf) $late
        set leaf_path($leaf) [clock_path [get_nets -of_objects $clock_pin]]
        foreach tree_cell [lrange $leaf_path($leaf) 0 end-1] {
            if {![info exists credit($tree_cell)]} {
                set output [get_pins -of_objects [get_cells $tree_cell] -filter "direction == output"]
                set credit($tree_cell) [expr {[fast_arrival $output max] - [fast_arrival $output min]}]
            }
        }
    }
    set leaf_early($leaf) [expr {min($leaf_early($leaf), $early)}]
    set leaf_late($leaf) [expr {max($leaf_late($leaf), $late)}]
}

# hold need of a hop
# The hold window at SI is the hold time (6 ps at FF), the uncertainty (8) and the repair margin (10), and
# clk-to-QN (26) covers all but 2 ps of it. A hop between leaves needs what their skew adds beyond that.
set clock_to_output 26.0
set hold_window 24.0
proc hold_need {from to} {
    global leaf_early leaf_late leaf_path credit clock_to_output hold_window
    if {$from eq $to} {
        return 0.0
    }
    set shared 0.0
    foreach tree_cell $leaf_path($from) {
        if {$tree_cell in $leaf_path($to)} {
            if {[info exists credit($tree_cell)]} {
                set shared $credit($tree_cell)
            }
            break
        }
    }
    return [expr {max(0.0, $leaf_late($to) - $shared - $leaf_early($from) - $clock_to_output + $hold_window)}]
}

# hold need of the chains as stitched
proc chain_hold_need {} {
    global leaf_of
    set hops 0
    set need 0.0
    dict for {inst leaf} $leaf_of {
        foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $leaf_of [$iterm getInst]]} {
                set from [dict get $leaf_of [$iterm getInst]]
                if {$from ne $leaf} {
                    incr hops
                    set need [expr {$need + [hold_need $from $leaf]}]
                }
            }
        }
    }
    return [format "%d hops between leaves, %.0f ps of hold need" $hops $need]
}

set need_before [chain_hold_need]

# scan units
source scripts/scan_units.tcl
set units [scan_units]

# chain members
# The stripes of global placement, and clk_cfg on its own.
set chains [chain_members $units]

# chain order
# The flip-flops of one leaf follow each other, so that their hops share the whole clock path. The leaves
# start in falling order of arrival, so that a hop between leaves runs from the later clock to the earlier,
# and are then moved one to three at a time while that lowers the sum of the hops' hold need and length.
# A ps of hold need weighs as much as 5 um of wire, so one hold buffer as much as about 60 um.
set need_weight 5.0
set chain_file [open build/sf_slice/scan_chains.txt w]
set chain 0
foreach chain_units $chains {
    set groups {}
    foreach unit $chain_units {
        dict lappend groups [dict get $leaf_of [lindex $unit 2]] $unit
    }
    array unset centroid
    foreach leaf [dict keys $groups] {
        set members [dict get $groups $leaf]
        set x [tcl::mathop::+ {*}[lmap unit $members { lindex $unit 0 }]]
        set y [tcl::mathop::+ {*}[lmap unit $members { lindex $unit 1 }]]
        set centroid($leaf) [list [expr {double($x) / $dbu / [llength $members]}] \
            [expr {double($y) / $dbu / [llength $members]}]]
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set centroid(in) [box_center [$scan_in getBBox]]
    set port_buffer ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        utl::error FLW 72 "scan_out\[$chain\] has no port buffer"
    }
    set centroid(out) [box_center [$port_buffer getBBox]]
    set port_arrival [fast_arrival [sta::get_port_pin [get_ports "scan_in\[$chain\]"]] min]

    # cost of each hop
    # The scan_in data arrives with the early clock of the SDC's reference register, so a chain that starts
    # on a late leaf needs hold delay behind its port.
    array unset cost
    foreach from [concat in [dict keys $groups]] {
        foreach to [concat [dict keys $groups] out] {
            set cost($from,$to) [hop_length $centroid($from) $centroid($to)]
            if {$from eq "in" && $to ne "out"} {
                set need [expr {max(0.0, $leaf_late($to) - $port_arrival + $hold_window)}]
            } elseif {$to ne "out"} {
                set need [hold_need $from $to]
            } else {
                set need 0.0
            }
            set cost($from,$to) [expr {$cost($from,$to) + $need_weight * $need}]
        }
    }

    # leaf order
    set order [concat in [lmap entry [lsort -real -decreasing -index 1 [lmap leaf [dict keys $groups] {
        list $leaf $leaf_early($leaf) }]] { lindex $entry 0 }] out]
    for {set pass 0} {$pass < 100} {incr pass} {
        set moved 0
        foreach length {1 2 3} {
            for {set p 1} {$p + $length < [llength $order]} {incr p} {
                set q [expr {$p + $length - 1}]
                set before [lindex $order [expr {$p - 1}]]
                set first [lindex $order $p]
                set last [lindex $order $q]
                set after [lindex $order [expr {$q + 1}]]
                set best [expr {$cost($before,$first) + $cost($last,$after) - $cost($before,$after) - 0.01}]
                set best_at 0
                set rest [lreplace $order $p $q]
                for {set i 1} {$i < [llength $rest]} {incr i} {
                    set a [lindex $rest [expr {$i - 1}]]
                    set b [lindex $rest $i]
                    set added [expr {$cost($a,$first) + $cost($last,$b) - $cost($a,$b)}]
                    if {$added < $best} {
                        set best $added
                        set best_at $i
                    }
                }
                if {$best_at} {
                    set order [linsert $rest $best_at {*}[lrange $order $p $q]]
                    set moved 1
                }
            }
        }
        if {!$moved} {
            break
        }
    }

    # units inside a leaf, nearest first
    set point $centroid(in)
    set flops {}
    foreach leaf [lrange $order 1 end-1] {
        set pending [dict get $groups $leaf]
        while {[llength $pending]} {
            set nearest 0
            set nearest_distance Inf
            for {set i 0} {$i < [llength $pending]} {incr i} {
                lassign [lindex $pending $i] x y
                set gap [hop_length $point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
                if {$gap < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $gap
                }
            }
            set unit [lindex $pending $nearest]
            set pending [lreplace $pending $nearest $nearest]
            lappend flops {*}[lrange $unit 2 end]
            set point [box_center [[lindex $unit end] getBBox]]
        }
    }

    # stitching
    set previous [$scan_in getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$port_buffer findITerm A] connect $previous

    # chain list
    set clock [expr {$chain < [llength $chains] - 1 ? "clk_core" : "clk_cfg"}]
    set inverted [expr {[llength $flops] % 2}]
    puts $chain_file "chain $chain clock $clock length [llength $flops] inverted $inverted scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]"
    foreach flop $flops {
        puts $chain_file "  [string map {\\ {}} [$flop getName]]"
    }
    # figures
    set leaf_hops 0
    set later_first 0
    set need 0.0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set from [dict get $leaf_of [lindex $flops [expr {$i - 1}]]]
        set to [dict get $leaf_of [lindex $flops $i]]
        if {$from ne $to} {
            incr leaf_hops
            incr later_first [expr {$leaf_early($from) >= $leaf_early($to)}]
            set need [expr {$need + [hold_need $from $to]}]
        }
    }
    puts [format "scan_restitch: chain %d on %s, %d flip-flops on %d leaves, %d hops between leaves, %d of them from\
        the later clock, %.0f ps of hold need" $chain $clock [llength $flops] [dict size $groups] $leaf_hops \
        $later_first $need]
    incr chain
}
close $chain_file

puts "scan_restitch: before, $need_before, $wire_before"
puts "scan_restitch: after, [chain_hold_need], [scan_wire_length]"

# estimate for the new scan nets
estimate_parasitics -placement
