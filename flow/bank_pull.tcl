# BANK PAIR CELLS UNDER THEIR SRAMS
# Each bank pair's stamp class and squashed-stamp registers form a cluster of about 2,500 cells with few nets to the
# rest, and global placement spreads them into the free core west and east of the channels, up to 110 um from the
# SRAMs whose read data start their T4 paths. Every cell of a bank pair that stands farther than bank_pull_distance in x
# from its pair's pin gap, or twice that below the SRAMs, is moved into a box under the pin gap, in the order of its
# rank in x and in y. The moved cells are held while a second global placement spreads the other cells out of the
# boxes. Regions pushed the local queue and the repair buffers aside instead, and with the moved cells free the second
# placement spread the clusters out again (run records 23 and 24).
proc bank_pair_gap {block k} {
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  set bottoms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first "g_bank\\\[$k\\\]." [$inst getName]] == 0} {
      set box [$inst getBBox]
      lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
      lappend bottoms [expr {[$box yMin] / double($dbu)}]
    }
  }
  if {[llength $edges] != 4} {
    error "bank pull: bank pair $k has [expr {[llength $edges] / 2}] SRAMs"
  }
  set edges [lsort -real $edges]
  return [list [expr {([lindex $edges 1] + [lindex $edges 2]) / 2.0}] [tcl::mathfunc::min {*}$bottoms]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set pulled {}
for {set k 0} {$k < $banks} {incr k} {
  lassign [bank_pair_gap $block $k] gap_x sram_bottom
  set prefix "g_bank\\\[$k\\\].u_bank_pair/"

  # Stray cells
  set strays {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $gap_x) > $bank_pull_distance || $y < $sram_bottom - 2 * $bank_pull_distance} {
      lappend strays [list $inst $x $y]
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set count [llength $strays]
  if {$count == 0} {
    puts "bank pull: bank pair $k, no cell moved"
    continue
  }

  # Box under the pin gap
  set height [expr {$area / $bank_pull_density / $bank_pull_width}]
  set box_x0 [expr {$gap_x - $bank_pull_width / 2.0}]
  set box_y1 [expr {$sram_bottom - $channel_halo - $bank_pull_offset}]
  set box_y0 [expr {$box_y1 - $height}]
  set rank_x [dict create]
  set rank_y [dict create]
  set i 0
  foreach cell [lsort -real -index 1 $strays] {
    dict set rank_x [lindex $cell 0] [expr {($i + 0.5) / $count}]
    incr i
  }
  set i 0
  foreach cell [lsort -real -index 2 $strays] {
    dict set rank_y [lindex $cell 0] [expr {($i + 0.5) / $count}]
    incr i
  }
  foreach cell $strays {
    set inst [lindex $cell 0]
    set master [$inst getMaster]
    set x [expr {($box_x0 + [dict get $rank_x $inst] * $bank_pull_width) * $dbu - [$master getWidth] / 2.0}]
    set y [expr {($box_y0 + [dict get $rank_y $inst] * $height) * $dbu - [$master getHeight] / 2.0}]
    set x [expr {int(round(($x - [$core xMin]) / [$site getWidth])) * [$site getWidth] + [$core xMin]}]
    set y [expr {int(round(($y - [$core yMin]) / [$site getHeight])) * [$site getHeight] + [$core yMin]}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pulled $inst
  }
  puts [format "bank pull: bank pair %d, %d cells of %.1f um2 moved into x %.1f to %.1f um, y %.1f to %.1f um" \
    $k $count $area $box_x0 [expr {$box_x0 + $bank_pull_width}] $box_y0 $box_y1]
}

# Second placement
# It is timing-driven like the first, so that the nets of failing paths keep their weights while the other cells
# spread. Without that the local queue spread over 140 um in x, and its path from the local port's T1 registers
# missed by 31.2 ps after the stage's repair; with it the placed top read -1.2 ps (run record 25).
if {[llength $pulled] > 0} {
  global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
  foreach inst $pulled {
    $inst setPlacementStatus PLACED
  }
}
