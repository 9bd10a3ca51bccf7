# Swap the top scan inputs of chains 1 and 2 at their port buffers
s/\.A(scan_in\[1\])/.A(swapped_scan_in_2)/
s/\.A(scan_in\[2\])/.A(scan_in[1])/
s/\.A(swapped_scan_in_2)/.A(scan_in[2])/
