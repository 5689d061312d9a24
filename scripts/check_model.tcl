source flow/settings.tcl

set groups {hn_req_ hn_rsp_ prb_tx_ prb_rx_ cfg_}
set tolerance 2.0
set kit_corner $::env(MODEL_CHECK_CORNER)
set figures $report_dir/model_check_flat_$kit_corner.txt

proc fail {message} {
    puts "check_model: FAIL $message"
    exit 1
}

# A port without a timed path is skipped, because its slack property then reads as minus its arrival.
proc worst_slack {path_delay ends ports} {
    set slacks {}
    if {[llength $ports]} {
        foreach path_end [find_timing_paths $ends $ports -path_delay $path_delay -group_path_count 1] {
            lappend slacks [get_property $path_end slack]
        }
    }
    return $slacks
}

proc group_slacks {} {
    global groups
    set slacks {}
    foreach group $groups {
        set inputs [get_ports -quiet -filter "direction == input" $group*]
        set outputs [get_ports -quiet -filter "direction == output" $group*]
        foreach check {setup hold} path_delay {max min} {
            set found [concat [worst_slack $path_delay -from $inputs] [worst_slack $path_delay -to $outputs]]
            if {![llength $found]} {
                fail "no $check path through the ports $group*"
            }
            dict set slacks $group $check [tcl::mathfunc::min {*}$found]
        }
    }
    return $slacks
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# flat database
if {$::env(MODEL_CHECK_ROLE) eq "flat"} {
    source scripts/libraries.tcl
    read_kit_corner $kit_corner
    read_db build/sf_slice/final.odb
    read_sdc $constraints
    read_spef build/sf_slice/final.spef

    set slacks [group_slacks]

    # the register clock pins that the port budgets count from
    set references {}
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock label
        set pin [get_pins $label]
        dict set references $clock late [get_property $pin arrival_max_rise]
        dict set references $clock early [get_property $pin arrival_min_rise]
    }
    if {[lsort [dict keys $references]] ne {clk_cfg clk_core}} {
        fail "the SDC gave reference pins for [list [dict keys $references]], not for clk_core and clk_cfg"
    }

    set channel [open $figures w]
    puts $channel [list slacks $slacks references $references]
    close $channel
    foreach group $groups {
        puts [format "check_model: %s flat %-8s setup %8.2f ps, hold %8.2f ps" $kit_corner $group \
            [dict get $slacks $group setup] [dict get $slacks $group hold]]
    }
    exit
}

# wrapper around one instance of the model
set channel [open build/handoff/sf_slice.v]
set netlist [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $netlist]
if {![llength $declarations]} {
    fail "no port declaration in build/handoff/sf_slice.v"
}
set names {}
set connections {}
foreach declaration $declarations {
    set name [string trimright [lindex $declaration end] ";"]
    lappend names $name
    lappend connections ".$name\($name\)"
}
set wrapper $report_dir/model_check_wrapper_$kit_corner.v
set channel [open $wrapper w]
puts $channel "module sf_slice_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "sf_slice slice ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# the driving cell's and the SRAM's libraries, which the SDC names
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${kit_corner}_nldm_*.lib* $platform_dir/lib/NLDM/fakeram_256x128.lib] {
    read_liberty $lib
}
read_liberty -max $::env(MODEL_CHECK_LIB)
read_liberty -min $::env(MODEL_CHECK_EARLY_LIB)
read_verilog $wrapper
link_design sf_slice_wrapper

set channel [open $figures]
set flat [read $channel]
close $channel
set references [dict get $flat references]

# port budgets
# The budgets count from the clock at a register near the mean arrival, and the model's arcs from its clock
# pin. Each port delay is moved by the difference, late for -max and early for -min, so that the registers
# outside the wrapper are clocked as in the flat timing.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc shifted_delay {command sign arguments} {
    global references
    if {"-clock" ni $arguments} {
        fail "a port delay without a clock: $arguments"
    }
    set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
    set clock_pin [get_pins slice/[get_full_name [get_property [get_clocks $clock] sources]]]
    set delay [lindex $arguments end-1]
    set options [lsearch -all -inline -not -regexp [lrange $arguments 0 end-2] {^-(max|min)$}]
    set ports [lindex $arguments end]
    foreach side {max min} edge {late early} {
        if {"-$side" in $arguments || ("-max" ni $arguments && "-min" ni $arguments)} {
            set offset [expr {[dict get $references $clock $edge] - [get_property $clock_pin arrival_${side}_rise]}]
            $command {*}$options -$side [expr {$delay + $sign * $offset}] $ports
        }
    }
}
proc set_input_delay {args} {
    shifted_delay sdc_set_input_delay 1 $args
}
proc set_output_delay {args} {
    shifted_delay sdc_set_output_delay -1 $args
}
read_sdc $constraints

# comparison
set slacks [group_slacks]
set flat_slacks [dict get $flat slacks]
set failed 0
foreach group $groups {
    foreach check {setup hold} {
        set model_slack [dict get $slacks $group $check]
        set flat_slack [dict get $flat_slacks $group $check]
        set apart [expr {abs($model_slack - $flat_slack)}]
        set comparison [format "%s %s %s: model %.2f ps, flat %.2f ps, %.2f ps apart" $kit_corner $group $check $model_slack $flat_slack $apart]
        if {$apart > $tolerance} {
            puts "check_model: FAIL $comparison"
            incr failed
        } else {
            puts "check_model: pass $comparison"
        }
    }
}
if {$failed} {
    puts "check_model: $kit_corner: $failed of [expr {2 * [llength $groups]}] group figures more than $tolerance ps from the flat timing"
    exit 1
}
puts "check_model: $kit_corner: every group within $tolerance ps of the flat timing"
