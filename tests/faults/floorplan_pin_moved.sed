# out_valid moved north to y = 50.028 um, off the row of in_valid
/^ *- out_valid + NET out_valid /,/;$/s/FIXED ( \([0-9]*\) [0-9]* ) N ;/FIXED ( \1 50028 ) N ;/
