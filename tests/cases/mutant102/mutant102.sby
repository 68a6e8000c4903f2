[tasks]
tail
tail_cover
tail_running
observable

[options]
tail: mode prove
tail_cover: mode cover
tail_cover: depth 40
tail_running: mode prove
observable: mode bmc
observable: depth 24
multiclock on

[engines]
tail: abc pdr
tail_cover: smtbmc yices
tail_running: abc pdr
observable: abc bmc3

[script]
read_verilog -formal global_step.v
tail: read_slang --top rx_lane_tail environment.sv invariant.sv models.sv clock_gate.sv sync_2ff.sv rx_lane.sv
tail_cover: read_slang --top rx_lane_tail environment.sv invariant.sv models.sv clock_gate.sv sync_2ff.sv rx_lane.sv
tail_running: read_slang --top rx_lane_tail environment.sv invariant.sv models.sv clock_gate.sv sync_2ff.sv rx_lane_running.sv
observable: read_slang -DENABLED_PINS --top rx_lane_miter environment.sv miter.sv models.sv clock_gate.sv sync_2ff.sv rx_lane.sv rx_lane_stuck.sv
tail: prep -top rx_lane_tail
tail_cover: prep -top rx_lane_tail
tail_running: prep -top rx_lane_tail
observable: prep -top rx_lane_miter
flatten

[files]
global_step.v
environment.sv
invariant.sv
miter.sv
models.sv
clock_gate.sv
sync_2ff.sv
rx_lane.sv
rx_lane_stuck.sv
rx_lane_running.sv
