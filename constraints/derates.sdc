# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late  -net_delay 1.05
