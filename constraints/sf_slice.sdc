# mode, func unless sign-off names one
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sf_slice.sdc: SIGNOFF_MODE is $mode, not func or shift"
}

# clock periods by mode, ps
# CORE_PERIOD_PS replaces the func core period for a study of another clock grade.
set clock_periods {
    func  {clk_core 937.5 clk_cfg 10000}
    shift {clk_core 10000 clk_cfg 10000}
}
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    dict set clock_periods func clk_core $::env(CORE_PERIOD_PS)
}
# A bound of one core period is the func one in both modes, because it holds the same wires.
set core_bound [dict get $clock_periods func clk_core]

# clocks
create_clock -name clk_core -period [dict get $clock_periods $mode clk_core] [get_ports clk_core]
create_clock -name clk_cfg -period [dict get $clock_periods $mode clk_cfg] [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en is a static test pin, 0 in func and 1 in shift.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so its delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# transition and fanout limits
# 200 ps keeps every data pin inside the SRAM view's tables (227 ps) and a stage at the limit near two average
# stages of the period. 24 loads are what a BUFx2 drives within 200 ps at SS, and a register leaf of the tree.
set_max_transition 200 [current_design]
set_max_fanout 24 [current_design]

source /opt/signoff/sdc.tcl

# home node, clk_core
set core_reference [at_mean_arrival clk_core]
set hn_inputs [get_ports -filter "direction == input" hn_*]
set hn_outputs [get_ports -filter "direction == output" hn_*]
set_input_delay {*}$core_reference -max 400 $hn_inputs
set_input_delay {*}$core_reference -min 0 $hn_inputs
set_output_delay {*}$core_reference -max 400 $hn_outputs
set_output_delay {*}$core_reference -min 0 $hn_outputs

# probe link, clk_core
set prb_inputs [get_ports -filter "direction == input" prb_*]
set prb_outputs [get_ports -filter "direction == output" prb_*]
set_input_delay {*}$core_reference -max 550 $prb_inputs
set_input_delay {*}$core_reference -min 0 $prb_inputs
set_output_delay {*}$core_reference -max 550 $prb_outputs
set_output_delay {*}$core_reference -min 0 $prb_outputs

# register port, clk_cfg
set cfg_reference [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_reference -max 4000 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 4000 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs

# scan chains
# chains 0 to 6 shift on clk_core and chain 7 on clk_cfg
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_reference -max 4000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$cfg_reference -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_reference -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_reference -min 0 [get_ports {scan_out[7]}]
if {$mode eq "func"} {
    # scan_en is 0 in func, so scan_in and scan_out carry no data and their 4 ns shift budget is not met in a core period.
    # Hold is still checked, because the flip-flops' scan inputs are timed in every mode.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# resets and strap
# Both resets are asynchronous and enter through two-flop synchronizers. Their zero input delays only give the
# paths a start, and the bound below replaces the clock's requirement up to the first stage.
set_input_delay {*}$core_reference 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_reference 0 [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency $core_bound -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
# slice_id is tied at the slice's place in the SoC and never changes while a clock runs, so its delay is only bounded.
set_input_delay {*}$core_reference 0 [get_ports slice_id*]
set_max_delay -ignore_clock_latency $core_bound -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]

# clock crossings
# clk_core and clk_cfg are asynchronous. Every path between them is a synchronized level or a field held stable
# behind one, so each is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
