# Leave every cell's VDD pin off the VDD net
s/^\(    - VDD ( PIN VDD )\) ( \* VDD )/\1/
