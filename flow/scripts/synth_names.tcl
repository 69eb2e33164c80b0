# ============================================================================
# synth_names.tcl    Register arrays keep the names of their elements
# ============================================================================
#
# The flow reads the RTL with --no-implicit-memories, so an unpacked register
# array is one vector, and its flip-flops are named after that vector's bits:
# u_collect.count[100]. Read as a memory, as a plain read of the RTL does, the
# same flip-flop is bit 2 of element 17, u_collect.count[17][2]. Sign-off's
# comparison of the final netlist with the RTL pairs registers by name, and
# with the vector names it found no partner for 594 of the RTL's registers
# (run m2). This step gives each such flip-flop its element name.
#
# The global placer's result depends on instance names: the same netlist
# with these 905 names changed, in the same order, placed 3.3% longer in
# HPWL than run m2 (runs m3 and m3b). So the flow places the netlist as
# synthesized (1_2_yosys.v), and the tree stage renames the flip-flops in
# the database (clock_pre.tcl) from the list written here (synth_names.txt).
# 1_2_yosys_named.v is the synthesized netlist with the same names, for the
# comparisons with the final netlist.
#
# The shapes come from a second read of the same sources without the switch:
# each memory that it infers is an array of SIZE elements of WIDTH bits, and
# the vector holds element e (from OFFSET) at bits (SIZE-1-(e-OFFSET))*WIDTH
# upwards, the last element at bit 0.

# Array shapes: a dict from the flattened name to {width size offset}
proc bie_array_shapes {} {
  yosys design -push
  set saved [env_var_or_empty SYNTH_SLANG_ARGS]
  set ::env(SYNTH_SLANG_ARGS) ""
  read_design_sources
  set ::env(SYNTH_SLANG_ARGS) $saved
  yosys hierarchy -top $::env(DESIGN_NAME)
  yosys proc
  yosys flatten
  yosys memory_collect
  set shapes [dict create]
  set list [tee -q -s result.string select -list t:\$mem_v2]
  foreach path [split [string trim $list] "\n"] {
    if {$path eq ""} {
      continue
    }
    set slash  [string first / $path]
    set module [string range $path 0 [expr {$slash - 1}]]
    set cell   [string range $path [expr {$slash + 1}] end]
    dict set shapes $cell [list \
      [rtlil::get_param -uint $module $cell WIDTH] \
      [rtlil::get_param -uint $module $cell SIZE] \
      [rtlil::get_param -int $module $cell OFFSET]]
  }
  yosys design -pop
  return $shapes
}

# Element names of the flip-flops of each array in the top module: a dict
# from the name as synthesized to the element name, also written to report
proc bie_array_register_names {shapes report} {
  set top $::env(DESIGN_NAME)
  set list [tee -q -s result.string select -list $top/c:*]
  set names [dict create]
  set out [open $report w]
  puts $out "# flip-flop as synthesized\telement name"
  foreach path [split [string trim $list] "\n"] {
    set name [string range $path [expr {[string length $top] + 1}] end]
    if {![regexp {^(.+)\[([0-9]+)\](\$.*)?$} $name -> vector bit suffix]} {
      continue
    }
    if {![dict exists $shapes $vector]} {
      continue
    }
    lassign [dict get $shapes $vector] width size offset
    if {$bit >= $width * $size} {
      error "synth_names: $name is beyond the $size x $width array $vector"
    }
    set element [expr {$size - 1 - $bit / $width + $offset}]
    set new "$vector\[$element\]\[[expr {$bit % $width}]\]$suffix"
    dict set names $name $new
    puts $out "$name\t$new"
  }
  close $out
  return $names
}

# Writes a copy of the netlist with the instances renamed in place, so that
# the order of its cells stays as synthesized. Each name must occur exactly
# once, as an instance name.
proc bie_write_named_netlist {names from to} {
  set in [open $from r]
  set text [read $in]
  close $in
  set map {}
  dict for {old new} $names {
    set token "\\$old "
    set first [string first $token $text]
    if {$first < 0 || [string first $token $text [expr {$first + 1}]] >= 0} {
      error "synth_names: $old is not a single instance name in $from"
    }
    lappend map $token "\\$new "
  }
  set out [open $to w]
  puts -nonewline $out [string map $map $text]
  close $out
}
