source $::env(FLOW_DIR)/load.tcl

# Every layer that the block uses is obstructed whole, so the top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
