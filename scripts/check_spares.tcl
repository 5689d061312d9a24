# usage: openroad -exit -no_init scripts/check_spares.tcl with DB, and optional SPARE_MANIFEST and SPARE_RULE,
# in the environment
source scripts/spare_units.tcl
if {[info exists ::env(SPARE_RULE)]} {
    source $::env(SPARE_RULE)
}
set database_file $::env(DB)
set manifest_file build/sf_slice/spares.txt
if {[info exists ::env(SPARE_MANIFEST)]} {
    set manifest_file $::env(SPARE_MANIFEST)
}
foreach file [list $database_file $manifest_file] {
    if {![file exists $file]} {
        puts "FAIL spares: missing $file"
        exit 1
    }
}
read_db $database_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc cell_type {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
    return $type
}

proc value_or {dictionary key default} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc inst_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# spares against the stage's list
set spares [dict create]
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        dict set spares [$inst getName] $inst
    }
}
set listed [dict create]
set manifest [open $manifest_file]
while {[gets $manifest line] >= 0} {
    lassign $line name master unit kind group
    dict set listed $name 1
    if {![dict exists $spares $name]} {
        lappend faults "$name ($master, $unit $kind group $group) was removed"
    } elseif {[[[dict get $spares $name] getMaster] getName] ne $master} {
        lappend faults "$name is [[[dict get $spares $name] getMaster] getName], not $master"
    }
}
close $manifest
if {![dict size $listed]} {
    lappend faults "$manifest_file lists no spare"
}
foreach name [dict keys $spares] {
    if {![dict exists $listed $name]} {
        lappend faults "$name is not in $manifest_file"
    }
}

# ties and pins
set tie_count 0
set tie_loads 0
set gate_count 0
set spare_area 0.0
set unit_area [dict create]
set unit_ties [dict create]
dict for {name inst} $spares {
    set spare_area [expr {$spare_area + [inst_area $inst]}]
    if {[regexp {^spare_(u_[a-z0-9_]+?)_(tie_)?[0-9]+$} $name -> unit]} {
        dict set unit_area $unit [expr {[value_or $unit_area $unit 0.0] + [inst_area $inst]}]
        if {[string match TIE* [cell_type $inst]]} {
            dict incr unit_ties $unit
        }
    }
    set type [cell_type $inst]
    if {[string match TIE* $type]} {
        incr tie_count
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL"} {
            lappend faults "$name drives nothing"
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst && ![is_spare [$iterm getInst]]} {
                lappend faults "$name also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend faults "$name drives a port"
        }
        set tie_loads [expr {max($tie_loads, [llength [$net getITerms]] - 1)}]
    } else {
        incr gate_count
        if {[spare_unit $inst] eq ""} {
            lappend faults "$name names no unit"
        }
        if {![string match SDFH* $type] && ![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set sig_type [[$iterm getMTerm] getSigType]
            if {$sig_type in {POWER GROUND}} {
                continue
            }
            set pin "$name/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal] || $sig_type eq "CLOCK"} {
                if {$net eq "NULL"} {
                    lappend faults "$pin is open"
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                    lappend faults "$pin is not tied low"
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend faults "$pin is connected"
            }
        }
    }
}

# units and regions of this database
# Buffers carry a unit's wires and hold delays, not its logic, so they are left out of the regions. In r21 the
# hold buffers of the probe inputs (162 in one bin at the east edge) made that bin u_egress's densest on the
# final database and left the bins of its probe selection, where its spares stand, under half of it.
set units [dict create]
dict for {unit cells} [design_units] {
    foreach cell $cells {
        if {![string match BUF* [[[lindex $cell 0] getMaster] getName]]} {
            dict lappend units $unit $cell
        }
    }
}
set regions [unit_regions $units $spare_bin_size $spare_region_share]
set by_unit [dict create]
dict for {name inst} $spares {
    set unit [spare_unit $inst]
    if {$unit eq ""} {
        continue
    }
    if {![dict exists $units $unit]} {
        lappend faults "$name belongs to no unit of the design"
        continue
    }
    set box [$inst getBBox]
    set bin [bin_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $spare_bin_size]
    set where [expr {$bin in [lindex [dict get $regions $unit] 1] ? "in" : "out"}]
    dict incr by_unit $unit,[cell_type $inst],$where
    dict incr by_unit $unit,all,$where
}

# change of release 1.1 in each unit's region
set grouped [lsort [dict keys $units]]
proc count {unit type where} {
    global by_unit
    return [expr {[dict exists $by_unit $unit,$type,$where] ? [dict get $by_unit $unit,$type,$where] : 0}]
}
set header [format "%-8s %5s" type rule]
foreach unit $grouped {
    append header [format " %10s" $unit]
}
puts "check_spares: spares of each unit inside its region, against release 1.1's change"
puts "check_spares: $header"
foreach {type required} $change_group {
    set line [format "%-8s %5d" $type $required]
    foreach unit $grouped {
        set present [count $unit $type in]
        append line [format " %10d" $present]
        if {$present < $required} {
            lappend faults "$unit holds [expr {$required - $present}] $type too few in its region"
        }
    }
    puts "check_spares: $line"
}
foreach {label where} {"all in" in "all out" out} {
    set line [format "%-8s %5s" $label ""]
    foreach unit $grouped {
        append line [format " %10d" [count $unit all $where]]
    }
    puts "check_spares: $line"
}

# unit table
# Spares beyond one change of release 1.1 follow the units' cell counts.
set design_cells 0
dict for {unit cells} $units {
    incr design_cells [llength $cells]
}
set change_size [tcl::mathop::+ {*}[dict values $change_group]]
set further_total 0
foreach unit $grouped {
    incr further_total [expr {max(0, [count $unit all in] + [count $unit all out] - $change_size)}]
}
puts [format "check_spares: %-14s %7s %6s %5s %7s %7s %6s %5s %9s" unit cells share bins spares further share ties \
    "area um2"]
foreach unit $grouped {
    set cells [llength [dict get $units $unit]]
    set unit_spares [expr {[count $unit all in] + [count $unit all out]}]
    set further [expr {max(0, $unit_spares - $change_size)}]
    puts [format "check_spares: %-14s %7d %5.1f%% %5d %7d %7d %5.1f%% %5d %9.2f" $unit $cells \
        [expr {100.0 * $cells / $design_cells}] [llength [lindex [dict get $regions $unit] 1]] $unit_spares $further \
        [expr {100.0 * $further / max(1, $further_total)}] [value_or $unit_ties $unit 0] \
        [value_or $unit_area $unit 0.0]]
}

# area, fill aside
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set total_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set total_area [expr {$total_area + [inst_area $inst]}]
    }
}
puts [format "check_spares: %d spares and %d ties, at most %d loads on a tie, %.1f um2 (%.2f%% of the core)" \
    $gate_count $tie_count $tie_loads $spare_area [expr {100.0 * $spare_area / $core_area}]]
puts [format "check_spares: utilization %.2f%% with the spares, %.2f%% without" \
    [expr {100.0 * $total_area / $core_area}] [expr {100.0 * ($total_area - $spare_area) / $core_area}]]

foreach fault $faults {
    puts "FAIL spares: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "pass spares"
