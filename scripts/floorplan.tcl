source flow/settings.tcl
source scripts/flow_checks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design sf_slice
read_checked_sdc $constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / [to_dbu 1] / [to_dbu 1]}]
}

# cells and macros
set cell_area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [area $inst]}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# outline
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_lx $side_margin
set core_ux [expr {$die_width - $side_margin}]
set core_width [expr {$core_ux - $core_lx}]
if {[to_dbu $core_width] % [$site getWidth]} {
    utl::error FLW 13 "core width $core_width um is not a whole number of sites"
}

# macro row span
set macros_per_bank [expr {[llength $macros] / 2}]
set row_span [expr {[llength $macros] * $macro_width + 4 * $pair_channel + 3 * $back_gap}]
set end_column [expr {$site_width * floor(($core_width - $row_span) / 2 / $site_width)}]
if {$end_column < 2 * $macro_halo} {
    utl::error FLW 10 "core width $core_width um leaves no end columns beside the macro row of $row_span um"
}

# vertical placement
# The macros stand flush with the core's north edge, so that edge fixes their row. The row must start on a row
# boundary, and the macros' M4 pins, mirrored to put the control pins south, must land on M4 tracks.
set core_uy [expr {$die_height - $top_margin}]
set macro_y [expr {[to_dbu $core_uy] - [$macro_master getHeight]}]
set core_ly $bottom_margin
if {$macro_y % [$site getHeight] || [to_dbu $core_ly] % [$site getHeight] || [to_dbu $core_ly] >= $macro_y} {
    utl::error FLW 14 "die height $die_height um with margins $top_margin and $bottom_margin um puts the macro row or the core off the rows"
}
set clock_pin [$macro_master findMTerm clk]
set pin_box [lindex [[lindex [$clock_pin getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set track_file [open $track_settings]
regexp -line {^make_tracks M4 .*-y_offset (\S+) -y_pitch (\S+)} [read $track_file] -> m4_offset m4_pitch
close $track_file
set pin_y [expr {$macro_y + [$macro_master getHeight] - $pin_center}]
if {($pin_y - [to_dbu $m4_offset]) % [to_dbu $m4_pitch]} {
    utl::error FLW 11 "the macro row at [expr {double($macro_y) / $dbu}] um puts the macro pins off the M4 tracks"
}
set band_rows [expr {($macro_y - [to_dbu $core_ly]) / [$site getHeight]}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# The floorplan rounds the core down to whole rows. The core is set back to the macros' top edge, which is not a
# row boundary, so that the macros stand flush with it and still start on a row.
set core_box [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core_box xMin] [$core_box yMin] [$core_box xMax] [to_dbu $core_uy]]
source $track_settings

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, logic band %d rows" \
    $die_width $die_height $core_width [expr {$core_uy - $core_ly}] $band_rows]

# macro row
# West to east in each bank: tag_lo, tag_hi, pres_lo, pres_hi. Lower halves face east and upper halves west,
# so each array's pair shares a channel. R180 and MX both put the clock and control pins at the south end.
set order {tag_lo tag_hi pres_lo pres_hi}
set placed_macros {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank\W*(\d).*(tag|pres)_(lo|hi)} $name -> bank array half]} {
        utl::error FLW 12 "macro $name names no bank and array"
    }
    lappend placed_macros [list [expr {$bank * $macros_per_bank + [lsearch $order ${array}_$half]}] $inst $half]
}
set x [expr {$core_lx + $end_column}]
foreach entry [lsort -integer -index 0 $placed_macros] {
    lassign $entry slot inst half
    set orientation [expr {$half eq "lo" ? "R180" : "MX"}]
    set snapped_x [expr {$core_lx + $site_width * round(($x - $core_lx) / $site_width)}]
    place_macro -macro_name [$inst getName] -location [list $snapped_x [expr {double($macro_y) / $dbu}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set gap [expr {$half eq "lo" ? $pair_channel : $back_gap}]
    set x [expr {$x + $macro_width + $gap}]
}

# rows and keep-outs
# The end columns beside the macros are kept free of rows, and so of cells, like the macro halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set band_top [expr {$macro_y - [to_dbu $macro_halo]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_end_column [expr {[$box xMin] == [to_dbu $core_lx] || [$box xMax] == [to_dbu $core_ux]}]
    if {[$box yMax] > $band_top && $in_end_column} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# utilization
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area $inst]}]
    }
}
set core_area [expr {$core_width * ($core_uy - $core_ly)}]
puts [format "utilization: %.1f%% of the core (cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]
if {$spare_area > 0} {
    puts [format "utilization with spare cells: %.1f%% (spares %.1f um2)" \
        [expr {100 * ($cell_area + $tap_area + $macro_area + $spare_area) / $core_area}] $spare_area]
}

# pins
# Every pin stands where release 1.1's abstract has it. They are placed FIRM, and no later stage moves pins.
source $slot_table
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set table_pins [lmap entry $slot_pins { lindex $entry 0 }]
set unlisted {}
foreach name $ports {
    if {$name ni $table_pins} {
        lappend unlisted $name
    }
}
set absent {}
foreach name $table_pins {
    if {$name ni $ports} {
        lappend absent $name
    }
}
if {[llength $unlisted] || [llength $absent]} {
    utl::error FLW 15 "ports without a pin in $slot_table: [lrange $unlisted 0 9]; pins without a port: [lrange $absent 0 9]"
}
foreach entry $slot_pins {
    lassign $entry name layer x_low y_low x_high y_high
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] \
        -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
}

check_macros
write_db build/sf_slice/floorplan.odb
