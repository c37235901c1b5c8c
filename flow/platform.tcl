# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(FLOW_BUILD)/lib

# The first threshold voltage gives the flops, ties and clock buffers.
set vt_list {L R}
set vt_first [lindex $vt_list 0]

# LIBERTY
# One corner a session: SS unless a stage names another, because several loaded together mix their clock latencies.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set liberty_files {}
foreach vt $vt_list {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
  }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_first}VT_${corner}_nldm_220123.lib
set sram_liberty $lib_dir/fakeram_256x64.lib

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_lef $platform_dir/lef/fakeram_256x64.lef

# CELL CHOICE
# Flops without a scan twin are barred, so every register maps to DFFHQNx1 and can become SDFHx1.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*
}
set tie_high [list TIEHIx1_ASAP7_75t_$vt_first H]
set tie_low [list TIELOx1_ASAP7_75t_$vt_first L]
set buffer_cell BUFx2_ASAP7_75t_$vt_first
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$vt_first
