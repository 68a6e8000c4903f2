# S45 1.2: a metal-only functional ECO on S45 1.1's routed layout, made with its spare cells. The
# design is the patched copy that make writes under build/s452, and the synthesized netlist is that
# of the patched RTL, which the equivalence check compares with the ECO's routed netlist.
include = "signoff/oloron_atcam_s45.limits.toml"
design = "build/s452/design.json"
# The shift mode's audit at SS took close to the command's 60-minute time-out in the clean-clone
# sign-off and ran out in a release run beside a CI run on the same machine. Patience 2 doubles every
# time-out and changes no judgement.
patience = 2

[files]
synth = "build/s452/synth/oloron_atcam.v"
def = "build/s452/final/oloron_atcam.def"
gds = "build/s452/final/oloron_atcam.gds"

# METAL-ONLY ECO
# Every cell, fill included, keeps S45 1.1's master and place, and the clock tree, ports and outline
# are unchanged. The touched nets are routed again on M1 to M5 and V1 to V4, so every layer above
# them is held here. A run that held M1 to M5 failed on each of them, which shows the fix's layers.
[frozen]
start = "build/s451/final/oloron_atcam.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "S45 1.2 changes S45 1.1 only by reconnecting twelve spare gates and eleven register inputs, with the wires of the 25 nets that gained or lost a pin routed again up to M5"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_s451.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_s451.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

# SHIFT PORT BUDGETS
# The functional ports keep their functional budgets while the chains shift. The resets are
# tester inputs there, held steady for the whole shift.
[[timing.port]]
name = ["core_rst_n", "rx_rst_n*", "tx_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = ["lkp_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Only a locked entry may time against the pin, so in shift the lane inputs count from the mean
# register arrival. The 560 ps at the pin leaves 300 ps there with a lane tree of up to 260 ps.
[[timing.port]]
name = ["rx_data*", "rx_ctrl*"]
modes = ["shift"]
input_ns = [0.060, 0.300]

[[timing.port]]
name = ["tx_data*", "tx_ctrl*"]
modes = ["shift"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane[*].u_lane.write_gray_q", "u_rx_lane[*].u_lane.shown_gray_q", "u_rx_lane[*].u_lane.clear_request_q", "u_rx_lane[*].u_lane.clear_ack_q", "u_rx_lane[*].u_lane.overflow_toggle_q", "u_tx_buffer.write_gray_q", "u_tx_buffer.read_gray_q", "u_tx_buffer.core_stop_q", "u_tx_buffer.tx_request_q", "u_tx_buffer.tx_stop_q", "u_ring_node.req_q", "u_ring_node.ack_q", "u_ring_node.taken_q"]
reason = "Gray-coded buffer pointers and single-bit handshake flags, each into a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset_sync[*].u_sync.u_sync.stage2_q"]
reason = "a lane reset, already synchronized in its lane clock, is synchronized again into the core half of the lane"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane[*].u_lane.ctrl_column_q"]
reason = "the lane's control flag column is read by the core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_tx_buffer.g_entry[*].data_q"]
reason = "TX buffer entries are read on tx_clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.addr_q", "u_ring_node.data_q", "u_ring_node.write_q", "u_config.rdata_q", "u_config.error_q", "u_ring_node.abort_q"]
reason = "the ring request's address and data, and the core's response, are held while the request or acknowledge is up and sampled only after its synchronizer shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters its own domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so each reset port drives its domain's registers directly, and the tester holds it steady while the chains shift"

# HOLD MARGIN
# A chip that times the block flat has read hold inside a block 4 to 6 ps worse than the block's own
# sign-off, so the block keeps 6 ps at every corner in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from a lane, TX or ring register to a core register; each holds the last register's old value while its clock is high, for the test clock's skew between pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement with their lockup latches, and the RTL only declares the ports"

# HAND-OFF VIEWS OF S45 1.2
# The committed views of S45 1.2 must equal those that make s452_handoff writes from its layout, and
# make s452_views copies them over after each layout change.
[[rebuilt]]
committed = "views/s452/oloron_atcam.lef"
built = "build/s452/handoff/oloron_atcam.lef"

[[rebuilt]]
committed = "views/s452/oloron_atcam_slow.lib"
built = "build/s452/handoff/oloron_atcam_slow.lib"

[[rebuilt]]
committed = "views/s452/oloron_atcam_fast.lib"
built = "build/s452/handoff/oloron_atcam_fast.lib"

[[rebuilt]]
committed = "views/s452/oloron_atcam_typical.lib"
built = "build/s452/handoff/oloron_atcam_typical.lib"

[[rebuilt]]
committed = "views/s452/oloron_atcam.func.sdc"
built = "build/s452/handoff/oloron_atcam.func.sdc"

[[rebuilt]]
committed = "views/s452/oloron_atcam.shift.sdc"
built = "build/s452/handoff/oloron_atcam.shift.sdc"
