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

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# A synchronizer's first stage is never the last flop of a chain, nor the flop
# ahead of a lock-up latch, so that no scan path leaves it for another domain.
proc bie_sync_first_stage {inst} {
  return [regexp {sync[^.]*\.stage\\?\[0\\?\]} [$inst getName]]
}

# Placed flops as {x y inst} triples, for sorting by location
proc bie_located {insts} {
  set located {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $located
}

# Up the west half of a strip and down the east half, so each chain starts
# and ends near the south edge.
proc bie_strip_order {located} {
  set by_x [lsort -integer -index 0 $located]
  set half [expr {[llength $by_x] / 2}]
  set up   [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 2}]
}

# Moves a synchronizer first stage away from the end of a run of flops.
proc bie_safe_end {insts} {
  set last [expr {[llength $insts] - 1}]
  for {set index $last} {$index > 0 && [bie_sync_first_stage [lindex $insts $index]]} {incr index -1} {}
  if {$index != $last} {
    set flop  [lindex $insts $index]
    set insts [lreplace $insts $index $index]
    lappend insts $flop
  }
  return $insts
}

proc bie_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc bie_connect_si {inst net} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# The last flop of chain k drives scan_out[k] beside its own loads. The tie
# cell that held the port low goes once nothing else uses it.
proc bie_drive_scan_out {block number net} {
  set bterm [$block findBTerm "scan_out\[$number\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}

proc bie_scan_in_net {block number} {
  set bterm [$block findBTerm "scan_in\[$number\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $bterm connect $net
  }
  return $net
}

proc bie_stitch_chains {count} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set register_flops {}
  foreach cell [all_registers -clock reg_clk -edge_triggered] {
    lappend register_flops [sta::sta_to_db_inst $cell]
  }
  set core_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [lsearch -exact $register_flops $inst] < 0} {
      lappend core_flops $inst
    }
  }

  # Chain sizes within one flop of each other
  set total [expr {[llength $core_flops] + [llength $register_flops]}]
  set base  [expr {$total / $count}]
  set extra [expr {$total % $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra ? 1 : 0)}]
  }

  # The register-port flops join the chain whose strip holds their centre, so
  # only that chain changes clock, through one lock-up latch.
  set by_x [lsort -integer -index 0 [bie_located [concat $core_flops $register_flops]]]
  set centre 0
  foreach entry [bie_located $register_flops] {
    incr centre [lindex $entry 0]
  }
  set centre [expr {$centre / max(1, [llength $register_flops])}]
  set mixed 0
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {$first + [lindex $sizes $chain] - 1}]
    if {[lindex $by_x $last 0] >= $centre} {
      set mixed $chain
      break
    }
    set first [expr {$last + 1}]
  }

  set core_by_x [lsort -integer -index 0 [bie_located $core_flops]]
  set first 0
  set latches 0
  set chain_lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [lindex $sizes $chain]
    if {$chain == $mixed} {
      set size [expr {$size - [llength $register_flops]}]
    }
    set flops [bie_safe_end [bie_strip_order [lrange $core_by_x $first [expr {$first + $size - 1}]]]]
    set first [expr {$first + $size}]

    set net [bie_scan_in_net $block $chain]
    foreach inst $flops {
      bie_connect_si $inst $net
      set net [bie_output_net $inst QN]
    }

    if {$chain == $mixed && [llength $register_flops] > 0} {
      set launch [lindex $flops end]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
      $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      incr latches

      foreach inst [bie_safe_end [bie_strip_order [bie_located $register_flops]]] {
        bie_connect_si $inst $net
        set net [bie_output_net $inst QN]
      }
      set flops [concat $flops $register_flops]
    }

    bie_drive_scan_out $block $chain $net
    lappend chain_lengths [llength $flops]
  }

  utl::info FLW 907 "Scan chains: $count stitched, lengths [lsort -integer -unique $chain_lengths],\
    $latches lock-up latch in chain $mixed, [llength $register_flops] reg_clk flops."
}

# Port buffers run before the chains exist, so each scan port gets its own
# buffer here, placed at its pin for legalization to move.
proc bie_buffer_scan_ports {count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach {port direction} [list "scan_in\[$chain\]" input "scan_out\[$chain\]" output] {
      set bterm [$block findBTerm $port]
      set net   [$bterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 924 "Scan port $port is on no net."
      }
      set name   [string map {[ _ ] ""} $port]
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set inner  [odb::dbNet_create $block "${name}_buffered"]
      if {$direction eq "input"} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      }
      set box [$bterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 925 "Scan ports buffered: [expr {2 * $count}]"
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf
# ----------------------------------------------------------------------------

# Scan links followed from a flop's QN to the SI pins that it drives
proc bie_next_flops {inst} {
  set net [[$inst findITerm QN] getNet]
  set next {}
  if {$net eq "NULL"} {
    return $next
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  return $next
}

# Once the tree is built, each run of scan flops linked QN to SI is put in
# clock-leaf order: the flops of one leaf net stay together, and the leaves
# follow in the order of their mean place in the run. A shift path inside a
# leaf has no skew, while the placement order crossed leaves at most links
# and each crossing took hold buffers. A run ends where repair put a buffer
# on the scan path, so its last flop keeps its place and what it drives.
proc bie_restitch_by_leaf {} {
  set block [ord::get_db_block]

  # Heads: scan flops whose SI is not driven by a scan flop's QN
  set heads {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    set linked 0
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"
          && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        set linked 1
      }
    }
    if {!$linked} {
      lappend heads $inst
    }
  }

  set walked 0
  set before 0
  set after  0
  foreach head $heads {
    set run [list $head]
    set inst $head
    while {[llength [set next [bie_next_flops $inst]]] == 1} {
      set inst [lindex $next 0]
      lappend run $inst
    }
    if {[llength $next] > 1} {
      utl::error FLW 949 "Scan flop [$inst getName] drives [llength $next] scan inputs."
    }
    incr walked [llength $run]
    incr before [bie_leaf_changes $run]
    if {[llength $run] < 3} {
      incr after [bie_leaf_changes $run]
      continue
    }

    # Leaf groups in the order of their mean index along the run
    set tail   [lindex $run end]
    set groups [dict create]
    set index 0
    foreach flop [lrange $run 0 end-1] {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
      incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
      foreach member [dict get $groups [lindex $entry 1]] {
        lappend order [lindex $member 1]
      }
    }
    lappend order $tail
    incr after [bie_leaf_changes $order]

    set net [[$head findITerm SI] getNet]
    foreach flop $order {
      bie_connect_si $flop $net
      set net [bie_output_net $flop QN]
    }
  }
  if {$walked != $flops} {
    utl::error FLW 950 "Scan runs hold $walked of $flops scan flops."
  }
  utl::info FLW 951 "Scan runs in clock-leaf order: [llength $heads], leaf changes along them $before before, $after after."
}

proc bie_leaf_changes {flops} {
  set changes  0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}
