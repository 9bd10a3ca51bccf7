# Move the first reg_clk flop to the head of chain 0
/^chain / { chain = $2; clock = $5 }
clock == "reg_clk" && /^  / && moved == "" { moved = $0; next }
{ lines[++count] = $0 }
END {
  for (line = 1; line <= count; line++) {
    print lines[line]
    if (lines[line] ~ /^chain 0 /) {
      print moved
    }
  }
}
