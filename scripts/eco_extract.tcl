source flow/settings.tcl
source scripts/libraries.tcl

read_db build/sf_slice/eco_round.odb
extract_to build/sf_slice/eco.spef
