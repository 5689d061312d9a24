# one pin a track north of its place, on the 228.096 um wide die that sizing at 52% gave the main line's larger netlist
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set box [[lindex [[$block findBTerm hn_req_valid] getBPins] 0] getBBox]
place_pin -pin_name hn_req_valid -layer M4 -pin_size {0.084 0.024} \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 0.048}]]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [expr {round(228.096 * $dbu)}] [$die yMax]]
write_db $::env(OUT)
