# ============================================================================
# dump_cells.tcl    Instances of a database with master and class
# ============================================================================

read_db $::env(BIE_ODB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 960 "No block in $::env(BIE_ODB)."
}

# One line an instance: name, master, LEF class
set out [open $::env(BIE_OUT) w]
puts $out "# database $::env(BIE_ODB)"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName]\t[$master getName]\t[$master getType]"
  incr count
}
close $out
puts "Cells written: $count instances to $::env(BIE_OUT)"
