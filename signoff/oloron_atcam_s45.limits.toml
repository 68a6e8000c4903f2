# Derivative S45: release 1.2's function with each 256x128 store built from two 256x64 macros,
# on an outline of 4.5:1 at 62% starting utilization.
kind = "block"
kit = "asap7"
cells = 86000    # ceiling: twice the measured size of about 43,000 cells at TABLES 2

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# MACRO POWER FOR STATIC IR DROP
[power.macro_mw]
fakeregfile_64x64 = 2.0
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

# OUTLINE AT THE STARTING UTILIZATION AND 4.5:1
# 62% of the core at the start: (standard cells of about 6,650 um2 at the synthesis of release
# 1.2's function + macros 10,065.4 um2, the same area as before since eight 256x64 replace four
# 256x128) / 0.62 = 26,960 um2 of core; at 4.5:1 that is 348.3 x 77.4 um, and with a margin ring
# of 2.16 um a die of 352.6 x 81.7 um = 28,810 um2.
[[goal]]
figure = "die_area_um2"
max = 28850
