set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set macro_row_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [$die yMax]}
}]]
set band [format "%.3f-%.3f" [expr {double([$core yMin]) / $dbu}] [expr {double($macro_row_bottom) / $dbu}]]
set die_width [expr {double([$die xMax]) / $dbu}]
set south_middle [format "%.3f-%.3f" [expr {0.3 * $die_width}] [expr {0.7 * $die_width}]]

proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# west, home node
set_io_pin_constraint -region left:$band -pin_names [port_names rst_core_n hn_*]
place_pin -pin_name clk_core -layer M4 -pin_size {0.096 0.024} \
    -location [list 0 [expr {double($macro_row_bottom) / $dbu - 2.0}]] -force_to_die_boundary

# east, probe link
set_io_pin_constraint -region right:$band -pin_names [port_names prb_*]

# south, register port, scan and strap
set_io_pin_constraint -region bottom:$south_middle -pin_names [port_names clk_cfg rst_cfg_n cfg_*]
set_io_pin_constraint -region bottom:* -pin_names [port_names scan_* slice_id*]
