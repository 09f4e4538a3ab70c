# a logic cell moved to x = 130 um, over 40 um east of the die and so of every group
/^ *- u_codebook\.u_even_a\.eco_ce_in_gate /s/PLACED ( [0-9]* [0-9]* )/PLACED ( 130000 60000 )/
