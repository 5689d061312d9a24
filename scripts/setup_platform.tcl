#!/usr/bin/env tclsh

set kit_dir $env(FLOW_HOME)/platforms/asap7
set out_dir build/platform/asap7_7m
set tech_lef_name asap7_tech_1x_201209.lef
set tech_lef_in ""
foreach {option value} $argv {
    switch -- $option {
        -kit { set kit_dir $value }
        -out { set out_dir $value }
        -tech_lef { set tech_lef_in $value }
        default {
            puts stderr "setup_platform: unknown option $option"
            exit 2
        }
    }
}
if {$tech_lef_in eq ""} {
    set tech_lef_in $kit_dir/lef/$tech_lef_name
}

# V9 and Pad stand on M9. They are deleted with it, because otherwise V9 would
# become a cut layer on M7 and Pad a routing layer above the stack.
set removed_metals {M8 M9}
set removed_cuts {V7 V8}
set dependent_layers {V9 Pad}
set removed_layers [concat $removed_metals $removed_cuts $dependent_layers]
set top_metal M7

proc fail {message} {
    puts stderr "setup_platform: ERROR: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_layer {line layers} {
    foreach layer $layers {
        if {[regexp "(^|\\W)${layer}(\\W|\$)" $line]} {
            return 1
        }
    }
    return 0
}

# fresh copy of the kit
file delete -force $out_dir
file mkdir $out_dir
foreach item {config.mk setRC.tcl rcx_patterns.rules fastroute.tcl liberty_suppressions.tcl
              lef lib gds yoSys verilog openRoad KLayout drc} {
    if {![file exists $kit_dir/$item]} {
        fail "kit has no $item in $kit_dir"
    }
    file copy $kit_dir/$item $out_dir/$item
}

# technology lef
set lef_lines [split [read_file $tech_lef_in] "\n"]
set layers_found {}
foreach line $lef_lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        lappend layers_found $name
    }
}
foreach layer [concat $removed_metals $removed_cuts] {
    if {$layer ni $layers_found} {
        fail "$tech_lef_in has no LAYER $layer section to delete"
    }
}

set kept {}
set block {}
set block_end ""
foreach line $lef_lines {
    if {$block_end eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> kind name]} {
            set block [list $line]
            set block_end $name
            set block_name $name
            set block_kind $kind
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp "^\\s*END\\s+$block_end\\s*\$" $line]} {
        set drop 0
        if {$block_kind eq "LAYER" && $block_name in $removed_layers} {
            set drop 1
        }
        if {$block_kind ne "LAYER"} {
            foreach block_line $block {
                if {[regexp {^\s*LAYER\s+(\S+)\s*;} $block_line -> via_layer]
                    && $via_layer in $removed_layers} {
                    set drop 1
                }
            }
        }
        if {!$drop} {
            lappend kept {*}$block
        }
        set block_end ""
    }
}
if {$block_end ne ""} {
    fail "$tech_lef_in ends inside section $block_end"
}

set routing_layers {}
set current ""
foreach line $kept {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> current]} {
        continue
    }
    if {$current ne "" && [regexp {^\s*TYPE\s+ROUTING} $line]} {
        if {$current ni $routing_layers} {
            lappend routing_layers $current
        }
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $current} {
        set current ""
    }
}
foreach line $kept {
    if {[names_layer $line $removed_layers]
        && ![regexp {^\s*#} $line]} {
        fail "edited technology lef still names a deleted layer: [string trim $line]"
    }
}
if {[lindex $routing_layers end] ne $top_metal} {
    fail "edited technology lef ends on [lindex $routing_layers end], not $top_metal"
}
write_file $out_dir/lef/$tech_lef_name [join $kept "\n"]

# rc data for estimates
set rc_lines {}
foreach line [split [read_file $kit_dir/setRC.tcl] "\n"] {
    if {[regexp {\-(layer|via)\s+(\S+)} $line -> kind name] && $name in $removed_layers} {
        continue
    }
    lappend rc_lines $line
}
write_file $out_dir/setRC.tcl [join $rc_lines "\n"]

# extraction rules
# Layers are numbered from M1 in the rules. Every table of a metal above the
# stack, or of coupling to one, is dropped and the layer count set to the stack.
set top_number [string range $top_metal 1 end]
set rcx_in [split [read_file $kit_dir/rcx_patterns.rules] "\n"]
set rcx_out {}
set skipping 0
set dropped_tables 0
foreach line $rcx_in {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend rcx_out "LayerCount $top_number"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal rest]} {
        set skipping 0
        if {$metal > $top_number} {
            set skipping 1
        }
        foreach number [regexp -all -inline {\d+} $rest] {
            if {[regexp {(UNDER|DIAGUNDER)\s+\d+} $rest] && $number > $top_number} {
                set skipping 1
            }
        }
        if {$skipping} {
            incr dropped_tables
            continue
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set skipping 0
    }
    if {!$skipping} {
        lappend rcx_out $line
    }
}
if {$dropped_tables == 0} {
    fail "extraction rules name no layer above $top_metal to delete"
}
write_file $out_dir/rcx_patterns.rules [join $rcx_out "\n"]

# klayout technology and layer map
set lyt [read_file $kit_dir/KLayout/asap7.lyt]
set removed_gds {}
foreach layer [concat $removed_metals $removed_cuts $dependent_layers] {
    if {[regexp "'$layer : (\\d+)/\\d+'" $lyt -> number]} {
        lappend removed_gds $number
    }
}
foreach layer [concat $removed_metals $removed_cuts] {
    if {![regexp "'$layer : " $lyt]} {
        fail "klayout layer map has no $layer to delete"
    }
}
set map_entries {}
regexp {<layer-map>layer_map\(([^)]*)\)</layer-map>\s*<dbu>} $lyt -> map_text
foreach entry [split $map_text ";"] {
    if {[regexp {'([A-Za-z0-9_]+)[.A-Z]* :} $entry -> layer] && $layer in $removed_layers} {
        continue
    }
    lappend map_entries $entry
}
set lyt [string map [list "layer_map($map_text)" "layer_map([join $map_entries ";"])"] $lyt]
set lyt_lines {}
foreach line [split $lyt "\n"] {
    if {[regexp {<(connection|symbols)>(.*)</} $line -> tag body] && [names_layer $body $removed_layers]} {
        continue
    }
    if {[regexp {<lef-files>} $line]} {
        set line "   <lef-files>[file normalize $out_dir/lef/$tech_lef_name]</lef-files>"
    }
    lappend lyt_lines $line
}
set lyt [join $lyt_lines "\n"]
if {[regexp {'(M8|M9|V7|V8)[ .]} $lyt]} {
    fail "klayout technology still maps a deleted layer"
}
write_file $out_dir/KLayout/asap7.lyt $lyt

set lyp [read_file $kit_dir/KLayout/asap7.lyp]
set kept_properties {}
set position 0
set dropped_properties 0
while {[regexp -start $position -indices {<properties>.*?</properties>\n?} $lyp range]} {
    lassign $range first last
    append kept_properties [string range $lyp $position [expr {$first - 1}]]
    set entry [string range $lyp $first $last]
    if {[regexp {<source>(\d+)/} $entry -> number] && $number in $removed_gds} {
        incr dropped_properties
    } else {
        append kept_properties $entry
    }
    set position [expr {$last + 1}]
}
append kept_properties [string range $lyp $position end]
if {$dropped_properties == 0} {
    fail "klayout layer properties show no deleted layer"
}
write_file $out_dir/KLayout/asap7.lyp $kept_properties

# routing tracks
set track_lines {}
foreach line [split [read_file $kit_dir/openRoad/make_tracks.tcl] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
        continue
    }
    lappend track_lines $line
}
write_file $out_dir/openRoad/make_tracks.tcl [join $track_lines "\n"]

puts "setup_platform: $out_dir has routing layers [join $routing_layers { }]"
puts "setup_platform: deleted [join $removed_layers { }], $dropped_tables extraction tables, $dropped_properties layer properties"
