# name a register that the design does not hold as the clk reference at the fast corner
s|^\(func FF clk \).*|\1u_station3.u_fields.no_such_register/CLK|
