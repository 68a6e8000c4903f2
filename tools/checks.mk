# PROJECT CHECKS
CHECK_THREADS = 2
CHECK_SCAN_SIM = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top scan_shift_tb -f
CHECK_RESET_SIM = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top reset_unknown_tb -f
CHECK_LAYOUT = $(PNR) $(PNR_OPTIONS) -threads $(CHECK_THREADS)
