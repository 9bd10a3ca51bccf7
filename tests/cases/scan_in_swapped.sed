# Swap the scan inputs of chains 1 and 2
s/\.SI(scan_in\[1\])/.SI(swapped_scan_in_2)/
s/\.SI(scan_in\[2\])/.SI(scan_in[1])/
s/\.SI(swapped_scan_in_2)/.SI(scan_in[2])/
