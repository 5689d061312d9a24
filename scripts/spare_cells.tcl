source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/spare_units.tcl

read_db build/sf_slice/global_place.odb
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# units and regions on the global placement
set units [design_units]
set regions [unit_regions $units $spare_bin_size $spare_region_share]
set design_cells 0
dict for {unit cells} $units {
    incr design_cells [llength $cells]
}

proc master_of {type} {
    global database spare_flavor
    set master [$database findMaster ${type}_ASAP7_75t_$spare_flavor]
    if {$master eq "NULL"} {
        utl::error FLW 80 "no master for spare type $type"
    }
    return $master
}

proc input_terms {master} {
    return [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        $mterm getName
    }]
}

# centroid of a unit's cells in one bin
proc bin_centroid {cells bin} {
    global spare_bin_size
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign $cell inst x y
        if {[bin_of $x $y $spare_bin_size] eq $bin} {
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Creates one group of spares around the point, in rows of about five microns, with a tie cell ahead of each
# run of cells whose inputs it holds low. The group is kept a micron inside its bin, so that legalization
# leaves it there.
set tie_fanout 16
set row_width 5.4
set manifest {}
set untouched_insts {}
set untouched_nets {}
proc place_group {unit kind group_index mix bin point} {
    global block dbu core row_height site_width tie_fanout row_width manifest spare_index tie_index untouched_insts \
        untouched_nets spare_bin_size
    set cells {}
    foreach {type count} $mix {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells $type
        }
    }

    # cells and ties in row order
    set sequence {}
    set free 0
    foreach type $cells {
        set pins [llength [input_terms [master_of $type]]]
        if {$pins > $free} {
            lappend sequence TIELOx1
            set free $tie_fanout
        }
        lappend sequence $type
        incr free -$pins
    }
    set width 0.0
    foreach type $sequence {
        set width [expr {$width + double([[master_of $type] getWidth]) / $dbu}]
    }
    set rows [expr {int(ceil($width / $row_width))}]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    lassign [split $bin ,] column row
    set bin_left [expr {max($core_left, $core_left + $column * $spare_bin_size) + 1.0}]
    set bin_bottom [expr {max($core_bottom, $core_bottom + $row * $spare_bin_size) + 1.0}]
    set bin_right [expr {min(double([$core xMax]) / $dbu, $core_left + ($column + 1) * $spare_bin_size) - 1.0}]
    set bin_top [expr {min(double([$core yMax]) / $dbu, $core_bottom + ($row + 1) * $spare_bin_size) - 1.0}]
    set left [expr {min(max([lindex $point 0] - $row_width / 2, $bin_left), $bin_right - $row_width - 1.0)}]
    set bottom [expr {min(max([lindex $point 1] - $rows * $row_height / 2, $bin_bottom), $bin_top - $rows * $row_height)}]
    set left [expr {$core_left + round(($left - $core_left) / $site_width) * $site_width}]
    set bottom [expr {$core_bottom + round(($bottom - $core_bottom) / $row_height) * $row_height}]

    set x $left
    set y $bottom
    set tie_net NULL
    foreach type $sequence {
        set master [master_of $type]
        if {$type eq "TIELOx1"} {
            set name spare_${unit}_tie_[incr tie_index($unit)]
            set tie [odb::dbInst_create $block $master $name]
            set tie_net [odb::dbNet_create $block spare_${unit}_low_$tie_index($unit)]
            [$tie findITerm L] connect $tie_net
            lappend untouched_nets $tie_net
            set inst $tie
        } else {
            set name spare_${unit}_[incr spare_index($unit)]
            set inst [odb::dbInst_create $block $master $name]
            foreach pin [input_terms $master] {
                [$inst findITerm $pin] connect $tie_net
            }
        }
        # Spare flip-flops stay free, because a dont_touch flip-flop stops the tree builder (ODB-0370).
        if {![string match SDFH* $type]} {
            lappend untouched_insts $inst
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend manifest [list $name [$master getName] $unit $kind $group_index]
        set x [expr {$x + double([$master getWidth]) / $dbu}]
        if {$x - $left >= $row_width} {
            set x $left
            set y [expr {$y + $row_height}]
        }
    }
}

# groups
# Each unit gets release 1.1's change in its densest bin, u_reset_sync too, because its first stage stands
# alone by the rst_core_n pin outside every other unit's region. Further groups go to the unit's other region
# bins, densest first.
set extra_size [tcl::mathop::+ {*}[dict values $extra_group]]
set summary {}
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    lassign [dict get $regions $unit] counts region densest
    set spare_index($unit) 0
    set tie_index($unit) 0
    place_group $unit change 0 $change_group $densest [bin_centroid $cells $densest]

    set extra_groups [expr {int(round($spare_extra_share * [llength $cells] / $extra_size))}]
    set bins [lmap bin [lsort -command [list apply {{counts a b} {
        expr {[dict get $counts $b] - [dict get $counts $a]}
    }} $counts] $region] {
        if {$bin eq $densest} {
            continue
        }
        set bin
    }]
    if {![llength $bins]} {
        set bins [list $densest]
    }
    for {set group 1} {$group <= $extra_groups} {incr group} {
        set bin [lindex $bins [expr {($group - 1) % [llength $bins]}]]
        lassign [bin_centroid $cells $bin] x y
        # a second pass over the bins stacks its groups above the first
        set y [expr {$y + (($group - 1) / [llength $bins]) * 4 * $row_height}]
        place_group $unit extra $group $extra_group $bin [list $x $y]
    }
    lappend summary [list $unit [llength $cells] [llength $region] $extra_groups $spare_index($unit) $tie_index($unit)]
}

# dont_touch
# Supplies are connected first, because global_connect skips a dont_touch cell and a dont_touch net takes no
# further pin.
global_connect
foreach inst $untouched_insts {
    $inst setDoNotTouch 1
}
foreach net $untouched_nets {
    $net setDoNotTouch 1
}

# summary
puts [format "spare_cells: %-14s %7s %7s %7s %7s %7s" unit cells bins extra spares ties]
set spare_total 0
set tie_total 0
foreach entry $summary {
    puts [format "spare_cells: %-14s %7d %7d %7d %7d %7d" {*}$entry]
    incr spare_total [lindex $entry 4]
    incr tie_total [lindex $entry 5]
}
puts "spare_cells: $spare_total spares and $tie_total ties beside $design_cells cells of the units"

set manifest_file [open build/sf_slice/spares.txt w]
foreach entry $manifest {
    puts $manifest_file [join $entry " "]
}
close $manifest_file

write_db build/sf_slice/spares.odb
