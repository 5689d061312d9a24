source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/libraries.tcl

read_db build/sf_slice/final.odb
set block [ord::get_db_block]

# final checks
check_legal_placement
check_supplies
if {![design_is_routed]} {
    utl::error FLW 60 "final.odb has unrouted nets"
}
if {[antenna_rules]} {
    check_antennas -report_file $report_dir/final_antennas.rpt
}

# Every free site must hold a filler. Placing fillers here must find nothing left to fill; the result is
# not written.
set cell_count [llength [$block getInsts]]
filler_placement [filler_masters]
set missing [expr {[llength [$block getInsts]] - $cell_count}]
if {$missing} {
    utl::error FLW 61 "final.odb leaves $missing filler sites empty"
}

# layers above the stack
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] in {M8 M9 V7 V8}} {
        utl::error FLW 62 "the technology of final.odb has layer [$layer getName]"
    }
}

write_def build/sf_slice/final.def

# parasitics
# The database is not written again after extraction.
extract_to build/sf_slice/final.spef
