source flow/settings.tcl

set database build/sf_slice/final.odb
if {[info exists ::env(CLOCK_DATABASE)]} {
    set database $::env(CLOCK_DATABASE)
}
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set kit_corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
    set kit_corner $::env(CLOCK_CORNER)
}

# limits in ps
set insertion_limit 350
set skew_limit 80
set slew_limit 60
if {[info exists ::env(CLOCK_LIMITS)]} {
    source $::env(CLOCK_LIMITS)
}

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

if {$kit_corner ni {SS TT FF}} {
    fail "corner $kit_corner is not SS, TT or FF"
}
if {![file exists $database]} {
    fail "missing $database"
}

# one corner a session
source scripts/libraries.tcl
read_kit_corner $kit_corner
read_db $database
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift the case on
# scan_en is lifted. The clock network's delays and slews do not depend on it.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# parasitics
# A SPEF beside the database is read. A routed database without one is extracted here, and only an unrouted
# one falls back to the placement estimate.
set spef [file rootname $database].spef
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted, $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from $database"
} else {
    source $rc_settings
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# clock tree
# From each clock port, buffers, inverters and clock gates are followed to the registers and macros. Every
# pin passed on the way is a pin of the tree.
proc is_tree_cell {cell} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [get_property $cell ref_name]]
}

proc walk_tree {net} {
    set tree_pins {}
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        # the net's port comes back among its pins
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        lappend tree_pins $pin
        set cell [get_cells -of_objects $pin]
        if {[is_tree_cell $cell]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend tree_pins $output
            lassign [walk_tree [get_nets -of_objects $output]] below_pins below_sinks
            lappend tree_pins {*}$below_pins
            lappend sinks {*}$below_sinks
        } else {
            lappend sinks $pin
        }
    }
    return [list $tree_pins $sinks]
}

set failed 0
set slew_worst 0.0
set slew_over {}
foreach clock {clk_core clk_cfg} {
    lassign [walk_tree [get_nets $clock]] tree_pins sinks
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            lappend slew_over [format "%s %.1f ps" [get_full_name $pin] $slew]
        }
    }
    set tree_pin_count($clock) [llength $tree_pins]
    set clock_sinks($clock) $sinks
}

# insertion and skew of clk_core
# Each sink's latency is its late rising arrival, from the clock edge at the port with the input driver in.
set arrivals {}
set unclocked {}
foreach pin $clock_sinks(clk_core) {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $unclocked]} {
    fail "$mode $kit_corner: [llength $unclocked] clk_core sinks have no clock arrival, first [lindex $unclocked 0]"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set macro_arrivals [lmap entry $arrivals {
    if {![string match */clk [lindex $entry 1]]} {
        continue
    }
    lindex $entry 0
}]

puts [format "clock_report: %s %s, parasitics %s" $mode $kit_corner $parasitics]
puts [format "clock_report: clk_core %d sinks, %d of them macro clock pins" [llength $arrivals] [llength $macro_arrivals]]
puts [format "clock_report: insertion %.1f to %.1f ps, latest %s, earliest %s" $earliest $latest $latest_pin $earliest_pin]
puts [format "clock_report: macro clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_arrivals] \
    [tcl::mathfunc::max {*}$macro_arrivals]]
puts [format "clock_report: skew %.1f ps (limit %.1f), insertion %.1f ps (limit %.1f)" $skew $skew_limit $latest $insertion_limit]
puts [format "clock_report: clock slew worst %.1f ps at %s over %d clk_core and %d clk_cfg tree pins (limit %.1f)" \
    $slew_worst $slew_pin $tree_pin_count(clk_core) $tree_pin_count(clk_cfg) $slew_limit]

set macro_count [llength [get_cells -filter "ref_name == fakeram_256x128"]]
if {[llength $macro_arrivals] != $macro_count} {
    puts "clock_report: FAIL $mode $kit_corner: [llength $macro_arrivals] of $macro_count macro clock pins are on the clk_core tree"
    set failed 1
}
if {$latest > $insertion_limit} {
    puts [format "clock_report: FAIL %s %s insertion %.1f ps over %.1f ps at %s" $mode $kit_corner $latest $insertion_limit $latest_pin]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "clock_report: FAIL %s %s skew %.1f ps over %.1f ps, %s to %s" $mode $kit_corner $skew $skew_limit \
        $earliest_pin $latest_pin]
    set failed 1
}
if {[llength $slew_over]} {
    puts [format "clock_report: FAIL %s %s clock slew over %.1f ps at %d pins" $mode $kit_corner $slew_limit [llength $slew_over]]
    foreach line [lrange $slew_over 0 19] {
        puts "clock_report:   $line"
    }
    set failed 1
}
if {$failed} {
    exit 1
}
puts "clock_report: pass $mode $kit_corner"
