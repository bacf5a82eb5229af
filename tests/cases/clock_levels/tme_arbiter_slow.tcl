registers 2636 parasitics {placement estimate}
late_min 135.0 late_max 165.0 late_mean 150.0 early_min 122.0 early_mean 135.7
macros {}
