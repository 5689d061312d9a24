# spare rule
# Every unit holds release 1.1's change in its types, 2 scan flip-flops and 42 gates. Further spares come in
# small groups of general types, as many as make up spare_extra_share of the unit's cells.
# Spares are LVT, like the design's flip-flops. A metal-only change cannot swap them later, and at SS an LVT
# OA22x2 is about a fifth faster than RVT for a sixth of the SLVT cell's leakage.
set change_group {
    SDFHx1 2 OA22x2 10 OA222x2 4 OA211x2 4 AND4x1 8 AND5x1 2 AND3x1 1 AO21x1 2 AOI21x1 2 INVx1 6 NAND2x1 1 OR2x2 2
}
set extra_group {
    SDFHx1 1 NAND2x1 1 NOR2x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 AND2x2 1 OR2x2 1 AO22x1 1 OA21x2 1 INVx1 2 BUFx2 1
}
set spare_flavor L
set spare_extra_share 0.01
set spare_bin_size 10.0
set spare_region_share 0.5

# units and regions
# Synthesis is flat, so only registers, clock gates and macros keep their unit's name. Every other cell takes
# the unit of the nearest named cell that it feeds, found by a walk back from the named cells' data inputs.
# Clock, scan and scan enable pins are not followed, so tree and scan buffers stay outside every unit.

proc unit_of_name {name} {
    if {[regexp {^(u_[a-z0-9_]+)[.\\]} $name -> unit]} {
        return $unit
    }
    return ""
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# spare name to unit, or "" for a tie
proc spare_unit {inst} {
    set name [$inst getName]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        return ""
    }
    if {[regexp {^spare_(u_[a-z0-9_]+)_([0-9]+)$} $name -> unit]} {
        return $unit
    }
    return ""
}

# Returns a dict from unit to its cells, each as {inst x y} with the centre in um.
proc design_units {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set unit_of [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            continue
        }
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set unit_of $inst $unit
            lappend queue $inst
        }
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set inst [lindex $queue $next]
        set unit [dict get $unit_of $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"
                || [[$iterm getMTerm] getName] in {SI SE}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $unit_of $source] || [is_spare $source]} {
                continue
            }
            dict set unit_of $source $unit
            lappend queue $source
        }
    }
    set units [dict create]
    dict for {inst unit} $unit_of {
        set box [$inst getBBox]
        dict lappend units $unit [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $units
}

proc bin_of {x y bin_size} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set column [expr {int(floor(($x - double([$core xMin]) / $dbu) / $bin_size))}]
    set row [expr {int(floor(($y - double([$core yMin]) / $dbu) / $bin_size))}]
    return "$column,$row"
}

# A unit's region is every bin of the grid that holds at least region_share of the cells in the unit's
# densest bin. Returns a dict from unit to {counts region densest}, counts being a dict from bin to cells.
proc unit_regions {units bin_size region_share} {
    set regions [dict create]
    dict for {unit cells} $units {
        set counts [dict create]
        foreach cell $cells {
            dict incr counts [bin_of [lindex $cell 1] [lindex $cell 2] $bin_size]
        }
        set densest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        set peak [dict get $counts $densest]
        set region [lsort [dict keys [dict filter $counts script {bin count} {
            expr {$count >= $region_share * $peak}
        }]]]
        dict set regions $unit [list $counts $region $densest]
    }
    return $regions
}
