# chain 3 shifts in a constant instead of scan_in[3]
s/\.\(SI\|A\)(scan_in\[3\])/.\1(1'b0)/
