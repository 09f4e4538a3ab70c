# out_beams[200] of the stage's pin file moved to y = 50.028 um, off the row of in_beams[200]
/^out_beams\[200\]	/s/	[-0-9.]*$/	50.0280/
