source flow/settings.tcl
source scripts/libraries.tcl

# Characterizes the routed block at one kit corner into Liberty models of func mode, late and early:
#   setup and hold arcs: from the slack at each input with a zero budget, block derates in, no uncertainty
#   clock-to-output arcs: the latest arrival at each output in the late model, the earliest in the early one,
#     without derates
#   clock_tree_path arcs: the earliest and latest arrival at the registers' clock pins, without derates
# Checks are not derated at the top, so the setup and hold arcs carry the block's derates; delays are, so the
# clock-to-output and insertion arcs leave them out for the top's own.

set kit_corner $::env(VIEW_CORNER)
set model_dir build/views
if {[info exists ::env(MODEL_DIR)]} {
    set model_dir $::env(MODEL_DIR)
}
file mkdir $model_dir

set data_slews {5 10 20 40 80 160}
set output_loads {1 2.5 5 10 20 40}
set clock_slews {10 20 40}
set model_clocks {clk_core clk_cfg}

proc fail {message} {
    puts "timing_model: FAIL $message"
    flush stdout
    exit 1
}

read_kit_corner $kit_corner
read_db build/sf_slice/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# port clocks
# The SDC's budgets are recorded, not applied: each port is timed from its clock's ideal edge instead.
set port_clock [dict create]
proc record_port_clock {arguments} {
    global port_clock
    set at [lsearch -exact $arguments -clock]
    if {$at < 0} {
        fail "a port delay without a clock: $arguments"
    }
    set clock [lindex $arguments [expr {$at + 1}]]
    foreach port [lindex $arguments end] {
        set name [get_full_name $port]
        if {[dict exists $port_clock $name] && [dict get $port_clock $name] ne $clock} {
            fail "$name has budgets on [dict get $port_clock $name] and $clock"
        }
        dict set port_clock $name $clock
    }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_driving_cell sdc_set_driving_cell
proc set_input_delay {args} { record_port_clock $args }
proc set_output_delay {args} { record_port_clock $args }
proc set_driving_cell {args} {}
read_sdc $constraints
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load 0 [all_inputs]
read_spef build/sf_slice/final.spef

# signal ports; the supplies are the model's pg_pins
set clock_ports [get_ports $model_clocks]
set signal_ports [get_ports -filter "direction == input || direction == output" *]
set inputs {}
set outputs {}
foreach port $signal_ports {
    set name [get_full_name $port]
    if {$name in $model_clocks} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
foreach name [dict keys $port_clock] {
    sdc_set_input_delay -clock [dict get $port_clock $name] 0 [get_ports -quiet -filter "direction == input" $name]
}

# arcs that exist
# An input has a setup arc where its latest path ends at a register check, and a hold arc where a hold path
# starts; paths bounded by set_max_delay (resets, the strap) and cut by set_false_path give none.
set setup_ports {}
set hold_ports {}
set bounded_ports {}
foreach port $inputs {
    set name [get_full_name $port]
    if {![dict exists $port_clock $name]} {
        continue
    }
    set late [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {[llength $late]} {
        if {[[lindex $late 0] is_check]} {
            lappend setup_ports $name
        } else {
            lappend bounded_ports $name
        }
    }
    if {[llength [find_timing_paths -from $port -path_delay min -group_path_count 1]]} {
        lappend hold_ports $name
    }
}
# An output tied to a constant has no arrival and gets no arc.
set delay_ports {}
set constant_ports {}
foreach port $outputs {
    set name [get_full_name $port]
    if {![dict exists $port_clock $name]} {
        continue
    }
    if {abs([get_property [sta::get_port_pin $port] arrival_max_rise]) > 1e6} {
        lappend constant_ports $name
    } else {
        lappend delay_ports $name
    }
}
if {![llength $setup_ports] || ![llength $hold_ports] || ![llength $delay_ports]} {
    fail "no arcs found: [llength $setup_ports] setup, [llength $hold_ports] hold, [llength $delay_ports] output"
}
if {[llength [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -path_delay max]]} {
    fail "a path runs from an input straight to an output, which the model does not carry"
}

proc port_pin {name} {
    return [sta::get_port_pin [get_ports $name]]
}

proc finite {value name} {
    if {abs($value) > 1e6} {
        fail "$name reads $value ps"
    }
    return $value
}

# pin capacitance
# An input's own net, wire and pins, without the SDC's external load.
proc net_capacitance {name} {
    sta::with_output_to_variable report [list report_net $name]
    if {![regexp {Total capacitance: ([0-9.e]+)(?:-([0-9.e]+))?} $report -> low high]} {
        fail "report_net $name gives no total capacitance"
    }
    if {$high eq ""} {
        set high $low
    }
    return $high
}

# setup and hold
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        foreach name $setup_ports {
            set pin [port_pin $name]
            set period [get_property [get_clocks [dict get $port_clock $name]] period]
            foreach edge {rise fall} {
                lappend table($name,setup,$edge) \
                    [expr {$period - [finite [get_property $pin slack_max_$edge] "$name setup"]}]
            }
        }
        foreach name $hold_ports {
            set pin [port_pin $name]
            foreach edge {rise fall} {
                lappend table($name,hold,$edge) [expr {-[finite [get_property $pin slack_min_$edge] "$name hold"]}]
            }
        }
    }
}

# clock-to-output and insertion, without derates
# A load set after the SPEF is timed with the old one until the SPEF is read again.
unset_timing_derate
foreach load $output_loads {
    set_load $load $outputs
    read_spef build/sf_slice/final.spef
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_ports
        foreach name $delay_ports {
            set pin [port_pin $name]
            foreach edge {rise fall} {
                foreach side {max min} {
                    lappend table($name,delay_$side,$edge) [finite [get_property $pin arrival_${side}_$edge] "$name arrival"]
                    lappend table($name,slew_$side,$edge) [finite [get_property $pin slew_${side}_$edge] "$name slew"]
                }
            }
        }
    }
}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach clock $model_clocks {
        set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
        if {![llength $sinks]} {
            fail "no register is clocked by $clock"
        }
        set falling [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
        foreach edge {rise fall} offset [list 0 $falling] {
            set early {}
            set late {}
            foreach sink $sinks {
                lappend early [get_property $sink arrival_min_$edge]
                lappend late [get_property $sink arrival_max_$edge]
            }
            lappend table($clock,insertion_min,$edge) [expr {[tcl::mathfunc::min {*}$early] - $offset}]
            lappend table($clock,insertion_max,$edge) [expr {[tcl::mathfunc::max {*}$late] - $offset}]
        }
    }
}

# Liberty
proc values_1d {values} {
    return "values(\"[join [lmap value $values { format %.4f $value }] {, }]\");"
}
# rows by the first index, each with one value for every entry of the second; the values were measured
# with the second index in the outer loop
proc values_2d {values rows columns} {
    set lines {}
    for {set row 0} {$row < $rows} {incr row} {
        set line {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend line [format %.4f [lindex $values [expr {$column * $rows + $row}]]]
        }
        lappend lines "\"[join $line {, }]\""
    }
    return "values([join $lines ", \\\n              "]);"
}

set kit_lib [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${kit_corner}_nldm_*.lib*] 0]
set channel [open $kit_lib rb]
if {[string match *.gz $kit_lib]} {
    zlib push gunzip $channel
}
set kit_header [read $channel 8000]
close $channel
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $kit_header -> nominal($key)]} {
        fail "$key not found in $kit_lib"
    }
}

set bits [dict create]
foreach port $signal_ports {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend bits $bus $bit
    }
}

# side is max for the late library and min for the early one
proc pin_group {name indent side} {
    global table setup_ports hold_ports delay_ports port_clock model_clocks data_slews clock_slews output_loads
    set direction [get_property [get_ports $name] direction]
    set lines [list "pin(\"$name\") {" "  direction : $direction;"]
    if {$direction eq "input"} {
        lappend lines [format "  capacitance : %.4f;" [net_capacitance $name]]
    }
    if {$name in $model_clocks} {
        lappend lines "  clock : true;"
        foreach side {min max} {
            lappend lines "  timing() {" "    timing_sense : positive_unate;" "    timing_type : ${side}_clock_tree_path;"
            foreach edge {rise fall} {
                lappend lines "    cell_$edge\(insertion_template) {" \
                    "      [values_1d $table($name,insertion_$side,$edge)]" "    }"
            }
            lappend lines "  }"
        }
    }
    foreach check {setup hold} ports [list $setup_ports $hold_ports] {
        if {$name ni $ports} {
            continue
        }
        lappend lines "  timing() {" "    related_pin : \"[dict get $port_clock $name]\";" "    timing_type : ${check}_rising;"
        foreach edge {rise fall} {
            lappend lines "    ${edge}_constraint(constraint_template) {" \
                "      [values_2d $table($name,$check,$edge) [llength $data_slews] [llength $clock_slews]]" "    }"
        }
        lappend lines "  }"
    }
    if {$name in $delay_ports} {
        lappend lines "  timing() {" "    related_pin : \"[dict get $port_clock $name]\";" "    timing_type : rising_edge;"
        foreach edge {rise fall} {
            lappend lines "    cell_$edge\(delay_template) {" \
                "      [values_2d $table($name,delay_$side,$edge) [llength $clock_slews] [llength $output_loads]]" "    }" \
                "    ${edge}_transition(delay_template) {" \
                "      [values_2d $table($name,slew_$side,$edge) [llength $clock_slews] [llength $output_loads]]" "    }"
        }
        lappend lines "  }"
    }
    lappend lines "}"
    return [join [lmap line $lines { string cat $indent $line }] \n]
}

# OpenSTA keeps one of two like arcs between the same pins, so the earliest clock-to-output delays go in a
# library of their own, read with read_liberty -min beside the late one read with -max.
foreach side {max min} suffix {{} _early} timing {late early} {
    set library sf_slice_$kit_corner$suffix
    set channel [open $model_dir/$library.lib w]
    puts $channel "library ($library) {
      comment : \"sf_slice, func mode, $timing clock-to-output delays; characterized from the routed database and its SPEF by scripts/timing_model.tcl\";
      delay_model : table_lookup;
      capacitive_load_unit (1,ff);
      time_unit : \"1ps\";
      voltage_unit : \"1V\";
      current_unit : \"1mA\";
      leakage_power_unit : \"1pW\";
      pulling_resistance_unit : \"1kohm\";
      input_threshold_pct_rise : 50;
      input_threshold_pct_fall : 50;
      output_threshold_pct_rise : 50;
      output_threshold_pct_fall : 50;
      slew_lower_threshold_pct_rise : 10;
      slew_lower_threshold_pct_fall : 10;
      slew_upper_threshold_pct_rise : 90;
      slew_upper_threshold_pct_fall : 90;
      slew_derate_from_library : 1.0;
      nom_process : $nominal(nom_process);
      nom_temperature : $nominal(nom_temperature);
      nom_voltage : $nominal(nom_voltage);
      voltage_map (VDD, $nominal(nom_voltage));
      voltage_map (VSS, 0);
      lu_table_template (constraint_template) {
        variable_1 : constrained_pin_transition;
        variable_2 : related_pin_transition;
        index_1 (\"[join $data_slews {, }]\");
        index_2 (\"[join $clock_slews {, }]\");
      }
      lu_table_template (delay_template) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 (\"[join $clock_slews {, }]\");
        index_2 (\"[join $output_loads {, }]\");
      }
      lu_table_template (insertion_template) {
        variable_1 : input_net_transition;
        index_1 (\"[join $clock_slews {, }]\");
      }"
    foreach bus [lsort [dict keys $bits]] {
        set indices [lsort -integer [dict get $bits $bus]]
        puts $channel "  type (${bus}_type) {
        base_type : array;
        data_type : bit;
        bit_width : [llength $indices];
        bit_from : [lindex $indices end];
        bit_to : [lindex $indices 0];
        downto : true;
      }"
    }
    puts $channel "  cell (sf_slice) {
        area : [format %.3f [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] * [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]}]];
        dont_use : true;
        dont_touch : true;
        interface_timing : true;
        pg_pin (VDD) {
          voltage_name : VDD;
          pg_type : primary_power;
        }
        pg_pin (VSS) {
          voltage_name : VSS;
          pg_type : primary_ground;
        }"
    foreach port [lsort [lmap port $signal_ports { get_full_name $port }]] {
        if {[regexp {^(\w+)\[(\d+)\]$} $port]} {
            continue
        }
        puts $channel [pin_group $port "    " $side]
    }
    foreach bus [lsort [dict keys $bits]] {
        set first "$bus\[[lindex [dict get $bits $bus] 0]\]"
        puts $channel "    bus (\"$bus\") {
          bus_type : ${bus}_type;
          direction : [get_property [get_ports $first] direction];"
        foreach bit [lsort -integer -decreasing [dict get $bits $bus]] {
            puts $channel [pin_group "$bus\[$bit\]" "      " $side]
        }
        puts $channel "    }"
    }
    puts $channel "  }\n}"
    close $channel
    puts "timing_model: wrote $model_dir/$library.lib"
}

foreach clock $model_clocks {
    puts [format "timing_model: %s %s insertion %.1f to %.1f ps at a %s ps clock slew" $kit_corner $clock \
        [lindex $table($clock,insertion_min,rise) 1] [lindex $table($clock,insertion_max,rise) 1] [lindex $clock_slews 1]]
}
puts "timing_model: $kit_corner: [llength $setup_ports] setup arcs, [llength $hold_ports] hold arcs,\
    [llength $delay_ports] outputs; no arcs on [llength $bounded_ports] bounded inputs ([join $bounded_ports {, }])\
    and [llength $constant_ports] constant outputs"
