set abstract build/handoff/sf_slice.lef
if {[info exists ::env(ABSTRACT_LEF)]} {
    set abstract $::env(ABSTRACT_LEF)
}
set failures 0

proc fail {message} {
    global failures
    puts "check_abstract: FAIL $message"
    incr failures
}

proc side {box die} {
    lassign $box layer x1 y1 x2 y2
    lassign $die die_x1 die_y1 die_x2 die_y2
    set sides {}
    foreach name {west south east north} edge [list $x1 $y1 $x2 $y2] die_edge $die {
        if {$edge == $die_edge} {
            lappend sides $name
        }
    }
    return [expr {[llength $sides] ? [join $sides +] : "inside"}]
}

read_db build/sf_slice/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [$block getDieArea]
set origin_x [$die_area xMin]
set origin_y [$die_area yMin]
set die [list 0 0 [expr {[$die_area xMax] - $origin_x}] [expr {[$die_area yMax] - $origin_y}]]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}

# pins and straps of the database, from the die's lower left corner
set database_pins {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
                [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
        }
    }
    dict set database_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $boxes]]
}
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set boxes {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                    lappend boxes [list M7 [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                        [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
                }
            }
        }
        dict set straps [$net getName] [lsort $boxes]
    }
}

# abstract
if {![file exists $abstract]} {
    fail "missing $abstract"
    exit 1
}
set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel
set size {}
set origin {0 0}
set abstract_pins {}
set obstruction_layers {}
set section ""
set layer ""
foreach line $lines {
    set words [string map {; ""} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
        }
        ORIGIN {
            set origin [lrange $words 1 2]
        }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set abstract_pins $pin {direction {} use {} boxes {}}
        }
        DIRECTION - USE {
            if {$section eq "pin"} {
                dict set abstract_pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
            }
        }
        OBS {
            set section obstruction
        }
        LAYER {
            set layer [lindex $words 1]
            if {$section eq "obstruction" && $layer ni $obstruction_layers} {
                lappend obstruction_layers $layer
            }
        }
        RECT {
            if {$section eq "pin"} {
                set box [list $layer]
                foreach value [lrange $words 1 4] {
                    lappend box [expr {round($value * $dbu)}]
                }
                dict with abstract_pins $pin {
                    lappend boxes $box
                }
            }
        }
        END {
            if {($section eq "pin" && [lindex $words 1] eq $pin) || ($section eq "obstruction" && [llength $words] == 1)} {
                set section ""
            }
        }
    }
}

# outline
set die_size [lrange $die 2 3]
if {$size ne $die_size} {
    fail "SIZE is [expr {[lindex $size 0] / double($dbu)}] x [expr {[lindex $size 1] / double($dbu)}] um, the die [expr {[lindex $die_size 0] / double($dbu)}] x [expr {[lindex $die_size 1] / double($dbu)}] um"
} elseif {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
    fail "ORIGIN is $origin, not the die's lower left corner"
} else {
    puts "check_abstract: pass outline [expr {[lindex $size 0] / double($dbu)}] x [expr {[lindex $size 1] / double($dbu)}] um, the die"
}

# signal pins
set signal_count 0
set pin_failures $failures
set placements {}
dict for {name pin} $database_pins {
    lassign $pin type io_type boxes
    if {$type in {POWER GROUND}} {
        continue
    }
    incr signal_count
    if {![dict exists $abstract_pins $name]} {
        fail "pin $name is missing"
        continue
    }
    set abstract_pin [dict get $abstract_pins $name]
    set abstract_boxes [lsort [dict get $abstract_pin boxes]]
    if {[dict get $abstract_pin direction] ne $io_type} {
        fail "pin $name is [dict get $abstract_pin direction], in the database $io_type"
    }
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    set abstract_layers [lsort -unique [lmap box $abstract_boxes {lindex $box 0}]]
    set sides [lsort -unique [lmap box $boxes {side $box $die}]]
    set abstract_sides [lsort -unique [lmap box $abstract_boxes {side $box $die}]]
    if {$abstract_layers ne $layers} {
        fail "pin $name is on [join $abstract_layers { }], in the database on [join $layers { }]"
    } elseif {$abstract_sides ne $sides} {
        fail "pin $name is on the [join $abstract_sides { }] side, in the database on the [join $sides { }]"
    } elseif {$abstract_boxes ne $boxes} {
        fail "pin $name has shapes {$abstract_boxes}, in the database {$boxes}"
    } else {
        dict incr placements "$sides $layers"
    }
}
dict for {name pin} $abstract_pins {
    if {![dict exists $database_pins $name]} {
        fail "pin $name is not a pin of the database"
    }
}
if {$failures == $pin_failures} {
    set counts [lmap {placement count} $placements {string cat "$count on the $placement"}]
    puts "check_abstract: pass $signal_count signal pins as placed, [join $counts {, }]"
}

# supply pins
foreach name {VDD VSS} use {POWER GROUND} {
    if {![dict exists $abstract_pins $name]} {
        fail "supply pin $name is missing"
        continue
    }
    set abstract_pin [dict get $abstract_pins $name]
    set abstract_boxes [lsort [dict get $abstract_pin boxes]]
    set layers [lsort -unique [lmap box $abstract_boxes {lindex $box 0}]]
    set expected [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}]
    if {[dict get $abstract_pin use] ne $use} {
        fail "supply pin $name has USE [dict get $abstract_pin use], not $use"
    }
    if {$layers ne "M7"} {
        fail "supply pin $name is on [join $layers { }], not on M7 alone"
    } elseif {![llength $expected]} {
        fail "net $name has no M7 strap in the database"
    } elseif {$abstract_boxes ne $expected} {
        fail "supply pin $name has [llength $abstract_boxes] shapes, the database [llength $expected] M7 straps of $name, and they differ"
    } else {
        puts "check_abstract: pass $name on its [llength $expected] M7 straps"
    }
}

# obstructions
set other_layers {}
foreach layer $obstruction_layers {
    if {$layer ni $routing_layers} {
        lappend other_layers $layer
    }
}
if {[llength $other_layers]} {
    fail "obstructions on [join $other_layers { }], outside the routing layers [join $routing_layers { }]"
} elseif {![llength $obstruction_layers]} {
    fail "no obstruction"
} else {
    puts "check_abstract: pass obstructions on [join $obstruction_layers { }]"
}

if {$failures} {
    puts "check_abstract: $failures failed"
    exit 1
}
puts "check_abstract: $abstract agrees with the database"
