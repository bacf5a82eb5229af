registers 5136 parasitics {placement estimate}
late_min 180.0 late_max 220.0 late_mean 200.0 early_min 163.0 early_mean 181.0
macros {}
