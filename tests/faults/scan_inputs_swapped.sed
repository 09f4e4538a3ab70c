# the first flops of chains 3 and 4 take each other's scan input
s/\.SI(scan_in\[3\])/.SI(scan_in_swapped)/
s/\.SI(scan_in\[4\])/.SI(scan_in[3])/
s/\.SI(scan_in_swapped)/.SI(scan_in[4])/
