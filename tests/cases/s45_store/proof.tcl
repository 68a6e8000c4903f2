# STORE DESIGNS
yosys read_verilog -sv $::env(STORE_WORK)/gold.sv $::env(STORE_WORK)/fakeram_256x128.sv
yosys rename sram_256x128 gold
yosys read_verilog -sv $::env(STORE_WORK)/$::env(STORE_GATE) $::env(STORE_WORK)/fakeram_256x64.sv
yosys rename sram_256x128 gate
yosys hierarchy -check
yosys proc
yosys opt_expr
yosys opt_clean
yosys flatten
yosys delete fakeram_256x128 fakeram_256x64
yosys memory -nomap
yosys memory_map
yosys opt_clean

# MATCHED STATE
# Each word of the 256x128 gets the names of the two 256x64 words that should hold its halves, so
# that every memory bit of one design is matched to one of the other.
yosys cd gold
for {set word 0} {$word < 256} {incr word} {
  yosys add -wire "u_low.mem\[$word\]" 64
  yosys connect -nomap -set "u_low.mem\[$word\]" "u_macro.mem\[$word\]\[63:0\]"
  yosys add -wire "u_high.mem\[$word\]" 64
  yosys connect -nomap -set "u_high.mem\[$word\]" "u_macro.mem\[$word\]\[127:64\]"
}
yosys cd ..

# PROOF
# Each matched bit and output is proved one clock deep with every other matched signal equal, which
# is an induction over the whole state.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys equiv_status -assert
