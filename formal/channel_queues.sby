[tasks]
rx_equal rx prove
rx_reset rx prove
rx_cover rx cover
tx_equal tx prove
tx_reset tx prove
tx_cover tx cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 40
multiclock on

[engines]
smtbmc yices

[script]
rx_equal: read_slang --top channel_queues_rx vmb_pkg.sv vmb_clock_gate.sv vmb_gated_register.sv vmb_rx_queue.sv vmb_rx_queue_release.sv channel_queues_rx.sv
rx_reset: read_slang --top channel_queues_rx -G FROM_RESET=1 vmb_pkg.sv vmb_clock_gate.sv vmb_gated_register.sv vmb_rx_queue.sv vmb_rx_queue_release.sv channel_queues_rx.sv
rx_cover: read_slang --top channel_queues_rx -G FROM_RESET=1 vmb_pkg.sv vmb_clock_gate.sv vmb_gated_register.sv vmb_rx_queue.sv vmb_rx_queue_release.sv channel_queues_rx.sv
tx_equal: read_slang --top channel_queues_tx vmb_pkg.sv vmb_clock_gate.sv vmb_gated_register.sv vmb_tx_queue.sv vmb_tx_queue_release.sv channel_queues_tx.sv
tx_reset: read_slang --top channel_queues_tx -G FROM_RESET=1 vmb_pkg.sv vmb_clock_gate.sv vmb_gated_register.sv vmb_tx_queue.sv vmb_tx_queue_release.sv channel_queues_tx.sv
tx_cover: read_slang --top channel_queues_tx -G FROM_RESET=1 vmb_pkg.sv vmb_clock_gate.sv vmb_gated_register.sv vmb_tx_queue.sv vmb_tx_queue_release.sv channel_queues_tx.sv
rx: prep -top channel_queues_rx
tx: prep -top channel_queues_tx

[files]
vmb_pkg.sv
vmb_clock_gate.sv
vmb_gated_register.sv
vmb_rx_queue.sv
vmb_tx_queue.sv
vmb_rx_queue_release.sv
vmb_tx_queue_release.sv
channel_queues_rx.sv
channel_queues_tx.sv
