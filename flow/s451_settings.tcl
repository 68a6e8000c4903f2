# S45 1.1
# S45's function and floorplan, with balanced scan chains, spare cells and a larger hold margin.
source flow/s45_settings.tcl
set limits_file signoff/oloron_atcam_s45.limits.toml
set pending_suffix _s451
set sdc constraints/func_s451.sdc
set mode_constraints {func constraints/func_s451.sdc shift constraints/shift_s451.sdc}

# SCAN
# Chains cross from a lane, TX or ring segment into a core segment through a lockup latch.
set scan_plan balanced
set scan_lockup DLLx1_ASAP7_75t_R

# SPARE CELLS
set spare_kit {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_band_pitch 30
set spare_column_height 48
set spare_reach 40
set spare_reference_area 6487.8 ;# synthesized cell area in um2, macros excluded

# HOLD
# The chip's flat timing has read hold inside a block 4 to 6 ps worse than the block's own sign-off,
# so sign-off must read at least 6 ps. Its extraction read an RX input's hold at SS 7.2 ps below the
# flow's (less capacitance on the delay cell's output, the capture clock 1.9 ps later), so the routed
# repair aims at 15 ps, and runs wherever hold is below that, not only where it fails.
set hold_margin 15
set eco_hold_margin 15
set eco_hold_trigger $eco_hold_margin
