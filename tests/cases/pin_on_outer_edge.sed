# Move fwd_in_data[0] from the spine edge to the outer edge
/^    - fwd_in_data\[0\] + NET/,/FIXED/ s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 42 \1 )/
