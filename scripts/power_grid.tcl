source flow/settings.tcl
source scripts/flow_checks.tcl

read_db build/sf_slice/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Each bump column carries six VDD straps to the west of the site and six VSS straps to the east on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}] \
    -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}] \
    -snap_to_grid
set m7_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$m7_tracks getGridPatternX 0] track_origin track_count track_step
proc on_track {x origin step} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {($origin + round(($x * $dbu - $origin) / $step) * $step) / double($dbu)}]
}
for {set strap 0} {$strap < $m7_straps} {incr strap} {
    set vdd_center [on_track [expr {$bump_offset - ($strap + 0.5) * $m7_strap_pitch}] $track_origin $track_step]
    set vss_center [on_track [expr {$bump_offset + ($strap + 0.5) * $m7_strap_pitch}] $track_origin $track_step]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $bump_pitch -nets VDD \
        -offset [expr {$vdd_center - $core_lx}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $bump_pitch -nets VSS \
        -offset [expr {$vss_center - $core_lx}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the deck's 45 nm cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macro grid
# The macros' supply stripes run east-west on M4 and are reached by the core's M5 straps.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies

# feed points
# Each bump site feeds every M7 strap of its net that passes under it, at the site's height. The list is for the
# sign-off configuration's [power] sources.
set die [$block getDieArea]
set feed_points {VDD {} VSS {}}
for {set i 0} {$bump_offset + $i * $bump_pitch < [$die xMax] / double($dbu)} {incr i} {
    for {set j 0} {$bump_offset + $j * $bump_pitch < [$die yMax] / double($dbu)} {incr j} {
        set site_x [expr {$bump_offset + $i * $bump_pitch}]
        set site_y [expr {$bump_offset + $j * $bump_pitch}]
        set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                    continue
                }
                set center [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                if {abs($center - $site_x) < $bump_pitch / 4 && [$wire yMin] <= $site_y * $dbu && [$wire yMax] >= $site_y * $dbu} {
                    dict lappend feed_points $net_name [format {["M7", %.3f, %.3f]} $center $site_y]
                }
            }
        }
    }
}
set feed_file [open build/sf_slice/feed_points.toml w]
dict for {net_name points} $feed_points {
    puts $feed_file "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $feed_file
write_db build/sf_slice/power_grid.odb
