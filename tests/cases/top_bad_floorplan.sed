# east partition of row 1 left unmirrored
s/^\( *- u_stage1 adf_stage + [A-Z]* ( [0-9]* [0-9]* )\) FN /\1 N /
# row 2 raised, so the first channel exceeds 10 um
s/^\( *- u_stage[23] adf_stage + [A-Z]* ( [0-9]* \)155520 )/\1160000 )/
# operand pin of stage 0 on M5 at the west edge
/^ *- op_data\[0\] + NET/,/FIXED/s/LAYER M4/LAYER M5/
