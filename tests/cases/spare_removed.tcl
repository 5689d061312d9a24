read_db build/sf_slice/placed.odb
set block [ord::get_db_block]

proc release {name} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    return $inst
}

# one OA22x2 of u_regs's change removed
odb::dbInst_destroy [release spare_u_regs_3]

# an input left open, and an output driving another spare's input
[[release spare_u_regs_4] findITerm A1] disconnect
set net [odb::dbNet_create $block spare_u_regs_wired]
[[release spare_u_regs_5] findITerm Y] connect $net
set load [[release spare_u_regs_6] findITerm A1]
$load disconnect
$load connect $net

write_db build/tests/spare_removed.odb
