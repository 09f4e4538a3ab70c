# the scan enable of group 07's flop leaves the group's tie net and floats
/^ *- spare_g07_tie_lo /,/;$/s/ ( spare_g07_sdfh_0 SE )//
