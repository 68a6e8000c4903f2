# CLOCK TREE
# The tree builder spends skew on timing unless a bound is given.
set clock_tree_options [list -max_skew $clock_max_skew]

# HOLD REPAIR
# By default the repair also pads ends that already meet the hold margin, which on this block added
# delay cells to nearly every RX input and lane buffer write-data path.
set hold_repair_options {-hold_missed_only}

proc keep_for_hold_repair {cells} {
  set_hold_only $cells
}

# ECO
# Repairs on the routed database move no cells, and its first extraction times the nets that an
# edit left without wires.
set eco_repair_options {-skip_cell_moves}
set open_net_extraction_options {-allow_connection_faults}

# TRIAL ROUTE
set trial_route_options [list -droute_time_limit $trial_route_seconds]
