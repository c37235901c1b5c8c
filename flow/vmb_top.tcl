# SYNTHESIS
set design vmb_top
set blackboxes {vmb_channel}
set clock_period 888.9
# The top's own cells and SRAMs must start at 56% of its core less the channel band, in the outline fixed at RTL freeze.
# Mapped as the channel is, its own cells came to 10,341 um2 at synthesis and 61.6% on the floorplan (run record 27).
# So the top's logic may also map to the kit's smallest gates (xp), which the kit's platform bars to ease congestion;
# the top's global route had no overflow. Apart from the late modules, ABC maps for delay at the core period without
# its own buffering and sizing, which placement's repair does with the wires known. Every later stage may take those
# gates to their SLVT twins and to other sizes: with them barred there, repair could not take an xp gate to its SLVT
# twin, and the top's tree stage read -76.6 ps on paths of RVT xp gates (run record 28). The hold buffers (HB) stay
# barred.
set platform_dont_use $dont_use
set synth_dont_use [lsearch -all -inline -not -exact $dont_use {*xp*_ASAP7*}]
set synth_abc_sizing 0
set dont_use [concat $synth_dont_use {HB*_ASAP7*}]
# The clock mux keeps the platform's cells: the tree stage takes its output cell to the x2 SLVT twin, which an xp gate
# lacks. Mapped to OAI21xp33 it was not swapped, and at SS the channels' clock feeds came 32 ps later and the top's
# registers 25 ps later; global routing then failed beside channel 0 among the PHY inputs' hold buffers (run record
# 28). The level's own list is kept as platform_dont_use for this mapping.
set synth_platform_modules {vmb_clock_mux*}

# ROUTED CHANNEL VIEWS AND SLVT CELLS
# Synthesis maps to LVT and RVT alone. From placement on, timing repair may also swap cells on failing paths to their
# SLVT twins, which have the same footprint, within the specification's share of 25%.
set block_lefs [list $::env(FLOW_BUILD)/vmb_channel/final/vmb_channel.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set block_liberty [list $::env(FLOW_BUILD)/vmb_channel/final/vmb_channel_[string tolower $corner].lib]
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  lappend block_liberty $lib_dir/asap7sc7p5t_${group}_SLVT_${corner}_nldm_${date}.lib
}

# FLOORPLAN
# The outline was fixed at the revision 1.1 RTL freeze, from the starting utilization. The SRAM row sets its width.
set utilization 0.56
set die_width 331.776
set die_height 159.300
set channel_master vmb_channel
set sram_master fakeram_256x64
set channel_gap 8.0
set channel_side_margin 4.0
set channel_halo 2.0
set sram_pin_gap 3.0
set sram_pair_gap 1.0
set macro_grid 0.432
set core_margin_sites 20
set core_margin_rows 4
# A band of rows between the south core edge and the channels holds one buffer for each PHY port. The receive inputs
# take the kit's hold buffer of the same footprint, about 16 ps slower at FF: in shift mode their registers in the
# channels are clocked after the top's mean, and with BUFx4 the shift hold stage of the first run with 0 ps of
# external hold added 1,849 buffers to the band, which global routing could not clear.
set phy_band_rows 8
set phy_buffer_cell BUFx4_ASAP7_75t_$vt_first
set phy_input_cell HB4xp67_ASAP7_75t_$vt_first
set pin_layer M5
set north_pin_spans {
  {0.20 0.30 {{scan_mode scan_en scan_in*}}}
  {0.30 0.70 {{lf_req_valid lf_req_ready lf_req_data*} {clk_core clk_scan rst_core_n link_rst_n* cyc_advance lf_squash}
              {lf_rsp_valid lf_rsp_ready lf_rsp_data*}}}
  {0.70 0.80 {{scan_out*}}}
}
set tap_distance 25

# POWER GRID
# M5 straps at half the kit's pitch: the drop is mostly along the M1 and M2 rails between them.
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

# PLACEMENT
set place_density 0.70
set max_displacement {30 50}
# Each bank pair's stray cells are moved under its SRAMs after global placement (flow/bank_pull.tcl). A density of 0.6
# in the boxes left 10% less wire after legalization than 0.8, with the same T4 slack (run record 24).
set banks 8
set bank_pull_distance 30.0
set bank_pull_width 24.0
set bank_pull_offset 1.0
set bank_pull_density 0.6
set case_analysis_ports {scan_mode}
# scan_en reaches 11,727 scan flops and the four channels: a tree of BUFx4 with 16 loads a buffer.
set fanout_tree_ports {scan_en}
set fanout_tree_cell BUFx4_ASAP7_75t_$vt_first
set fanout_tree_group 16
# The queues' write enables and the crossbars' selects reach 60 to 500 loads through repair's buffers. Routed, such
# nets in bank pair 1 and the signature unit missed slew at sign-off by up to 20 ps, so they are built with room.
set place_electrical_margin 20

# Run record 12's routed top missed slew at the far loads of four repair buffers with 64 to 133 loads over 107 to
# 181 um of wire (up to 445 ps at FF against 320), nets that placement's estimate had within the limit.
set repair_max_fanout 32

# CLOCK TREE, HOLD AND GLOBAL ROUTE
# With the extracted wires of the first routed top, hold at FF missed by 9.2 ps at an SRAM's address pins and slew by
# up to 0.28 ns on 18 pins, against these stages' estimates at the kit's margins; the top repairs with more room.
set hold_margin 20
set grt_electrical_margin 25
# The stage's repair rates the nets that it adds or changes by the kit's mean resistance, and the router then laid
# some of them as 200 to 260 um wires whose arcs read 180 to 270 ps: on bdcd1df's top the repair ended at +5.0 ps in
# its own view and the stage at -35.3 ps. Routed resistance-aware, the same top read -49.1 ps before the repair
# (-106.9 without) and +2.1 ps at the stage's end (run record 25).
set grt_resistance_aware 1

# The PHY transmit outputs take 25 ps of hold uncertainty in the repair at FF. Behind the port buffers they read
# about 15 ps worse at FF than in the channel alone, whose routed figures are +7.9 ps at SS and +11.8 ps at FF.
set phy_output_hold_margin 25
