source $platform_dir/liberty_suppressions.tcl

# libraries of a kit corner (SS, TT or FF), the SRAM's typical view included
proc kit_libraries {kit_corner} {
    global platform_dir
    return [concat \
        [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${kit_corner}_nldm_2{11120,20122,20123}.lib*]] \
        $platform_dir/lib/NLDM/fakeram_256x128.lib]
}

proc read_kit_corner {kit_corner} {
    foreach lib [kit_libraries $kit_corner] {
        read_liberty $lib
    }
}

# The stages repair at the slow corner for setup and the fast one for hold, both in one session.
proc read_stage_corners {} {
    define_corners slow fast
    foreach corner {slow fast} kit_corner {SS FF} {
        foreach lib [kit_libraries $kit_corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc filler_masters {} {
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER* [$master getName]]} {
                lappend fillers [$master getName]
            }
        }
    }
    return $fillers
}

# The kit's technology LEF has no antenna rules and its libraries no diode, so check_antennas finds nothing,
# but it spends hours on the 8,800 pins of scan_en. It runs only where a layer has a rule.
proc antenna_rules {} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule]} {
            return 1
        }
    }
    return 0
}

# Extraction drops the router's patches from the database in memory, so it runs only once that database has
# been written, and the session writes nothing after it but the SPEF.
proc extract_to {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
