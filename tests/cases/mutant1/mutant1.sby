[tasks]
merged
merged_observable
observable
event
event_observable
event_free_clocks
event_toggles
event_uncertain

[options]
merged: mode prove
merged_observable: mode prove
observable: mode bmc
observable: depth 40
event: mode prove
event_observable: mode prove
event_free_clocks: mode prove
event_toggles: mode bmc
event_toggles: depth 20
event_uncertain: mode prove
multiclock on

[engines]
merged: abc pdr
merged_observable: abc pdr
observable: abc bmc3
event: abc pdr
event_observable: abc pdr
event_free_clocks: abc pdr
event_toggles: abc bmc3
event_uncertain: abc pdr

[script]
read_verilog -formal global_step.v
merged: read_slang -DOVERFLOW_PATH --top rx_lane_miter environment.sv miter.sv models.sv clock_gate.sv rx_lane.sv rx_lane_mutant.sv sync_2ff.sv
merged_observable: read_slang -DOVERFLOW_PATH --top rx_lane_miter environment.sv miter.sv models.sv clock_gate.sv rx_lane.sv rx_lane_observable.sv sync_2ff.sv
observable: read_slang --top rx_lane_miter environment.sv miter.sv models.sv clock_gate.sv rx_lane.sv rx_lane_observable.sv sync_2ff.sv
event: read_slang --top rx_lane_event_miter environment.sv event_miter.sv models.sv clock_gate.sv rx_lane.sv sync_2ff.sv
event_observable: read_slang -DOBSERVABLE --top rx_lane_event_miter environment.sv event_miter.sv models.sv clock_gate.sv rx_lane.sv sync_2ff.sv
event_free_clocks: read_slang -DFREE_CLOCKS --top rx_lane_event_miter environment.sv event_miter.sv models.sv clock_gate.sv rx_lane.sv sync_2ff.sv
event_toggles: read_slang -DTOGGLE_EQUAL --top rx_lane_event_miter environment.sv event_miter.sv models.sv clock_gate.sv rx_lane.sv sync_2ff.sv
event_uncertain: read_slang -DAFTER_RUN -DUNCERTAIN_SYNC --top rx_lane_event_miter environment.sv event_miter.sv models.sv clock_gate.sv rx_lane.sv sync_uncertain.sv
merged: prep -top rx_lane_miter
merged_observable: prep -top rx_lane_miter
observable: prep -top rx_lane_miter
event: prep -top rx_lane_event_miter
event_observable: prep -top rx_lane_event_miter
event_free_clocks: prep -top rx_lane_event_miter
event_toggles: prep -top rx_lane_event_miter
event_uncertain: prep -top rx_lane_event_miter
flatten
merged: opt_clean
merged: connect -nomap -set u_mutant.block_data_q u_orig.block_data_q
merged: connect -nomap -set u_mutant.block_ctrl_q u_orig.block_ctrl_q
merged: connect -nomap -set u_mutant.clear_ack_q u_orig.clear_ack_q
merged: connect -nomap -set u_mutant.write_pointer_q u_orig.write_pointer_q
merged: connect -nomap -set u_mutant.write_gray_q u_orig.write_gray_q
merged: connect -nomap -set u_mutant.ctrl_column_q u_orig.ctrl_column_q
merged: connect -nomap -set u_mutant.u_read_gray_sync.stage1_q u_orig.u_read_gray_sync.stage1_q
merged: connect -nomap -set u_mutant.u_read_gray_sync.stage2_q u_orig.u_read_gray_sync.stage2_q
merged: connect -nomap -set u_mutant.u_clear_request_sync.stage1_q u_orig.u_clear_request_sync.stage1_q
merged: connect -nomap -set u_mutant.u_clear_request_sync.stage2_q u_orig.u_clear_request_sync.stage2_q
merged: connect -nomap -set u_mutant.clear_request_q u_orig.clear_request_q
merged: connect -nomap -set u_mutant.read_pointer_q u_orig.read_pointer_q
merged: connect -nomap -set u_mutant.read_gray_q u_orig.read_gray_q
merged: connect -nomap -set u_mutant.next_read_gray_q u_orig.next_read_gray_q
merged: connect -nomap -set u_mutant.second_read_gray_q u_orig.second_read_gray_q
merged: connect -nomap -set u_mutant.shown_gray_q u_orig.shown_gray_q
merged: connect -nomap -set u_mutant.available_q u_orig.available_q
merged: connect -nomap -set u_mutant.ready_q u_orig.ready_q
merged: connect -nomap -set u_mutant.buffer_valid_q u_orig.buffer_valid_q
merged: connect -nomap -set u_mutant.buffer_ctrl_q u_orig.buffer_ctrl_q
merged: connect -nomap -set u_mutant.parked_q u_orig.parked_q
merged: connect -nomap -set u_mutant.head_data_q u_orig.head_data_q
merged: connect -nomap -set u_mutant.head_ctrl_q u_orig.head_ctrl_q
merged: connect -nomap -set u_mutant.fault_q u_orig.fault_q
merged: connect -nomap -set u_mutant.write_pointer_core_q u_orig.write_pointer_core_q
merged: connect -nomap -set u_mutant.occupancy_q u_orig.occupancy_q
merged: connect -nomap -set u_mutant.high_water_q u_orig.high_water_q
merged: connect -nomap -set u_mutant.overflow_q u_orig.overflow_q
merged: connect -nomap -set u_mutant.u_head_gate.u_icg.enable_latched u_orig.u_head_gate.u_icg.enable_latched
merged: connect -nomap -set u_mutant.u_write_gray_sync.stage1_q u_orig.u_write_gray_sync.stage1_q
merged: connect -nomap -set u_mutant.u_write_gray_sync.stage2_q u_orig.u_write_gray_sync.stage2_q
merged: connect -nomap -set u_mutant.u_rx_reset_sync.stage1_q u_orig.u_rx_reset_sync.stage1_q
merged: connect -nomap -set u_mutant.u_rx_reset_sync.stage2_q u_orig.u_rx_reset_sync.stage2_q
merged: connect -nomap -set u_mutant.u_clear_ack_sync.stage1_q u_orig.u_clear_ack_sync.stage1_q
merged: connect -nomap -set u_mutant.u_clear_ack_sync.stage2_q u_orig.u_clear_ack_sync.stage2_q
merged: opt_clean
merged: select -assert-count 4 t:$dff t:$dlatch %u w:u_mutant.* %ci1 %i
merged_observable: opt_clean
merged_observable: connect -nomap -set u_mutant.block_data_q u_orig.block_data_q
merged_observable: connect -nomap -set u_mutant.block_ctrl_q u_orig.block_ctrl_q
merged_observable: connect -nomap -set u_mutant.clear_ack_q u_orig.clear_ack_q
merged_observable: connect -nomap -set u_mutant.write_pointer_q u_orig.write_pointer_q
merged_observable: connect -nomap -set u_mutant.write_gray_q u_orig.write_gray_q
merged_observable: connect -nomap -set u_mutant.ctrl_column_q u_orig.ctrl_column_q
merged_observable: connect -nomap -set u_mutant.u_read_gray_sync.stage1_q u_orig.u_read_gray_sync.stage1_q
merged_observable: connect -nomap -set u_mutant.u_read_gray_sync.stage2_q u_orig.u_read_gray_sync.stage2_q
merged_observable: connect -nomap -set u_mutant.u_clear_request_sync.stage1_q u_orig.u_clear_request_sync.stage1_q
merged_observable: connect -nomap -set u_mutant.u_clear_request_sync.stage2_q u_orig.u_clear_request_sync.stage2_q
merged_observable: connect -nomap -set u_mutant.clear_request_q u_orig.clear_request_q
merged_observable: connect -nomap -set u_mutant.read_pointer_q u_orig.read_pointer_q
merged_observable: connect -nomap -set u_mutant.read_gray_q u_orig.read_gray_q
merged_observable: connect -nomap -set u_mutant.next_read_gray_q u_orig.next_read_gray_q
merged_observable: connect -nomap -set u_mutant.second_read_gray_q u_orig.second_read_gray_q
merged_observable: connect -nomap -set u_mutant.shown_gray_q u_orig.shown_gray_q
merged_observable: connect -nomap -set u_mutant.available_q u_orig.available_q
merged_observable: connect -nomap -set u_mutant.ready_q u_orig.ready_q
merged_observable: connect -nomap -set u_mutant.buffer_valid_q u_orig.buffer_valid_q
merged_observable: connect -nomap -set u_mutant.buffer_ctrl_q u_orig.buffer_ctrl_q
merged_observable: connect -nomap -set u_mutant.parked_q u_orig.parked_q
merged_observable: connect -nomap -set u_mutant.head_data_q u_orig.head_data_q
merged_observable: connect -nomap -set u_mutant.head_ctrl_q u_orig.head_ctrl_q
merged_observable: connect -nomap -set u_mutant.fault_q u_orig.fault_q
merged_observable: connect -nomap -set u_mutant.write_pointer_core_q u_orig.write_pointer_core_q
merged_observable: connect -nomap -set u_mutant.occupancy_q u_orig.occupancy_q
merged_observable: connect -nomap -set u_mutant.high_water_q u_orig.high_water_q
merged_observable: connect -nomap -set u_mutant.overflow_q u_orig.overflow_q
merged_observable: connect -nomap -set u_mutant.u_head_gate.u_icg.enable_latched u_orig.u_head_gate.u_icg.enable_latched
merged_observable: connect -nomap -set u_mutant.u_write_gray_sync.stage1_q u_orig.u_write_gray_sync.stage1_q
merged_observable: connect -nomap -set u_mutant.u_write_gray_sync.stage2_q u_orig.u_write_gray_sync.stage2_q
merged_observable: connect -nomap -set u_mutant.u_rx_reset_sync.stage1_q u_orig.u_rx_reset_sync.stage1_q
merged_observable: connect -nomap -set u_mutant.u_rx_reset_sync.stage2_q u_orig.u_rx_reset_sync.stage2_q
merged_observable: connect -nomap -set u_mutant.u_clear_ack_sync.stage1_q u_orig.u_clear_ack_sync.stage1_q
merged_observable: connect -nomap -set u_mutant.u_clear_ack_sync.stage2_q u_orig.u_clear_ack_sync.stage2_q
merged_observable: opt_clean
merged_observable: select -assert-count 4 t:$dff t:$dlatch %u w:u_mutant.* %ci1 %i

[files]
global_step.v
environment.sv
miter.sv
event_miter.sv
models.sv
clock_gate.sv
rx_lane.sv
sync_2ff.sv
sync_uncertain.sv
rx_lane_mutant.sv
rx_lane_observable.sv
