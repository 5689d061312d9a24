# Walks back from a clock pin through clock gates and buffers to the clock port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# scan units
# A synchronizer's stages stay together in stage order, so that no stage but the last feeds anything but the next
# stage and no chain ends on a first stage. A unit is its place followed by its flip-flops.
proc scan_units {} {
    set block [ord::get_db_block]
    set units {}
    set synchronizers {}
    set synchronizer_clock {}
    foreach inst [$block getInsts] {
        # spare flip-flops have their clock tied low and stay off the chains
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        set name [$inst getName]
        if {[regexp {^(.*sync[^.]*)\.stage\\?\[(\d+)\\?\]} $name -> synchronizer stage]} {
            dict set synchronizers $synchronizer $stage $inst
            dict set synchronizer_clock $synchronizer $clock
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend units $clock [list $x $y $inst]
    }
    foreach synchronizer [dict keys $synchronizers] {
        set stages [dict get $synchronizers $synchronizer]
        set members [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
        lassign [[lindex $members 0] getLocation] x y
        dict lappend units [dict get $synchronizer_clock $synchronizer] [list $x $y {*}$members]
    }
    foreach clock [dict keys $units] {
        if {$clock ni {clk_core clk_cfg}} {
            utl::error FLW 30 "flip-flops clocked from '$clock' belong to no chain"
        }
    }
    return $units
}

# chain members
# clk_core flip-flops are cut into seven stripes of equal count from west to east, and clk_cfg flip-flops form
# the eighth chain.
proc chain_members {units} {
    set core_units [lsort -integer -index 0 [dict get $units clk_core]]
    set core_chains 7
    set flop_total 0
    foreach unit $core_units {
        incr flop_total [expr {[llength $unit] - 2}]
    }
    set per_chain [expr {double($flop_total) / $core_chains}]
    set chains {}
    set stripe {}
    set filled 0
    foreach unit $core_units {
        lappend stripe $unit
        incr filled [expr {[llength $unit] - 2}]
        if {$filled >= $per_chain * ([llength $chains] + 1) && [llength $chains] < $core_chains - 1} {
            lappend chains $stripe
            set stripe {}
        }
    }
    lappend chains $stripe
    lappend chains [dict get $units clk_cfg]
    return $chains
}
