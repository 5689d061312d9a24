source flow/settings.tcl
source scripts/flow_checks.tcl
source scripts/libraries.tcl

read_stage_corners

set start_database $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set prefix $::env(ECO_PREFIX)
read_db $start_database
set ::clock_tree_built 1
read_checked_sdc $constraints
source $rc_settings
file mkdir $report_dir
set block [ord::get_db_block]
set database [ord::get_db]

# detailed route restarts
# As in the routing ECO of release 1.0, the router can stop with DRT-1231 on a pin of a net that the ECO did
# not touch. The ECO then starts again in a new session, in which those nets lose their wires too.
set access_file build/sf_slice/eco_access_nets.txt
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {$attempt == 1} {
    file delete $access_file
}
set access_nets {}
if {[file exists $access_file]} {
    set access_nets [split [string trim [read [set channel [open $access_file]]]] \n]
    close $channel
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 70 "the patch names $name, which is not in the database"
    }
    return $inst
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# patch
# scripts/eco_patch.py gives the new registers and gates, each input as an existing pin, a port, a new
# register or a new gate, and the existing sinks whose logic changed.
set registers {}
set gates {}
set sinks {}
set channel [open $patch_file]
foreach line [split [string trim [read $channel]] \n] {
    switch [lindex $line 0] {
        register { lappend registers [lrange $line 1 end] }
        gate { lappend gates [lrange $line 1 end] }
        connect { lappend sinks [lrange $line 1 end] }
        default { utl::error FLW 71 "unknown patch line: $line" }
    }
}
close $channel
puts "eco: [llength $registers] registers, [llength $gates] gates and [llength $sinks] changed sinks in $patch_file"

# start placement
set start {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set start [$inst getName] [$inst getLocation]
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
remove_fillers
global_route -start_incremental

# new cells
# Each register takes the scan twin of its synthesized flip-flop, as the scan swap of the main flow does.
set new_insts {}
set output_net {}
foreach register $registers {
    lassign $register name master
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
        utl::error FLW 72 "register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    set net [odb::dbNet_create $block ${name}_q]
    [$inst findITerm QN] connect $net
    dict set output_net [list register $name QN] $net
    lappend new_insts $inst
}
foreach gate $gates {
    lassign $gate name master
    set inst [odb::dbInst_create $block [$database findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [[$iterm getMTerm] getName]
            set net [odb::dbNet_create $block ${name}_[string tolower $pin]]
            $iterm connect $net
            dict set output_net [list gate $name $pin] $net
        }
    }
    lappend new_insts $inst
}

# A port read by new logic is read behind its input buffer, so that the port's load stays as it was.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 77 "the patch reads port $name, which is not in the database"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

proc reference_net {reference} {
    global output_net
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        existing { return [[[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet] }
        port { return [port_net [lindex $reference 1]] }
        register - gate { return [dict get $output_net [list {*}$reference]] }
    }
    utl::error FLW 73 "no net for $reference"
}

# connections
foreach item [concat $registers $gates] {
    lassign $item name master pins
    set inst [$block findInst $name]
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [reference_net [lindex $pin 1]]
    }
}

# changed sinks
# The old driver of a changed input is kept for the sweep below.
set touched {}
set old_nets {}
foreach sink $sinks {
    lassign $sink name pin reference
    if {$name eq "port"} {
        utl::error FLW 78 "the patch changes output port $pin, which this ECO does not rewire"
    }
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [reference_net $reference]
    puts "eco: [[$iterm getInst] getName] $pin now on [[$iterm getNet] getName]"
}

# dead logic
# Cells that drive nothing after the change are removed, down the cone, with the nets that only they drove.
set removed {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]] || [llength [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net ? $iterm : [continue]}
        }]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            lappend old_nets [$input_net getName]
            dict set touched [$input_net getName] 1
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
foreach item $removed {
    puts "eco: removed dead cell $item"
}

# placement
# Every new cell starts at the mean of the cells it connects to, new ones by their last estimate, and is then
# legalized into free sites with every cell of the start database locked.
set core_center [list [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}] \
    [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]
set estimate {}
foreach inst $new_insts {
    dict set estimate [$inst getName] $core_center
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set name [$other_inst getName]
                set location [expr {[dict exists $estimate $name] ? [dict get $estimate $name] : [inst_location $other_inst]}]
                incr sum_x [lindex $location 0]
                incr sum_y [lindex $location 1]
                incr count
            }
        }
        if {$count} {
            dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $estimate [$inst getName]]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    lassign [dict get $estimate [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    puts [format "eco: %s %s placed at (%.3f, %.3f), %.1f um from its estimate" [$inst getName] \
        [[$inst getMaster] getName] [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]]
}

# clock
# A new register takes the clock leaf of the nearest register that the synthesized netlist clocks from the
# same net, preferring one of its own unit.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [[$net getFirstOutput] getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
}

set clock_leaf {}
foreach register $registers {
    lassign $register name master pins peers
    set inst [$block findInst $name]
    set unit [lindex [split $name .] 0]
    set own [lmap peer $peers { expr {[string match $unit.* $peer] ? $peer : [continue]} }]
    set nearest {}
    foreach peer [expr {[llength $own] ? $own : $peers}] {
        set peer_inst [find_inst $peer]
        set peer_distance [distance [inst_location $inst] [inst_location $peer_inst]]
        if {$nearest eq "" || $peer_distance < [lindex $nearest 1]} {
            set nearest [list $peer_inst $peer_distance]
        }
    }
    set peer_inst [lindex $nearest 0]
    set leaf [[$peer_inst findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    dict set clock_leaf $name $leaf
    puts [format "eco: %s clocked from %s, the leaf of %s %.1f um away" $name [$leaf getName] \
        [$peer_inst getName] [expr {[lindex $nearest 1] / 1000.0}]]
}

# scan chains
# Each chain is traced from its scan input through buffers and inverters. A new register goes into the
# nearest chain of its clock among those of the least length, so that lengths stay within one, ahead of a
# register of its own clock leaf where the chain has one.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set members {}
    set net [$bterm getNet]
    while {1} {
        set next [scan_successor $net]
        if {![llength $next]} {
            utl::error FLW 74 "chain $index ends after [llength $members] flip-flops without reaching scan_out"
        }
        if {[lindex $next 0] eq "port"} {
            break
        }
        set flop [lindex $next 1]
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    dict set chains $index [list [clock_root [[lindex $members 0] findITerm CLK]] $members]
    puts "eco: chain $index on [clock_root [[lindex $members 0] findITerm CLK]], [llength $members] flip-flops"
}

set stitched {}
foreach register $registers {
    set name [lindex $register 0]
    set inst [$block findInst $name]
    set leaf [dict get $clock_leaf $name]
    set root [clock_root [$inst findITerm CLK]]
    set shortest {}
    dict for {index chain} $chains {
        if {[lindex $chain 0] eq $root} {
            set length [llength [lindex $chain 1]]
            if {$shortest eq "" || $length < $shortest} {
                set shortest $length
            }
        }
    }
    set best {}
    dict for {index chain} $chains {
        lassign $chain chain_root members
        if {$chain_root ne $root || [llength $members] != $shortest} {
            continue
        }
        foreach flop $members {
            set same_leaf [expr {[[$flop findITerm CLK] getNet] eq $leaf}]
            set score [list [expr {!$same_leaf}] [distance [inst_location $inst] [inst_location $flop]]]
            if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
                || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
                set best [list $score $index $flop]
            }
        }
    }
    lassign $best score index successor
    set scan_input [$successor findITerm SI]
    set chain_net [$scan_input getNet]
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect [[$successor findITerm SE] getNet]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    dict set touched [$chain_net getName] 1
    set members [lindex [dict get $chains $index] 1]
    set position [lsearch -exact $members $successor]
    dict set chains $index [list $root [linsert $members $position $inst]]
    lappend stitched "$name $index"
    puts [format "eco: %s stitched into chain %d ahead of %s (%s leaf, %.1f um), chain length now %d" $name $index \
        [$successor getName] [expr {[lindex $score 0] ? "another" : "same"}] [expr {[lindex $score 1] / 1000.0}] \
        [expr {[llength $members] + 1}]]
}

global_connect

# routing
# Every net of a new cell, every net that lost or changed a pin, and the nets named by an earlier attempt's
# DRT-1231 lose their wires and are routed again.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name $access_nets {
    dict set touched $name 1
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_functional_eco.rpt

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/functional_eco_drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt >= 3} {
        error $message
    }
    set channel [open $access_file a]
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set net [[[find_inst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]] \
            findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts $channel [$net getName]
        puts "eco: no access point on $pin, [$net getName] rerouted in attempt [expr {$attempt + 1}]"
    }
    close $channel
    set ::env(ECO_ATTEMPT) [expr {$attempt + 1}]
    exec openroad -no_init -exit -threads [ord::thread_count] scripts/functional_eco.tcl >@ stdout 2>@ stderr
    exit 0
}
puts "eco detailed route: [detailed_route_num_drvs] violations"
if {![design_is_routed]} {
    utl::error FLW 75 "the design has unrouted nets after the functional ECO"
}

# fill
filler_placement [filler_masters]
global_connect
check_legal_placement
check_supplies

# start cells in place
set moved 0
dict for {name location} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
        incr moved
        puts "eco: [$inst getName] moved"
    }
}
if {$moved} {
    utl::error FLW 76 "$moved cells of the start database moved"
}
set area 0.0
foreach inst $new_insts {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
}
puts [format "eco: %d cells added (%.2f um2), %d removed, %d nets routed again, no start cell moved" \
    [llength $new_insts] $area [llength $removed] $rerouted]
write_db build/sf_slice/final.odb
