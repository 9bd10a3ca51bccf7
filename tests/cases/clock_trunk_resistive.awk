# Bad input: the clock trunk from the spine centre made 50 times as resistive, as a thin layer would draw it

BEGIN {
    factor = 50
}

# find the trunk's index in the name map
/^\*NAME_MAP/ {
    in_map = 1
}
/^\*(PORTS|D_NET)/ {
    in_map = 0
}
in_map && $2 == "clk_centre_out" {
    trunk = $1
}

# scale the resistors of the trunk's net
/^\*D_NET/ {
    in_trunk = ($2 == trunk || $2 == "clk_centre_out")
    in_res = 0
}
in_trunk && /^\*RES/ {
    in_res = 1
    scaled_nets++
    print
    next
}
/^\*END/ {
    in_trunk = 0
    in_res = 0
}
in_res && NF == 4 {
    $4 = $4 * factor
}

{
    print
}

END {
    if (scaled_nets != 1) {
        print "clock_trunk_resistive.awk: trunk net not found" > "/dev/stderr"
        exit 1
    }
}
