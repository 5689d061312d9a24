lassign $argv abstract_in tech_lef abstract_out

set channel [open $tech_lef]
set tech [read $channel]
close $channel
set routing_layers {}
foreach {match name} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;} $tech] {
    lappend routing_layers $name
}
if {![llength $routing_layers]} {
    puts stderr "handoff_abstract: no routing layer in $tech_lef"
    exit 1
}

# obstructions on the routing layers only
# The integration notes give the abstract's obstructions on M1 to M7, so the threshold voltage implant layers
# that write_abstract_lef adds are dropped.
set channel [open $abstract_in]
set lines [split [read $channel] \n]
close $channel
set kept {}
set dropped {}
set section ""
set keep 1
foreach line $lines {
    set words [string map {; ""} $line]
    switch -- [lindex $words 0] {
        OBS {
            set section obstruction
        }
        LAYER {
            if {$section eq "obstruction"} {
                set keep [expr {[lindex $words 1] in $routing_layers}]
                if {!$keep} {
                    lappend dropped [lindex $words 1]
                }
            }
        }
        END {
            if {$section eq "obstruction" && [llength $words] == 1} {
                set section ""
                set keep 1
            }
        }
    }
    if {$keep} {
        lappend kept $line
    }
}

set channel [open $abstract_out w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "handoff_abstract: obstructions dropped on [expr {[llength $dropped] ? [join $dropped { }] : {no layer}}]"
