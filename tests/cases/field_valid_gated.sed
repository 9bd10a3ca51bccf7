# Load each field valid through its own clock gate, without reset
/^\/\/ Load field valids every cycle/,/^end$/d
s/^\( *\)data <= data_in\[f\*FIELD_W +: FIELD_W\];/&\n\1valid_out[f] <= valid_in[f];/
