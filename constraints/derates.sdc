# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MACROS
# The SRAM macros have a typical Liberty view only, so their delays carry 10% each way instead of 5%.
# A session without a macro's view skips it, since an empty list would derate the whole design.
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
  }
}
