run,date,commit,stage,tables,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
synth_t1,2026-12-22,dfe8b58,synthesis,1,44540,16566.7,-147.8,-16318.9,,,,"ideal clocks and fan-out wires; layout estimate -15 ps on core_clk"
synth_t2,2026-12-22,dfe8b58,synthesis,2,42522,16339.6,-25.2,-3160.6,,,,"ideal clocks and fan-out wires; layout estimate -23 ps on core_clk; equivalent to the RTL"
synth_t3,2026-12-22,dfe8b58,synthesis,3,43035,16483.9,-79.7,-20581.9,,,,"ideal clocks and fan-out wires; layout estimate -2 ps on core_clk"
