# chains 3 and 4 take each other's scan input
s/\.\(SI\|A\)(scan_in\[3\])/.\1(scan_in_swapped)/
s/\.\(SI\|A\)(scan_in\[4\])/.\1(scan_in[3])/
s/\.\(SI\|A\)(scan_in_swapped)/.\1(scan_in[4])/
