source flow/settings.tcl
source scripts/flow_checks.tcl

set database $::env(DB)
set count 20
if {[info exists ::env(ENDPOINTS)]} {
    set count $::env(ENDPOINTS)
}

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
read_checked_sdc $constraints
source $rc_settings
estimate_parasitics -placement

# kind of a path's start or end
# A port is named by its interface and a pin by the cell that holds it.
proc pin_kind {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        regexp {^([a-z]+)_} [get_full_name $pin] -> interface
        return "port $interface"
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        return SRAM
    }
    if {[string match ICG* $master]} {
        return "clock gate"
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        return register
    }
    return $master
}

# unit of a pin, from the instance name's first level
proc pin_unit {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return top
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(u_[a-z0-9_]+)[.\\]} $name -> unit]} {
        return $unit
    }
    return top
}

# the worst endpoints over every path group
set ranked {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ranked [list [get_property $path slack] $path]
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend paths [lindex $entry 1]
}
puts "endpoint_classes: $database, the [llength $paths] worst endpoints"
puts [format "%9s  %-26s  %-14s  %-14s  %s" slack class from to "startpoint -> endpoint"]
set groups [dict create]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class "[pin_kind $start] to [pin_kind $end]"
    set from [pin_unit $start]
    set to [pin_unit $end]
    puts [format "%9.1f  %-26s  %-14s  %-14s  %s -> %s" $slack $class $from $to [get_full_name $start] [get_full_name $end]]
    set key [list $class $from $to]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] members worst
    dict set groups $key [list [incr members] [expr {min($worst, $slack)}]]
}

puts "endpoint_classes: groups"
puts [format "%-26s  %-14s  %-14s  %9s  %s" class from to worst endpoints]
set rows {}
dict for {key figures} $groups {
    lappend rows [list [lindex $figures 1] [lindex $figures 0] {*}$key]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row worst members class from to
    puts [format "%-26s  %-14s  %-14s  %9.1f  %d" $class $from $to $worst $members]
}
