# The channel's functional constraints with one output delay on a port that the channel does not have.
source constraints/vmb_channel.func.sdc
set_output_delay -clock clk_core -max 100 [get_ports phy_tx_ready]
