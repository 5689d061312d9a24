proc fail {message} {
    puts "hold_classes: FAIL $message"
    exit 1
}

if {![info exists ::env(DB)]} {
    fail "no DB in the environment"
}
set database $::env(DB)
if {![file isfile $database]} {
    fail "missing $database"
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Buffers pass the path on, whether they came from repair, the port buffers or an earlier hold round.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# driver or input port above a buffer
proc path_source {inst} {
    while 1 {
        set net [[lindex [buffer_pins $inst] 0] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![is_buffer [$driver getInst]]} {
            return $driver
        }
        set inst [$driver getInst]
    }
}

# loads and output ports below a buffer
proc path_ends {inst} {
    set net [[lindex [buffer_pins $inst] 1] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set ends {}
    foreach bterm [$net getBTerms] {
        lappend ends $bterm
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer [$iterm getInst]]} {
            lappend ends {*}[path_ends [$iterm getInst]]
        } else {
            lappend ends $iterm
        }
    }
    return $ends
}

proc is_bterm {object} {
    return [string match *dbBTerm* $object]
}

# classes
# repair_timing -hold names its buffers hold and a number.
set classes {scan_leaf scan_between functional ports}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set unknown {}
set shared 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set source [path_source $inst]
    set ends [path_ends $inst]
    set scan_ends 0
    set port_ends 0
    foreach end $ends {
        if {[is_bterm $end]} {
            incr port_ends
        } elseif {[[$end getMTerm] getName] eq "SI"} {
            incr scan_ends
        }
    }

    # A buffer ahead of both a scan input and a data pin counts as functional, because the data pin would
    # still need it with the chain stitched elsewhere.
    if {$source eq "" || ![llength $ends]} {
        lappend unknown "[$inst getName] has no driver or no load"
        continue
    } elseif {[is_bterm $source] || $port_ends} {
        set class ports
    } elseif {$scan_ends < [llength $ends]} {
        set class functional
        if {$scan_ends} {
            incr shared
        }
    } elseif {[[$source getMTerm] getName] eq "QN" && [string match SDF* [[[$source getInst] getMaster] getName]]} {
        set launch_clock [[[$source getInst] findITerm CLK] getNet]
        set same [llength [lmap end $ends {
            if {[[[$end getInst] findITerm CLK] getNet] ne $launch_clock} {
                continue
            }
            set end
        }]]
        if {$same == [llength $ends]} {
            set class scan_leaf
        } elseif {$same == 0} {
            set class scan_between
        } else {
            lappend unknown "[$inst getName] feeds scan inputs on its own leaf and on others"
            continue
        }
    } else {
        set from "[[$source getInst] getName]/[[$source getMTerm] getName]"
        lappend unknown "[$inst getName] feeds scan inputs from $from"
        continue
    }
    set master [$inst getMaster]
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# report
set total 0
set total_area 0.0
foreach class $classes {
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts "hold_classes: $database"
foreach class $classes label {"scan input, one leaf" "scan input, between leaves" "functional" "ports"} {
    puts [format "hold_classes: %-28s %6d buffers %8.2f um2" $label $count($class) $area($class)]
}
puts [format "hold_classes: %-28s %6d buffers %8.2f um2" total $total $total_area]
puts "hold_classes: $shared functional buffers also lie ahead of a scan input"
if {[llength $unknown]} {
    foreach line [lrange $unknown 0 9] {
        puts "hold_classes:   $line"
    }
    fail "[llength $unknown] hold buffers in no class"
}
