kind = "block"
kit = "asap7"
cells = 160000    # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# MACRO POWER FOR STATIC IR DROP
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0

# CROSSINGS
[timing]
max_delay_ns = 0.6    # Gray bus launch to first synchronizer flop

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.2421    # 804.9 MHz + 200 ppm
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.2423
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# FUNCTIONAL PORT BUDGETS
[[timing.port]]
name = ["lkp_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["rx_data*", "rx_ctrl*"]
modes = ["func"]
input_ns = [0.060, 0.560]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_ctrl*"]
modes = ["func"]
output_ns = [0.0, 0.560]
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_bucket"
max = 2.80

# OUTLINE AT THE STARTING UTILIZATION
# 62% of the core at the start: (standard cells 6,478.7 um2 + macros 10,065.4 um2 at the
# synthesis of the frozen RTL) / 0.62 = 26,684 um2 of core, plus a margin ring of about 2.2 um.
[[goal]]
figure = "die_area_um2"
max = 28600
