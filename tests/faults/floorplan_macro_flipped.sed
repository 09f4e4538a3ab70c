# the stage's u_even_a placed R0 instead of MY
/^ *- u_codebook\.u_even_a\.u_ram fakeram_256x64 /s/) FN ;$/) N ;/
