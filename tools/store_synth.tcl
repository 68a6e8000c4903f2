lassign $argv out
set sources [lrange $argv 1 end]
file mkdir $out

# LIBRARIES
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $nldm/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $nldm/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

# STORE FROM ITS MACRO MODELS
# The two 256x64 models are built as registers, so that the checker compares every memory bit.
set_memory_limit 16384
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top sram_256x128 $sources
synthesize -effort low -stages $out/stages
write_netlist $out/gate.v
