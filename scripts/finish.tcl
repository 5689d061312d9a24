source flow/settings.tcl
source scripts/flow_checks.tcl

read_db build/sf_slice/final.odb
set block [ord::get_db_block]

# final checks
check_legal_placement
check_supplies
if {![design_is_routed]} {
    utl::error FLW 60 "final.odb has unrouted nets"
}
# The technology LEF has no antenna rules, and check_antennas spends hours on scan_en to find nothing.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        set antenna_rules 1
    }
}
if {$antenna_rules} {
    check_antennas -report_file $report_dir/final_antennas.rpt
}

# Every free site must hold a filler. Placing fillers here must find nothing left to fill; the result is
# not written.
set cell_count [llength [$block getInsts]]
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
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
# Extraction drops the router's patches, so it runs after the DEF is written, and the database is not
# written again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sf_slice/final.spef
