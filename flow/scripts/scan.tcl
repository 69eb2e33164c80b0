# ============================================================================
# scan.tcl    Scan flop replacement in the database
# ============================================================================

# OpenROAD's scan_replace fails on ASAP7, so each flop is rebuilt as its scan
# twin under the same name. SE joins scan_en. Until the chains are stitched SI
# joins scan_en too, so that no scan input floats and none is left untimed.
proc bie_scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $master_name -> edge size flavour]} {
    return "SDF${edge}x${size}${flavour}"
  }
  return ""
}

proc bie_swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [bie_scan_twin $master_name]
    if {$twin_name eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect $scan_enable
    incr swapped
  }

  utl::info FLW 901 "Scan flops: $swapped swapped, [llength $kept] without a scan twin."
  foreach entry [lrange $kept 0 19] {
    utl::warn FLW 902 "No scan twin for $entry"
  }
  return $swapped
}
