source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/libraries.tcl

read_db build/sf_slice/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

# The kit's rule V1.S.2 keeps two V1 cuts 23 nm apart corner to corner, which the router's technology LEF
# does not hold. In r22 the router dropped a VIA12 onto the M1 of an ICGx6p67DC's CLK pin 20.6 nm from the
# corner of a V1 cut of the same pin. Every router VIA12 is measured here against the V1 cuts of the pins
# around it. A net that comes too close loses its wires and is routed again with a V1 obstruction around the
# pin's cut, and the obstructions are removed before the database is written.
set corner_spacing [expr {round(0.023 * $dbu)}]
set v1 [[ord::get_db_tech] findLayer V1]
set bin [expr {$dbu}]

# V1 shapes of the pins, in bins of 1 um
proc master_has_v1 {master} {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc pin_cuts {} {
    global bin
    set masters {}
    set cuts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $masters $name]} {
            dict set masters $name [master_has_v1 $master]
        }
        if {![dict get $masters $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] ne "V1"} {
                    continue
                }
                set cut [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $net_name [$inst getName]/[[$iterm getMTerm] getName]]
                dict lappend cuts "[expr {[$rect xMin] / $bin}],[expr {[$rect yMin] / $bin}]" $cut
            }
        }
    }
    return $cuts
}

# router cuts of VIA12 on one net
proc via_cuts {net} {
    set cuts {}
    if {[$net getWire] eq "NULL"} {
        return $cuts
    }
    set path_iterator [odb::dbWirePathItr]
    $path_iterator begin [$net getWire]
    set path [odb::dbWirePath]
    while {[$path_iterator getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            set bounds [$via getBBox]
            set x [expr {[$shape xMin] - [$bounds xMin]}]
            set y [expr {[$shape yMin] - [$bounds yMin]}]
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
                    lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
    return $cuts
}

# cuts apart on both axes and closer than the rule, corner to corner
proc close_cuts {cuts pins} {
    global bin corner_spacing
    set found {}
    foreach cut $cuts {
        lassign $cut xl yl xh yh
        for {set bx [expr {$xl / $bin - 1}]} {$bx <= $xh / $bin + 1} {incr bx} {
            for {set by [expr {$yl / $bin - 1}]} {$by <= $yh / $bin + 1} {incr by} {
                if {![dict exists $pins $bx,$by]} {
                    continue
                }
                foreach pin [dict get $pins $bx,$by] {
                    lassign $pin pxl pyl pxh pyh
                    set dx [expr {max($pxl - $xh, $xl - $pxh)}]
                    set dy [expr {max($pyl - $yh, $yl - $pyh)}]
                    if {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $corner_spacing * $corner_spacing} {
                        lappend found [list $cut $pin [expr {sqrt($dx * $dx + $dy * $dy)}]]
                    }
                }
            }
        }
    }
    return $found
}

proc close_nets {pins} {
    global dbu
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach hit [close_cuts [via_cuts $net] $pins] {
            lassign $hit cut pin distance
            puts [format "eco_vias: %s VIA12 at (%.3f, %.3f) %.1f nm from the V1 of %s" [$net getName] \
                [expr {([lindex $cut 0] + [lindex $cut 2]) / 2.0 / $dbu}] [expr {([lindex $cut 1] + [lindex $cut 3]) / 2.0 / $dbu}] \
                [expr {$distance * 1000.0 / $dbu}] [lindex $pin 5]]
            dict lappend nets [$net getName] $pin
        }
    }
    return $nets
}

set pins [pin_cuts]
set pin_count 0
dict for {key cuts} $pins {
    incr pin_count [llength $cuts]
}
puts "eco_vias: $pin_count pin cuts on V1"
set nets [close_nets $pins]
puts "eco_vias: [dict size $nets] nets with a VIA12 within [expr {$corner_spacing * 1000 / $dbu}] nm of a pin cut, corner to corner"
if {![dict size $nets]} {
    puts "eco_vias: nothing to route again, final.odb is unchanged"
    exit
}

# routing again
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set obstructions {}
global_route -start_incremental
dict for {name hits} $nets {
    foreach pin $hits {
        lassign $pin xl yl xh yh
        lappend obstructions [odb::dbObstruction_create $block $v1 [expr {$xl - $corner_spacing}] \
            [expr {$yl - $corner_spacing}] [expr {$xh + $corner_spacing}] [expr {$yh + $corner_spacing}]]
    }
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_vias_drc.rpt -verbose 1
puts "eco_vias: detailed route, [detailed_route_num_drvs] violations"
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
    utl::error FLW 70 "the design has unrouted nets after routing the V1 nets again"
}

set left [close_nets $pins]
if {[dict size $left]} {
    utl::error FLW 71 "[dict size $left] nets still have a VIA12 too close to a pin cut"
}
puts "eco_vias: [dict size $nets] nets routed again, none left within the spacing"
check_supplies
write_db build/sf_slice/final.odb
