# DESIGN RULES
estimate_parasitics -placement
repair_design

# SETUP
# Clocks are still ideal here, so hold is reported and left to the steps behind the tree.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

