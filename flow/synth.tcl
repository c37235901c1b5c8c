yosys -import

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
set out_dir [file dirname $::env(FLOW_OUTPUT)]
set report_dir $::env(FLOW_REPORTS)

# LIBRARIES
foreach lib [concat $liberty_files [list $sram_liberty]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# SOURCES
# The behavioural clock gate is replaced by the kit's ICG cell, so the gate is one cell that the clock tree sees.
set sources $::env(FLOW_SOURCES)

set blackbox_args {}
foreach module $blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$blackbox_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# slang hands a black box's local parameters to its instances, and the netlist readers reject parameters on a macro.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# Module boundaries are kept, so that cells carry their unit's name and are counted by unit.
synth -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# MAPPING
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
# A level may let its logic map to cells that later stages bar (synth_dont_use), and may leave buffering and sizing
# of all but the late modules to placement (synth_abc_sizing 0); see the level's settings.
set main_dont_use_args {}
foreach pattern [expr {[info exists synth_dont_use] ? $synth_dont_use : $dont_use}] {
  lappend main_dont_use_args -dont_use $pattern
}
set main_script "+strash;dch;map,-B,0.9,-D,$clock_period;topo;stime,-c"
if {![info exists synth_abc_sizing] || $synth_abc_sizing} {
  append main_script ";buffer,-c;upsize,-c,-D,$clock_period;dnsize,-c,-D,$clock_period"
}
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}

# Each flip-flop takes the name of the RTL register bit that it holds, so that sign-off's rtl check pairs the netlist's
# registers with the RTL's by name rather than by function, which mispaired the top's (run record 27). Bits of
# internal wires are named with underscores (committed_stamp_0__reg): with brackets there, the channel's tree stage
# found no cell by one of the names. Flip-flops that drive a module's port keep the port's bracketed bit (q[0]_reg),
# which the rtl check needs: with those brackets replaced too, it mispaired the top's registers again.
splitnets -format __
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# ABC sees each output loaded by four BUFx2 inputs.
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints

# The bank pairs' stamp class starts from SRAM read data that arrive about 220 ps into the cycle at SS, which ABC
# cannot be told, so it is mapped first on its own against a target that it cannot meet, for the least delay. The
# word selects behind it are mapped the same way, so that their late select enters the last gate of each bit.
set late_modules [tee -q -s result.string select -list vmb_stamp_class* vmb_word_select*]
if {[llength $late_modules] > 0} {
  abc -D 100 -constr $out_dir/abc.constr {*}$liberty_args {*}$main_dont_use_args \
    -script "+strash;dch;map,-B,0.9,-D,100;topo;stime,-c;buffer,-c;upsize,-c,-D,100;dnsize,-c,-D,100" \
    vmb_stamp_class* vmb_word_select*
}

# A level may map some modules with the platform's cells alone (synth_platform_modules, with the platform's list
# in platform_dont_use), as every module is mapped when the level sets nothing.
if {[info exists synth_platform_modules]} {
  set platform_dont_use_args {}
  foreach pattern $platform_dont_use {
    lappend platform_dont_use_args -dont_use $pattern
  }
  abc -D $clock_period -constr $out_dir/abc.constr {*}$liberty_args {*}$platform_dont_use_args \
    -script "+strash;dch;map,-B,0.9,-D,$clock_period;topo;stime,-c;buffer,-c;upsize,-c,-D,$clock_period;dnsize,-c,-D,$clock_period" \
    {*}$synth_platform_modules
}

# No adder map: arithmetic goes to ABC with the rest and is mapped for delay at the core period.
abc -D $clock_period -constr $out_dir/abc.constr {*}$liberty_args {*}$main_dont_use_args -script $main_script

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty $sram_liberty

write_verilog -noexpr -nohex -nodec -noattr $::env(FLOW_OUTPUT)
