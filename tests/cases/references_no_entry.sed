# drop the reg_clk reference of the functional mode at the fast corner
/^func FF reg_clk /d
