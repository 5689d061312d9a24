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

# synthesized area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# outline
# Taps are counted at one cell per tap distance in each row of the logic band, plus the end caps.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master_object [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_master_object getWidth]) * [$tap_master_object getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
    set band_rows [expr {round(($core_area / $core_width - $macro_height) / $row_height)}]
    set taps [expr {$band_rows * (2 + int($core_width / $tap_distance))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set band_rows [expr {round(($core_area / $core_width - $macro_height) / $row_height)}]

# macro row span
set macros_per_bank [expr {[llength $macros] / 2}]
set row_span [expr {[llength $macros] * $macro_width + 4 * $pair_channel + 3 * $back_gap}]
set end_column [expr {$site_width * floor(($core_width - $row_span) / 2 / $site_width)}]
if {$end_column < 2 * $macro_halo} {
    utl::error FLW 10 "core width $core_width um leaves no end columns beside the macro row of $row_span um"
}

# vertical placement
# The macro row starts on a row boundary and its M4 pins, mirrored to put the control pins south, must land on
# M4 tracks. The bottom margin takes up to seven more rows until both hold.
set clock_pin [$macro_master findMTerm clk]
set pin_box [lindex [[lindex [$clock_pin getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set track_file [open $track_settings]
regexp -line {^make_tracks M4 .*-y_offset (\S+) -y_pitch (\S+)} [read $track_file] -> m4_offset m4_pitch
close $track_file
set m4_offset [to_dbu $m4_offset]
set m4_pitch [to_dbu $m4_pitch]
set bottom_rows [expr {round($bottom_margin / $row_height)}]
for {set extra 0} {$extra < 8} {incr extra} {
    set macro_y [expr {round(($bottom_rows + $extra + $band_rows) * $row_height * $dbu)}]
    set pin_y [expr {$macro_y + [$macro_master getHeight] - $pin_center}]
    if {($pin_y - $m4_offset) % $m4_pitch == 0} {
        break
    }
}
if {$extra == 8} {
    utl::error FLW 11 "no row boundary puts the macro pins on M4 tracks"
}
set core_ly [expr {($bottom_rows + $extra) * $row_height}]
set core_lx $side_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {double($macro_y) / $dbu + $macro_height}]
set die_ux [expr {$core_ux + $side_margin}]
set die_uy [expr {$core_uy + $top_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# The floorplan rounds the core down to whole rows. The core is set back to the macros' top edge, which is not a
# row boundary, so that the macros stand flush with it and still start on a row.
set core_box [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core_box xMin] [$core_box yMin] [$core_box xMax] [expr {$macro_y + [$macro_master getHeight]}]]
source $track_settings

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, logic band %d rows" \
    $die_ux $die_uy $core_width [expr {$core_uy - $core_ly}] $band_rows]
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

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

# pins
source scripts/pin_sides.tcl
place_pins -hor_layers M4 -ver_layers M5

check_macros
write_db build/sf_slice/floorplan.odb
