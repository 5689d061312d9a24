set block [ord::get_db_block]

source scripts/scan_units.tcl

set units [scan_units]

# chain order
# Each chain climbs the west half of its stripe and returns down the east half, so both its ends lie near the
# scan pins on the south edge.
proc u_shaped {units} {
    set by_x [lsort -integer -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [concat $west $east]
}

set chains [lmap members [chain_members $units] { u_shaped $members }]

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

    set clock [expr {$chain < [llength $chains] - 1 ? "clk_core" : "clk_cfg"}]
    set inverted [expr {[llength $flops] % 2}]
    puts $chain_file "chain $chain clock $clock length [llength $flops] inverted $inverted scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]"
    foreach flop $flops {
        puts $chain_file "  [string map {\\ {}} [$flop getName]]"
    }
    puts "scan_stitch: chain $chain on $clock, [llength $flops] flip-flops"
    incr chain
}
close $chain_file
