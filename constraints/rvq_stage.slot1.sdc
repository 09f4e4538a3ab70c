# first slot
# the front end drives beam 0 with error 0 and path 0, and beams 1 to 3 with residual 0, error all ones
# and path 0, so in the first slot these inputs are constants. The lanes of beams 1 to 3 then compute
# equal distances, and the timer counts the pre-sort gates that compare them as inputs that switch
# together, which makes those gates slower than in the other slots. Repair reads this file over the
# functional constraints.
set beam_width 116
foreach {beams low high value} {
  {0}     64  83 0
  {0}     84 115 0
  {1 2 3}  0  63 0
  {1 2 3} 64  83 1
  {1 2 3} 84 115 0
} {
  foreach beam $beams {
    for {set bit $low} {$bit <= $high} {incr bit} {
      set_case_analysis $value [get_ports "in_beams\[[expr {$beam * $beam_width + $bit}]\]"]
    }
  }
}
