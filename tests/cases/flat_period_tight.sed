# Bad input: the core clock tightened to 700 ps, which no routed layout of the design meets at the slow corner
s/^    set clk_period 889$/    set clk_period 700/
