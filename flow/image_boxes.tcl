source $::env(FLOW_DIR)/load.tcl

# One line for each placed instance: its unit (first instance in its name, or the macro's master), its kind and
# its box in microns. The die box comes first. Taps, end caps and fillers are left out.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(FLOW_OUTPUT) w]
set die [$block getDieArea]
puts $out [format "die\tdie\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set unit [$master getName]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} {
    continue
  } else {
    set kind cell
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} {
      set unit top
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $unit $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
