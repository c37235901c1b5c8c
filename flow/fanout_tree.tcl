# FANOUT TREES
# The functional constraints hold scan_en constant, so repair_design buffers it for load alone, as a chain that shift
# mode then times as one long path. Such a net is built here as a tree of groups split by location, level by level.

# The net's input pins, each with its location in database units.
proc fanout_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# Splits a list of {pin x y} into groups of at most size entries, in a fixed order.
proc fanout_tree_split {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set other [expr {3 - $axis}]
  # lsort is stable: ties on the axis keep the order of the other coordinate, then of the name.
  set named [lmap load $loads {list [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] {*}$load}]
  set sorted [lmap load [lsort -real -index [expr {$other + 1}] [lsort -dictionary -index 0 $named]] {lrange $load 1 end}]
  set sorted [lsort -real -index $axis $sorted]
  # Halves of whole groups, so that the groups come out nearly full.
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * [llength $loads] / $groups}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [fanout_tree_split [lrange $sorted $half end] $size]]
}

# The net that a port drives, past the port's own buffer.
proc fanout_tree_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return [$net getName]
}

# Takes out the buffers below a net, deepest first, and hangs their loads on the net itself. The placer's own repair
# may already have put them there. This works on the database, because remove_buffers strips every buffer in the
# design when one of its names fails to match, as escaped hierarchical names do.
proc fanout_tree_unbuffer {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    incr removed [fanout_tree_unbuffer $output]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# The buffers are made on the database and placed at their group's centre, since insert_buffer estimates the root
# net's parasitics again for every buffer (34 minutes for scan_en's 11,731 pins). detailed_placement legalizes them.
proc fanout_tree {port cell group_size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set net [$block findNet [fanout_tree_port_net $port]]
  set removed [fanout_tree_unbuffer $net]
  puts "fanout tree: $port had $removed buffers from earlier repair, removed"
  set level 1
  set built 0
  while {1} {
    set loads [fanout_tree_loads $net]
    if {[llength $loads] <= $group_size} {
      break
    }
    set index 0
    foreach group [fanout_tree_split $loads $group_size] {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set name ${port}_tree_${level}_${index}_
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {int($x / [llength $group] - [$master getWidth] / 2)}] \
        [expr {int($y / [llength $group] - [$master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      incr index
      incr built
    }
    puts "fanout tree: $port level $level, [llength $loads] loads in $index groups"
    incr level
  }
  puts "fanout tree: $port ([$net getName]) drives [llength $loads] loads through $built buffers"
}
