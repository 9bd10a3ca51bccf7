# VDD strap on M7 up the middle of the spine
# VSS pad on M7 over its first M6 stack, wider than any via landing

/^ *- VDD / { net = "VDD" }
/^ *- VSS / { net = "VSS" }
/^END SPECIALNETS/ { net = "" }

net == "VDD" && /\+ ROUTED / && !strap {
    print
    print "      NEW M7 544 + SHAPE STRIPE ( 145584 0 ) ( 145584 663120 )"
    strap = 1
    next
}

net == "VSS" && / via6_7_/ && !pad {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") {
            x = $(i + 1)
            y = $(i + 2)
            break
        }
    }
    print
    printf "      NEW M7 2000 + SHAPE STRIPE ( %d %d ) ( %d %d )\n", x - 1000, y, x + 1000, y
    pad = 1
    next
}

{ print }
