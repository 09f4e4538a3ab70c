# chain 3 taken off scan_in[3], whether the port drives the first flop or its input buffer
/^ *- scan_in\[3\] ( PIN scan_in\[3\] )/s/ ( [^ ]* \(SI\|A\) )//
