# SYNTHESIS
set design vmb_top
set blackboxes {vmb_channel}
set clock_period 888.9
set block_lefs [list $::env(FLOW_BUILD)/vmb_channel/vmb_channel.lef]
set block_liberty [list $::env(FLOW_BUILD)/vmb_channel/vmb_channel_ss.lib]
