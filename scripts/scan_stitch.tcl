set block [ord::get_db_block]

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
# stage and no chain ends on a first stage.
set units {}
set synchronizers {}
set synchronizer_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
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

# chain order
# clk_core flip-flops are cut into seven stripes of equal count from west to east, and clk_cfg flip-flops form
# the eighth chain. Each chain climbs the west half of its stripe and returns down the east half, so both its ends
# lie near the scan pins on the south edge.
proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [expr {[llength $unit] - 2}]
    }
    return $count
}

proc u_shaped {units} {
    set by_x [lsort -integer -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [concat $west $east]
}

set core_units [lsort -integer -index 0 [dict get $units clk_core]]
set core_chains 7
set per_chain [expr {double([flop_count $core_units]) / $core_chains}]
set chains {}
set stripe {}
set filled 0
foreach unit $core_units {
    lappend stripe $unit
    incr filled [expr {[llength $unit] - 2}]
    if {$filled >= $per_chain * ([llength $chains] + 1) && [llength $chains] < $core_chains - 1} {
        lappend chains [u_shaped $stripe]
        set stripe {}
    }
}
lappend chains [u_shaped $stripe]
lappend chains [u_shaped [dict get $units clk_cfg]]

# stitching
# The scan flip-flops have only QN, so every stage inverts the shifted data, and a chain of odd length delivers it
# inverted at scan_out. The chain list gives the order and that parity for the shift test.
set chain_file [open build/sf_slice/scan_chains.txt w]
set chain 0
foreach units_in_chain $chains {
    set flops [concat {*}[lmap unit $units_in_chain { lrange $unit 2 end }]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }

    # The RTL drives scan_out low through a tie cell and a port buffer. The buffer now takes the chain's last QN.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        utl::error FLW 31 "scan_out\[$chain\] has no port buffer to take the chain"
    }
    set tie_input [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] connect $previous
    if {[llength [$tie_input getITerms]] == 1} {
        set tie [[lindex [$tie_input getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_input
    }

    set clock [expr {$chain < $core_chains ? "clk_core" : "clk_cfg"}]
    set inverted [expr {[llength $flops] % 2}]
    puts $chain_file "chain $chain clock $clock length [llength $flops] inverted $inverted scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]"
    foreach flop $flops {
        puts $chain_file "  [string map {\\ {}} [$flop getName]]"
    }
    puts "scan_stitch: chain $chain on $clock, [llength $flops] flip-flops"
    incr chain
}
close $chain_file
