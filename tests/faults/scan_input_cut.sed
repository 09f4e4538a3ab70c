# the first flop of chain 3 shifts in a constant instead of scan_in[3]
s/\.SI(scan_in\[3\])/.SI(1'b0)/
