# Every scan chain of S45 1.1 ends on core registers.
set scan_chain_ends core_clk

source [file dirname [file normalize [info script]]]/shift.sdc
