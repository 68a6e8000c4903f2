# HOLD REPAIR
# By default the repair also pads ends that already meet the hold margin, which on this block added
# delay cells to nearly every RX input and lane buffer write-data path.
set hold_repair_options {-hold_missed_only}
