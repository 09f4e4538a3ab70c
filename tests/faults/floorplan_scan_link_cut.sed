# the first flop of chain 3 taken off scan_in[3]
/^ *- scan_in\[3\] ( PIN scan_in\[3\] )/s/ ( [^ ]* SI )//
