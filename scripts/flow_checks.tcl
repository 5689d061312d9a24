proc read_checked_sdc {path} {
    utl::teeStringBegin
    read_sdc $path
    set text [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*(not found|no valid objects).*$} $text]
    if {[llength $unmatched]} {
        utl::error FLW 1 "$path names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [string trim [utl::teeStringEnd]]
    # Spare flip-flops have their clock pins tied low, so they are the only registers allowed to be unclocked.
    set kept {}
    set unclocked {}
    foreach line [split $text \n] {
        if {[regexp {unclocked register/latch pins} $line]} {
            set section unclocked
        } elseif {![regexp {^\s} $line]} {
            set section other
            lappend kept $line
        } elseif {$section eq "unclocked"} {
            if {![regexp {^\s+spare_\S+/CLK$} $line]} {
                lappend unclocked $line
            }
        } else {
            lappend kept $line
        }
    }
    if {[llength $unclocked]} {
        lappend kept "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}$unclocked
    }
    set text [string trim [join $kept \n]]
    if {$text ne ""} {
        utl::error FLW 2 "check_setup is not clean:\n$text"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$macro getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name is off the placement grid"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $macro || [$other getName] < $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 3 "illegal macros:\n[join $faults \n]"
    }
}

proc check_supplies {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            utl::error FLW 4 "$net is not connected: $message"
        }
    }
}

proc check_legal_placement {} {
    if {[catch {check_placement -verbose} message]} {
        utl::error FLW 5 "placement is not legal: $message"
    }
    check_macros
}
