# usage: openroad -exit -no_init scripts/check_slvt.tcl with DB and optional LIMIT_PCT in the environment
set db_file $::env(DB)
set limit_pct 32.0
if {[info exists ::env(LIMIT_PCT)]} {
  set limit_pct $::env(LIMIT_PCT)
}
if {![file exists $db_file]} {
  puts "FAIL slvt: missing $db_file"
  exit 1
}
read_db $db_file

set counts [dict create L 0 R 0 SL 0 SRAM 0]
set spare_counts [dict create L 0 R 0 SL 0 SRAM 0]
set logic 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    puts "FAIL slvt: unknown cell flavour $name"
    exit 1
  }
  # spare cells and their ties are counted apart
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_counts $flavour
    incr spares
    continue
  }
  dict incr counts $flavour
  incr logic
}

if {$logic == 0} {
  puts "FAIL slvt: no standard cells in $db_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $logic}]
puts [format "slvt: %d of %d cells (%.1f%%), lvt %d, rvt %d, limit %.1f%%" \
  [dict get $counts SL] $logic $share [dict get $counts L] [dict get $counts R] $limit_pct]
puts [format "slvt: spares apart, %d cells, slvt %d, lvt %d, rvt %d" \
  $spares [dict get $spare_counts SL] [dict get $spare_counts L] [dict get $spare_counts R]]
if {$share > $limit_pct} {
  puts "FAIL slvt: share over the limit"
  exit 1
}
puts "pass slvt"
