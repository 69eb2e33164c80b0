# ============================================================================
# ci_checks.tcl    Constraint, macro and supply checks after placement
# ============================================================================

# One mode's constraints a session; the func session also checks the macros
# and supplies. Findings print as CI-FAIL lines; read_sdc's own warnings for names
# that match nothing are picked up from the log by scripts/ci_report.py.
source $::env(BIE_ROOT)/flow/scripts/setup.tcl

set out $::env(BIE_OUT)
file mkdir $out
set failures 0

proc fail {text} {
  upvar failures failures
  puts "CI-FAIL $text"
  incr failures
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BIE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set mode $::env(BIE_MODE)
puts "CI-MODE $mode"
read_sdc $::env(BIE_CONSTRAINTS)/$mode.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks > $out/check_setup_$mode.rpt
set handle [open $out/check_setup_$mode.rpt]
set report [string trim [read $handle]]
close $handle

# Setup endpoints that no constraint reaches. Clock pins show up here as
# clock paths and are left out.
report_checks -unconstrained -path_delay max -format end -group_path_count 1000000 \
  -slack_min 1e20 > $out/unconstrained_$mode.rpt
set handle [open $out/unconstrained_$mode.rpt]
set unconstrained {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) .*\sINF\s} $line -> endpoint]
      && ![regexp {/(CLK|wclk|rclk)$} $endpoint]} {
    lappend unconstrained $endpoint
  }
}
close $handle

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the registers behind the gates, and the ports they drive, show
# as unconstrained. Those are listed and counted; sign-off times them itself.
proc bie::fanout_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[bie::fanout_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

proc bie::gated_endpoints {} {
  set names {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    foreach sink [bie::fanout_through_buffers [[$gate findITerm GCLK] getNet]] {
      if {![string match *dbITerm $sink]} {
        continue
      }
      set register [$sink getInst]
      set name [string map [list "\\" ""] [$register getName]]
      foreach pin {D SE SI} {
        dict set names $name/$pin 1
      }
      foreach output [$register getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach end [bie::fanout_through_buffers [$output getNet]] {
            if {[string match *dbBTerm $end]} {
              dict set names [$end getName] 1
            } else {
              # A register fed straight from a gated one has no clocked startpoint either
              set next [string map [list "\\" ""] [[$end getInst] getName]]
              dict set names $next/[[$end getMTerm] getName] 1
            }
          }
        }
      }
    }
  }
  return $names
}

set endpoints [lsort -unique [concat [lrange [split $report \n] 1 end] $unconstrained]]
if {$mode eq "shift" && [llength $endpoints] > 0} {
  set gated [bie::gated_endpoints]
  set behind_gates 0
  set others {}
  foreach endpoint $endpoints {
    set endpoint [string trim $endpoint]
    if {[dict exists $gated $endpoint]} {
      incr behind_gates
    } else {
      lappend others $endpoint
    }
  }
  puts "CI-NOTE shift: $behind_gates unconstrained endpoints lie behind clock gates with SE held at 1"
  if {[llength $others] > 0} {
    fail "shift: [llength $others] unconstrained endpoints, such as [lrange $others 0 4]"
  }
} elseif {[llength $endpoints] > 0} {
  fail "$mode: [llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4]"
} elseif {$report ne ""} {
  fail "$mode: check_setup reports [llength [split $report \n]] lines, see $out/check_setup_$mode.rpt"
}

if {$mode ne "func"} {
  puts "CI-RESULT $failures"
  if {$failures > 0} {
    utl::error FLW 931 "$failures checks failed in mode $mode."
  }
  exit
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      fail "row [$row getName] runs under macro [$inst getName]"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "CI-INFO [llength $macros] macros checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are open"
}

# Before legalisation the cells sit off their rows, so only the grid and the
# macros are traced; after it every cell is.
set grid_args [expr {[string match 3_5* $::env(BIE_STAGE)] || $::env(BIE_STAGE) eq "3_place" ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args -error_file $out/grid_$net.rpt} message]} {
    fail "grid of $net: $message"
  }
}

puts "CI-RESULT $failures"
if {$failures > 0} {
  utl::error FLW 930 "$failures checks failed after placement."
}
