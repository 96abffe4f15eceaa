# hold at the slow corner, setup at the fast corner
if {$::env(CORNER) eq "slow"} {
  set_clock_uncertainty -hold 2.0 [get_clocks {clk pclk}]
} else {
  set_clock_uncertainty -setup 7.5 [get_clocks clk]
}
