# ============================================================================
# routability_dump.tcl    Cells, pins and nets of a placed database
# ============================================================================

read_db $::env(BIE_ODB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 970 "No block in $::env(BIE_ODB)."
}
set units [$block getDbUnitsPerMicron]
set out [open $::env(BIE_OUT) w]
puts $out "database $::env(BIE_ODB)"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach {key box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out "$key [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]\
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# One line a cell: id, name, master, class, box in um, signal pins
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      incr pins
    }
  }
  set box [$inst getBBox]
  puts $out "i [$inst getId] [$inst getName] [$master getName] [$master getType]\
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]\
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] $pins"
  incr count
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# One line a net: name, type, port count, then each cell pin as id and
# direction (o output, i input)
set nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]:[expr {[$iterm isOutputSignal] ? "o" : "i"}]"
  }
  puts $out "n [$net getName] $type [llength [$net getBTerms]] [join $pins { }]"
  incr nets
}
puts $out "end"
close $out
puts "Dump written: $count instances and $nets nets to $::env(BIE_OUT)"
