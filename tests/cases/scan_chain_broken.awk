# Leave the scan input of the hundredth scan flop open
/\.SI\(/ && ++flops == 100 { sub(/\.SI\([^)]*\)/, ".SI()") }
{ print }
