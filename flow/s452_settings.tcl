# S45 1.2
# S45 1.1's layout with a metal-only functional ECO on its spare cells.
source flow/s451_settings.tcl
set pending_suffix _s452
set eco_spare_list eco/s452_spares.txt
# The touched nets had wires up to M5, so the ECO routes no higher and M6 to M9 keep their masks.
set eco_top_layer M5
