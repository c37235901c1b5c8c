# STORAGE GATES
# Every ICG other than a divider gate gates held storage. Divider gates are known by instance name (is_divider_gate
# in clock_arrivals.tcl).
proc storage_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![is_divider_gate [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Each storage gate goes to the middle of the registers that it drives, where a leaf buffer of the tree would stand.
# Placement leaves it near its enable's driver, 20 to 30 um from some of its registers, because a slice's flops
# follow their bits across the queue.
proc place_storage_gates {gates} {
  foreach gate $gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      error "gated_tree: storage gate [$gate getName] drives no register"
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
      [expr {$sum_y / $count - [$master getHeight] / 2}]
  }
}

# TREES THROUGH THE GATES
# A storage gate is a leaf driver of its domain's tree, beside the leaf buffers of the ungated registers, so that a
# gated and an ungated register see the same number of levels from the root. The tree builder would instead hang
# the gates on a tree of their own, with leaf buffers above them, and balance it against the register tree with
# delay buffers. It is therefore run twice. The first run, with the gates taken off, clusters the ungated registers
# behind leaf buffers, and everything above those buffers is removed. The second run builds the tree from the root to
# the gates and to a stand-in ICG at each leaf buffer, because the builder skips a net that already drives a buffer
# (CTS-0105). The leaf buffers then take the stand-ins' places. Nets in plain_nets, and roots without storage gates,
# get an ordinary tree in the first run. The builder keeps its first run's wire unit, and its second run stops on
# CTS-0065 unless that is reset.
proc build_gated_trees {roots plain_nets arguments} {
  set block [ord::get_db_block]

  set first_nets $plain_nets
  set gated {}
  foreach root $roots {
    set gates {}
    set others 0
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && ![is_divider_gate [$inst getName]]} {
        lappend gates $inst
        $iterm disconnect
      } else {
        incr others
      }
    }
    if {$others > 0} {
      lappend first_nets [$root getName]
    }
    if {[llength $gates] > 0} {
      lappend gated [list $root $gates]
    }
  }

  # LEAF CLUSTERS
  if {[llength $first_nets] > 0} {
    clock_tree_synthesis -clk_nets $first_nets -sink_clustering_enable -dont_use_dummy_load {*}$arguments
  }
  set trees {}
  foreach entry $gated {
    lassign $entry root gates
    set leaves {}
    set upper {}
    set nets [list $root]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
          }
          if {[drives_registers $inst]} {
            lappend leaves $inst
          } else {
            lappend upper $inst
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    set upper_nets [lmap inst $upper {[$inst findITerm Y] getNet}]
    foreach inst $leaves {
      [$inst findITerm A] disconnect
    }
    foreach inst $upper {
      odb::dbInst_destroy $inst
    }
    foreach net $upper_nets {
      odb::dbNet_destroy $net
    }
    puts "gated_tree: [$root getName]: [llength $gates] storage gates and [llength $leaves] leaf buffers at the leaf\
      level, [llength $upper] buffers above them removed"
    lappend trees [list $root $gates $leaves]
  }

  # LEVELS ABOVE THE LEAF DRIVERS
  set standins {}
  foreach tree $trees {
    lassign $tree root gates leaves
    foreach leaf $leaves {
      set standin [odb::dbInst_create $block [[lindex $gates 0] getMaster] [$leaf getName]_standin]
      $standin setLocation {*}[$leaf getLocation]
      $standin setPlacementStatus PLACED
      [$standin findITerm CLK] connect $root
      lappend standins [list $standin $leaf]
    }
    foreach gate $gates {
      [$gate findITerm CLK] connect $root
    }
  }
  if {[llength $trees] > 0} {
    cts::reset_wire_segment_distance_unit
    clock_tree_synthesis -clk_nets [lmap tree $trees {[lindex $tree 0] getName}] {*}$arguments
  }
  foreach pair $standins {
    lassign $pair standin leaf
    set net [[$standin findITerm CLK] getNet]
    odb::dbInst_destroy $standin
    [$leaf findITerm A] connect $net
  }

  # Long clock wires get repeaters once the tree is whole. The builder's own repair (-repair_clock_nets) is left out
  # of both runs, because the resizer then keeps the pins of the cells removed here, and its next repair stops on
  # them (signal 11 in repair_design).
  estimate_parasitics -placement
  repair_clock_nets

  # The leaf drivers: storage gates and the leaf buffers of the ungated registers
  return [concat {*}[lmap tree $trees {concat [lindex $tree 1] [lindex $tree 2]}]]
}

# An ICG counts as sequential too, but the storage gates are off the tree when this is asked.
proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# LEAF DRIVER SIZES
# Every leaf driver takes the size that brings the mean arrival of its registers nearest the latest arrival that
# any driver reaches at its fastest size, among the sizes that keep its registers' clock slew within the limit. The
# strongest size stays a choice whatever its slew. Gates and leaf buffers then meet, although an ICG is 15 to 20 ps
# slower than a leaf buffer of the same strength.
#
# A swapped master loses the estimated wires of its nets until the next estimate, and a whole estimate takes 7 to 11 s
# at the top, so each size is tried on every driver of its kind at once. A driver's delay to its registers is read
# then, and its own input arrival in two rounds, the second after the new sizes have changed the nets above.
proc size_leaf_drivers {drivers gate_masters buffer_masters slew_limit} {
  set db [ord::get_db]
  set kinds [dict create gate {} buffer {}]
  set pins [dict create]
  foreach inst $drivers {
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
    dict lappend kinds $kind $inst
    set loads {}
    foreach iterm [[[$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    dict set pins $inst [list [$inst getName]/[expr {$kind eq "gate" ? "CLK" : "A"}] $loads]
  }

  # DELAY OF EACH SIZE
  set options [dict create]
  foreach kind {gate buffer} masters [list $gate_masters $buffer_masters] {
    set insts [dict get $kinds $kind]
    set originals [lmap inst $insts {$inst getMaster}]
    foreach name $masters {
      foreach inst $insts {
        $inst swapMaster [$db findMaster $name]
      }
      estimate_parasitics -placement
      foreach inst $insts {
        lassign [dict get $pins $inst] input loads
        set slew 0.0
        foreach pin $loads {
          set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        }
        if {$slew <= $slew_limit || $name eq [lindex $masters end]} {
          dict lappend options $inst [list $name [expr {[mean_of_pins $loads] - [mean_of_pins [list $input]]}]]
        }
      }
    }
    foreach inst $insts original $originals {
      $inst swapMaster $original
    }
  }

  # CHOICE
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set inputs [dict create]
    set target 0.0
    foreach inst $drivers {
      set input [mean_of_pins [list [lindex [dict get $pins $inst] 0]]]
      dict set inputs $inst $input
      set fastest [tcl::mathfunc::min {*}[lmap option [dict get $options $inst] {lindex $option 1}]]
      set target [expr {max($target, $input + $fastest)}]
    }
    foreach inst $drivers {
      set input [dict get $inputs $inst]
      set best [lindex [lsort -real -index 1 [lmap option [dict get $options $inst] {
        list [lindex $option 0] [expr {abs($input + [lindex $option 1] - $target)}]
      }]] 0 0]
      $inst swapMaster [$db findMaster $best]
    }
    puts [format "gated_tree: round %d sized %d leaf drivers for %.1f ps" $round [llength $drivers] $target]
  }
  estimate_parasitics -placement
}
