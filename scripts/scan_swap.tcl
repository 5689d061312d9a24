source flow/settings.tcl

read_db build/sf_slice/power_grid.odb
set block [ord::get_db_block]
set database [ord::get_db]

# mux-D flip-flops
# The kit's scan flip-flop has the same QN output and drive as DFFHQN, so each register keeps its name, nets and
# function, and gains SE on scan_en. SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 20 "no scan flip-flop of drive $drive for $master_name"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"

set remaining [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]
if {[llength $remaining]} {
    utl::error FLW 21 "[llength $remaining] flip-flops have no scan twin"
}
write_db build/sf_slice/scan_swap.odb
