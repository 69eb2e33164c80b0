# ============================================================================
# pad_wide.tcl    Two free sites each side of gates of four or more inputs
# ============================================================================

# The detailed routes of runs full5 and ck6 left 61% of their M1 to M3
# violations over gates of four or more inputs (OA22x2, OA222x2, AO221x1,
# OA211x2, AO32x1, OA33x2), which are 19% of the cell area (runs/drt_map.rst,
# make route-violations). Their pins sit close together on M1, so they get
# two free sites each side where every other cell gets one. Padding lives in
# the session only, so each stage that legalises sources this file first.

set bie_wide_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} { continue }
    set name [$master getName]
    if {[string match "SDF*" $name] || [string match "DFF*" $name] || [string match "ICG*" $name]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= 4} {
      lappend bie_wide_masters $name
    }
  }
}
if {[llength $bie_wide_masters] == 0} {
  utl::error FLW 952 "No gate of four or more inputs found in the libraries."
}
set_placement_padding -masters $bie_wide_masters -left 2 -right 2
utl::info FLW 953 "Placement padding of 2 sites each side on [llength $bie_wide_masters] masters of four or more inputs."
