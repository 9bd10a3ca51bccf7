# End chain 24 on the first stage of the done synchronizer
BEGIN { RS = ";" }
FNR == NR {
    if ($0 ~ /\.Y\(scan_out\[24\]\)/ && match($0, /\.A\([^)]*\)/)) {
        chain_end = substr($0, RSTART + 3, RLENGTH - 4)
    }
    if ($0 ~ /u_done_sync\.first_stage/ && match($0, /\.QN\([^)]*\)/)) {
        first_stage = substr($0, RSTART + 4, RLENGTH - 5)
    }
    next
}
/\.Y\(scan_out\[24\]\)/ { sub(/\.A\([^)]*\)/, ".A(" first_stage ")") }
/u_done_sync\.first_stage/ {
    sub(/DFFHQNx[0-9]+_ASAP7_75t_R/, "SDFHx1_ASAP7_75t_R")
    sub(/\.QN\([^)]*\)/, "&,\n    .SE(scan_en),\n    .SI(" chain_end ")")
}
{ printf "%s%s", (FNR > 1 ? ";" : ""), $0 }
