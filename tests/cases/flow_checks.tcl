source flow/settings.tcl
source scripts/flow_checks.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db build/sf_slice/placed.odb
set block [ord::get_db_block]
set missed {}

proc expect_failure {name code script} {
    if {[catch {uplevel #0 $script} message] && [string match "*$code*" $message]} {
        puts "refused as expected, $name: $code"
    } else {
        puts "NOT REFUSED, $name: [lindex [split $message \n] 0]"
        lappend ::missed $name
    }
}

expect_failure "constraint naming a missing port" FLW-0001 {
    read_checked_sdc tests/cases/unmatched.sdc
}

# a new output port that no constraint covers
set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_regs.*] 0]
set port [odb::dbBTerm_create [[[$block findInst $flop] findITerm QN] getNet] spare_out]
$port setIoType OUTPUT
expect_failure "port without a delay" FLW-0002 {
    check_constrained
}

# a macro pushed off the grid into its neighbour
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : "-"} }]]
set moved [$block findInst [lindex $macros end]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 7001}] $y
expect_failure "macro off the grid and overlapping" FLW-0003 {
    check_macros
}

# the M5 straps removed, so the rails lose their way to M7
foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
            odb::dbSBox_destroy $wire
        }
    }
}
expect_failure "supply rails cut off" FLW-0004 {
    check_supplies
}

if {[llength $missed]} {
    puts "flow checks: [llength $missed] bad inputs passed"
    exit 1
}
puts "flow checks: every bad input was refused"
