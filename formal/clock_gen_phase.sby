[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_verilog -sv -formal vmb_clock_gate.sv vmb_clock_gen.sv clock_gen_phase.sv
prep -top clock_gen_phase

[files]
../rtl/vmb_clock_gate.sv
../rtl/vmb_clock_gen.sv
clock_gen_phase.sv
