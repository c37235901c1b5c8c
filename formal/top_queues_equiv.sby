[tasks]
request_channel  prove
request_local    prove
response_channel prove
response_local   prove
bank_pair        prove
request_channel_cover  request_channel  cover
request_local_cover    request_local    cover
response_channel_cover response_channel cover
response_local_cover   response_local   cover
bank_pair_cover        bank_pair        cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 12
multiclock on

[engines]
smtbmc yices

[script]
bank_pair: read_verilog -formal top_queues_sram.v
request_channel: read_slang vmb_*.sv top_queues_request.sv --top top_queues_request
request_local: read_slang vmb_*.sv top_queues_request.sv --top top_queues_request -G LOCAL=1
response_channel: read_slang vmb_*.sv top_queues_response.sv --top top_queues_response
response_local: read_slang vmb_*.sv top_queues_response.sv --top top_queues_response -G LOCAL=1
bank_pair: read_slang vmb_*.sv top_queues_bank_pair.sv --top top_queues_bank_pair
prep -auto-top

[files]
vmb_pkg.sv
vmb_clock_gate.sv
vmb_gated_register.sv
vmb_sram.sv
vmb_request_queue.sv
vmb_response_queue.sv
vmb_bank_pair.sv
vmb_stamp_class.sv
vmb_word_select.sv
vmb_request_queue_release.sv
vmb_response_queue_release.sv
vmb_bank_pair_release.sv
top_queues_request.sv
top_queues_response.sv
top_queues_bank_pair.sv
top_queues_sram.v
