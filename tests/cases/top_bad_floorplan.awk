# east partition of row 1 left unmirrored
/^ *- u_stage1 adf_stage / { sub(/ FN /, " N ") }

# row 2 raised by 6 um, so the first channel exceeds 10 um
/^ *- u_stage[23] adf_stage / {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") {
            $(i + 2) = $(i + 2) + 6000
            break
        }
    }
    $0 = "    " $0
}

# operand pin of stage 0 on M5 at the west edge
/^ *- op_data\[0\] [+] NET/ { in_pin = 1 }
in_pin && /LAYER M[46] / { sub(/LAYER M[46] /, "LAYER M5 "); in_pin = 0 }

{ print }
