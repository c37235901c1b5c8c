source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/gated_tree.tcl
source $::env(FLOW_DIR)/reports.tcl
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# CLOCK SOURCE
# The clock mux drives the register tree's root and the macro feeds, in both modes. Its output cell is sized up to
# drive them over the wires from where placement put it, and it and the source buffer are SLVT, since every register
# and feed is behind them: at f592ffe's tree the mux alone (AO21x2 on RVT) took 44 ps of the latest register's 348 ps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $channel_master} {
    set source_net [[$inst findITerm clk_core] getNet]
  }
}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set source_inst [$iterm getInst]
  }
}
set source_master [[$source_inst getMaster] getName]
regsub {x1_} $source_master {x2_} stronger
regsub {_ASAP7_75t_[LR]$} $stronger {_ASAP7_75t_SL} stronger
$source_inst swapMaster [$db findMaster $stronger]

# The mux cell drives one BUFx16f beside it and nothing else. Loaded with the tree's root and two BUFx24 over 30 to
# 55 um of wire, it took 100 ps with a 139 ps edge.
set mux_box [$source_inst getBBox]
set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clk_source]
$buffer setLocation [$mux_box xMin] [$mux_box yMin]
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block clk_source_out]
$buffered setSigType CLOCK
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $source_net
[$buffer findITerm Y] connect $buffered
set source_net $buffered

# MACRO CLOCK PINS
# Channels and SRAMs come off the register tree before it is built, and get feeds of their own below, so that each
# channel's registers arrive with the top's and each SRAM is clocked ahead of its bank's registers.
set channel_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $channel_master} {
    lappend channel_pins [$inst findITerm clk_core]
  } elseif {$master eq $sram_master} {
    lappend sram_pins [$inst findITerm clk]
  }
}
foreach iterm [concat $channel_pins $sram_pins] {
  $iterm disconnect
}

# REGISTER TREE
# The storage gates stand at the tree's leaf level beside the leaf buffers of the ungated registers
# (gated_tree.tcl). Every one of them is clocked from the clock source. The tree's six levels of buffers above the
# leaves took about 200 ps of f592ffe's 348 ps on LVT, so they are SLVT, which is about 15% faster at SS.
set storage_gates [storage_gates]
foreach gate $storage_gates {
  if {[[$gate findITerm CLK] getNet] ne $source_net} {
    error "cts_top: storage gate [$gate getName] is clocked from [[[$gate findITerm CLK] getNet] getName]"
  }
}
place_storage_gates $storage_gates
set clock_buffers [list BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
set leaf_drivers [build_gated_trees [list $source_net] {} [list -sink_clustering_size 16 -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end]]]

# In run record 22 one storage gate (a response queue's tag fields) came out of the tree stage with its clock pin
# unconnected although the builder reported every sink covered. A gate left so takes the leaf net of the nearest
# storage gate, which stands at the same level of the tree, and is named.
set clocked_gates [lmap gate $storage_gates {expr {[[$gate findITerm CLK] getNet] eq "NULL" ? [continue] : $gate}}]
foreach gate $storage_gates {
  if {[[$gate findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  lassign [$gate getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap other $clocked_gates {
    lassign [$other getLocation] other_x other_y
    list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other
  }]] 0 1]
  set net [[$nearest findITerm CLK] getNet]
  [$gate findITerm CLK] connect $net
  puts "cts_top: storage gate [$gate getName] left unclocked by the tree, connected to [$net getName] of\
    [$nearest getName]"
}

# The tree builder moves the source buffer to its root, 29 um from the mux in the first run, which left the mux cell
# driving that wire (61 ps). The buffer goes back beside the mux.
$buffer setLocation [$mux_box xMin] [$mux_box yMin]
detailed_placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF DRIVERS
# Sign-off allows 60 ps of clock-pin slew at TT. The limit here is read at SS on the placement's estimate, before hold
# repair and routing. In the channel of run record 19, built with 80 ps here, the routed slew at TT of its 105 storage
# gates' registers came to 0.68 to 0.84 times the slew read at this point (0.71 on average), and one gate of 19 flops
# read 74.1 ps here and 61.0 ps at sign-off. The top of run record 20, built with 68 ps here, had one gate of 18
# flops at 63.1 ps at sign-off, at least 0.93 times its reading here. We keep 68 ps and leave the kit's DC gates out
# of the ladder, because the top's insertion limit binds harder than the slew. The DC gates' clock pins loaded the
# level-6 buffers that feed many storage gates, and on run record 21's placement the limit of 60 ps with them read
# 342.1 ps of latest insertion here against 329.8 ps with 68 ps and ICGx5 at most. The routed leaves over 60 ps at TT
# are sized by the clock-slew stage and the ECO.
set clock_slew_limit 68.0
set gate_masters [lmap size {2 3 4 5} {format ICGx%s_ASAP7_75t_%s $size $vt_first}]
set leaf_masters [lmap size {2 3 4 5 6f 8 10 12 16f} {format BUFx%s_ASAP7_75t_%s $size $vt_first}]
# A driver whose output reaches no clocked input pin would divide by zero in the sizing, so it keeps its size and is
# named.
set idle_drivers {}
foreach inst $leaf_drivers {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set loads [expr {[$output getNet] eq "NULL" ? {} : [lmap iterm [[$output getNet] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]}]
  if {[llength $loads] == 0 || [catch {mean_of_pins $loads}]} {
    lappend idle_drivers $inst
  }
}
puts "cts_top: [llength $idle_drivers] leaf drivers without clocked loads: [lmap inst $idle_drivers {$inst getName}]"
set leaf_drivers [lmap inst $leaf_drivers {expr {$inst in $idle_drivers ? [continue] : $inst}}]
size_leaf_drivers $leaf_drivers $gate_masters $leaf_masters $clock_slew_limit
detailed_placement
estimate_parasitics -placement

# MACRO FEEDS
# Each channel's clk_core pin leads the top's registers by the channel's own mean insertion from that pin, so that its
# registers arrive with the top's. On the routed channel at SS that is 158.5 ps from a sharp edge and 167.2 ps from
# the 40 ps of its view, and the end buffer drives the pin at about 15 ps (162.6 ps). The storage gates added 17.5 ps
# to release 1.0's 141.0 ps from a sharp edge. Run 11 took 137 ps from the channel's clock report, whose figures count
# the BUFx4 that its constraints put on the pin, and in flat timing its channels' registers came 1 to 23 ps after
# the top's. Each SRAM pair leads its bank's registers by 40 to 60 ps at SS and at FF, for the
# read cycle and the SRAMs' input hold at FF. The lead is set at SS, and it falls by 17 to 24 ps at FF in the feeds
# below, so it is set near the top of the window.
set channel_clock_latency 163.0
set sram_clock_lead 57.0

# Arrivals here are the tree's own delays, as the clock report and the insertion limit take them, so the derates
# are off until the repair below. With them, the latest register read 5% late and held the register tree back less.
unset_timing_derate

set register_pins {}
set bank_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    set pin [$inst getName]/CLK
    lappend register_pins $pin
    if {[regexp {^g_bank\\\[(\d+)\\\]\.u_bank_pair/} [$inst getName] -> bank]} {
      dict lappend bank_pins $bank $pin
    }
  }
}

# Ends of the feeds: one above each channel's pin, clear of the channel's halo, and one at the foot of each SRAM
# pair's gap, a few um from both clock pins, which the floorplan turns to the pair's south end. The SRAM row's foot is
# a row below the rows' cut under the macros.
set sram_bottom 1e9
foreach iterm $sram_pins {
  set sram_bottom [expr {min($sram_bottom, [[[$iterm getInst] getBBox] yMin] / double($dbu))}]
}
set channel_ends {}
foreach iterm $channel_pins {
  set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
  set y [expr {[[[$iterm getInst] getBBox] yMax] / double($dbu) + $channel_halo + 0.5}]
  lappend channel_ends [list $x $y [list $iterm] [[$iterm getInst] getName]_clock]
}
set pairs [dict create]
foreach iterm $sram_pins {
  dict lappend pairs [lindex [split [[$iterm getInst] getName] /] 0] $iterm
}
set sram_ends {}
dict for {pair iterms} $pairs {
  regexp {(\d+)} $pair -> bank
  set x 0.0
  foreach iterm $iterms {
    set x [expr {$x + [[$iterm getBBox] xCenter] / double($dbu) / [llength $iterms]}]
  }
  lappend sram_ends [list $x [expr {$sram_bottom - $channel_halo - 1.0}] $iterms bank${bank}_sram_clock]
}

# Each feed has one BUFx24 at the middle of its ends, which drives a trunk along them, and each end has a BUFx16f
# that drives its pins over a few um. Global routing keeps clocks on M4 to M6 only where a net drives a buffer: a net
# to clock pins alone is routed as a signal, and in run 11 the channels' pins, hung on their trunk, got 136 um of M2
# and edges of up to 145 ps, against the 40 ps at which the channel's view is taken. Trials are in run record 11: a
# balanced tree of BUFx16f, a level for each halving, put every end 30 to 45 ps after its target, and a trunk for each
# two channels or a source of their own slowed the register tree or the channels.
#
# A lead is the difference of two paths that both shrink by about 40% from SS to FF, so it shrinks too, except for
# what is wire, which does not scale. At the tree stage a trunk of LVT cells along the whole SRAM row lost 21 to 31 ps
# of a 50 ps lead at FF. The SRAM trunk therefore drives two branch buffers, each beside its four pairs, which cuts
# the 41 ps of wire to the outer pairs, and the branches, end buffers and delay stages are RVT, which gain more speed
# at FF than the LVT register tree does. The trunk stays LVT, since the feed must still reach the pairs whose
# registers are earliest. The channel feed is SLVT throughout: with LVT cells the outer channels arrived 20 ps after
# their target, with no room left to hold the register tree back under the insertion limit.
set channel_vt SL
set sram_vt R

proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Feeds are judged on the late arrival, with the derates off, as the clock report judges them: a register's early
# arrival here is about 20 ps before its late one, and a mean of the two put the SRAM pairs 5 to 10 ps from the lead
# that the report reads. A feed's arrival is that of its later pin, as the report takes an SRAM pair's lead.
proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc latest_of_pins {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $names
}

# Returns, for each end, the end, the pins that a delay stage goes in front of, and where it goes.
# With branches above 1, the trunk drives that many branch buffers, each at the middle of its share of the ends,
# which drive the ends over a shorter wire.
proc feed_trunk {net ends trunk_cell end_cell name {branches 1} {branch_cell ""}} {
  set xs [lsort -real [lmap end $ends {lindex $end 0}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set trunk [place_buffer $trunk_cell ${name}_trunk $x [lindex $ends 0 1]]
  [$trunk findITerm A] connect $net
  set trunk_net [clock_net ${name}_trunk_out]
  [$trunk findITerm Y] connect $trunk_net
  set end_nets [dict create]
  if {$branches == 1} {
    foreach end $ends {
      dict set end_nets [lindex $end 3] $trunk_net
    }
  } else {
    set sorted [lsort -real -index 0 $ends]
    set size [expr {int(ceil([llength $sorted] / double($branches)))}]
    for {set branch 0} {$branch < $branches} {incr branch} {
      set share [lrange $sorted [expr {$branch * $size}] [expr {($branch + 1) * $size - 1}]]
      set x [expr {([lindex $share 0 0] + [lindex $share end 0]) / 2.0}]
      set buffer [place_buffer $branch_cell ${name}_branch$branch $x [lindex $share 0 1]]
      [$buffer findITerm A] connect $trunk_net
      set branch_net [clock_net ${name}_branch${branch}_out]
      [$buffer findITerm Y] connect $branch_net
      foreach end $share {
        dict set end_nets [lindex $end 3] $branch_net
      }
    }
  }
  set feeds {}
  foreach end $ends {
    set trunk_net [dict get $end_nets [lindex $end 3]]
    lassign $end x y iterms label
    if {$end_cell eq ""} {
      foreach iterm $iterms {
        $iterm connect $trunk_net
      }
      lappend feeds [list $end [pin_names $iterms] [list $x $y]]
      continue
    }
    set buffer [place_buffer $end_cell ${label}_end $x $y]
    [$buffer findITerm A] connect $trunk_net
    set output [clock_net ${label}_end_out]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
    lappend feeds [list $end [list ${label}_end/A] [list $x $y]]
  }
  return $feeds
}

set feeds [concat \
  [feed_trunk $source_net $channel_ends BUFx24_ASAP7_75t_$channel_vt BUFx16f_ASAP7_75t_$channel_vt clk_channel_feed] \
  [feed_trunk $source_net $sram_ends BUFx24_ASAP7_75t_$vt_first BUFx16f_ASAP7_75t_$sram_vt clk_sram_feed 2 \
    BUFx24_ASAP7_75t_$sram_vt]]
detailed_placement
estimate_parasitics -placement

proc feed_target {end} {
  global register_pins bank_pins channel_clock_latency sram_clock_lead
  if {[regexp {^bank(\d+)_} [lindex $end 3] -> bank]} {
    return [expr {[late_mean [dict get $bank_pins $bank]] - $sram_clock_lead}]
  }
  return [expr {[late_mean $register_pins] - $channel_clock_latency}]
}

# The register tree is held back by small buffers at its root while a feed would still arrive after its target, and
# while the latest register stays 25 ps inside the insertion limit, since routing raised the latest register by 15
# to 18 ps over this stage's estimate in run record 21.
set register_root_pins {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clk_*_feed* [[$iterm getInst] getName]]} {
    lappend register_root_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}

set register_limit 350.0
set hold_stage 0
set step 15.0
while {1} {
  set late 0.0
  foreach feed $feeds {
    lassign $feed end
    set late [expr {max($late, [latest_of_pins [pin_names [lindex $end 2]]] - [feed_target $end])}]
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property [get_pins $pin] arrival_max_rise}]]
  if {$late < $step / 2.0 || $latest + $step > $register_limit - 25.0} {
    break
  }
  set before [late_mean $register_pins]
  # insert_buffer adds a number to the name that it is given, so the next stage's pin is found from what it returns.
  set hold [insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt_first -load_pins [get_pins $register_root_pins] \
    -location [centre_of_pins $register_root_pins] -buffer_name clk_register_hold$hold_stage \
    -net_name clk_register_held$hold_stage]
  set register_root_pins [list [[sta::sta_to_db_inst $hold] getName]/A]
  estimate_parasitics -placement
  set step [expr {[late_mean $register_pins] - $before}]
  incr hold_stage
}
puts [format "cts: register tree held back by %d buffers, registers at %.1f ps mean" $hold_stage \
  [late_mean $register_pins]]

# Each feed is then delayed to its target by buffers in front of its last stage, one at a time while a stage brings
# it nearer. A stage of BUFx4 took 32 ps at SS in the first tree, which is the guess until one has been measured.
proc delay_to_target {load_pins location pins target cell name} {
  set stage 0
  set step 32.0
  set last [[ord::get_db_block] findInst ${name}_end]
  while {1} {
    set arrival [latest_of_pins $pins]
    if {$arrival + $step / 2.0 >= $target} {
      break
    }
    set last [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
      -location $location -buffer_name ${name}_delay$stage -net_name ${name}_delayed$stage]]
    estimate_parasitics -placement
    set step [expr {[latest_of_pins $pins] - $arrival}]
    incr stage
  }
  return [list $stage $last]
}

set reports $::env(FLOW_REPORTS)
set out [open $reports/6_1_tree_macros.txt w]
puts $out [format "%-24s %8s %10s %10s %10s" feed delays fed_ps pins_ps target_ps]
set tuned {}
foreach feed $feeds {
  lassign $feed end load_pins location
  set pins [pin_names [lindex $end 2]]
  set fed [latest_of_pins $pins]
  set target [feed_target $end]
  set vt [expr {[string match bank* [lindex $end 3]] ? $sram_vt : $channel_vt}]
  lassign [delay_to_target $load_pins $location $pins $target BUFx4_ASAP7_75t_$vt [lindex $end 3]] stages last
  lappend tuned [list [lindex $end 3] $stages $fed $pins $target $last]
}

# The last stage of each feed, or its end buffer where it has none, then takes the size that brings its pins
# nearest the target, because a whole stage left the SRAM pairs of run record 14 up to 16 ps off, against a window of
# 20 ps. A swapped master loses its nets' estimated wires until the next estimate, which takes 7 to 11 s here, so
# each size is tried on every feed at once.
# An end buffer keeps BUFx4 or more, for the edge at its pins, and an SRAM pair's end buffer may also take an LVT
# twin where even its strongest RVT size arrives late.
set stage_sizes {2 3 4 5 6f 8 10 12 16f 24}
set end_sizes {4 5 6f 8 10 12 16f 24}
set errors [dict create]
set candidates [dict create]
foreach entry $tuned {
  lassign $entry name stages fed pins target inst
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  set masters [lmap size [expr {$stages > 0 ? $stage_sizes : $end_sizes}] {format BUFx%s_ASAP7_75t_%s $size $vt}]
  if {$stages == 0 && $vt eq $sram_vt} {
    lappend masters {*}[lmap size $end_sizes {format BUFx%s_ASAP7_75t_%s $size $vt_first}]
  }
  dict set candidates $name $masters
}
for {set trial 0} {1} {incr trial} {
  set tried {}
  foreach entry $tuned {
    lassign $entry name stages fed pins target inst
    set master [lindex [dict get $candidates $name] $trial]
    if {$master ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend tried $entry
    }
  }
  if {[llength $tried] == 0} {
    break
  }
  estimate_parasitics -placement
  foreach entry $tried {
    lassign $entry name stages fed pins target
    dict lappend errors $name [list [lindex [dict get $candidates $name] $trial] \
      [expr {abs([latest_of_pins $pins] - $target)}]]
  }
}
foreach entry $tuned {
  lassign $entry name stages fed pins target inst
  $inst swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 1 [dict get $errors $name]] 0 0]]
}
estimate_parasitics -placement
foreach entry $tuned {
  lassign $entry name stages fed pins target
  puts $out [format "%-24s %8d %10.1f %10.1f %10.1f" $name $stages $fed [latest_of_pins $pins] $target]
}
close $out
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $reports/6_1_tree_balance.txt
foreach file {6_1_tree_macros.txt 6_1_tree_balance.txt} {
  puts [string trim [read [open $reports/$file]]]
}

# REPAIR
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
# The first call stops short, as at placement (run record 22), so it is run once more.
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_arrivals $reports/6_1_tree_clocks.txt
report_clock_slack $reports/6_1_tree_slack_by_clock.txt
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 1 > $reports/6_1_tree_slack.txt
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/6_1_tree_setup.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/6_1_tree_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_tree_electrical.txt
report_design_area
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
foreach file {6_1_tree_clocks.txt 6_1_tree_slack_by_clock.txt} {
  puts [string trim [read [open $reports/$file]]]
}

write_db $::env(FLOW_OUTPUT)
