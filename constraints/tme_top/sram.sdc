# SRAM DERATE
# The SRAMs are seen only when the top is read flat with its partitions.
# fakeram_256x128 has a typical view only, so it takes twice the cells' derate.
if {[llength [get_lib_cells -quiet */fakeram_256x128]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}
