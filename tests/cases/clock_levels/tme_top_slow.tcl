registers 1400 parasitics {placement estimate}
late_min 660.0 late_max 740.0 late_mean 700.0 early_min 600.0 early_mean 633.3
macros {
  u_arbiter/clk {550.0 497.6}
  u_bank0/clk {500.0 452.4}
  u_bank1/clk {500.0 452.4}
  u_bank2/clk {500.0 452.4}
  u_bank3/clk {500.0 452.4}
}
credit {
  {top u_bank0} 30.0 {top u_bank1} 30.0 {top u_bank2} 30.0 {top u_bank3} 30.0 {top u_arbiter} 30.0
  {u_bank0 u_arbiter} 30.0 {u_bank1 u_arbiter} 30.0 {u_bank2 u_arbiter} 30.0 {u_bank3 u_arbiter} 30.0
}
