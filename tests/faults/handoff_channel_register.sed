# a register in the channel between stage 1 and stage 2 on every handoff signal, so that the
# handoff into stage 2 takes one cycle more while the results stay the same
/^  rvq_stage u_stage2 (/i\
  logic [463:0] channel_beams;\
  logic         channel_start;\
  logic         channel_valid;\
  logic         channel_first;\
  logic         channel_kv;\
  logic         channel_set;\
  logic [15:0]  channel_scale;\
\
  always_ff @(posedge clk) begin\
    channel_beams <= beams[1];\
    channel_start <= start[1];\
    channel_valid <= valid[1];\
    channel_first <= first[1];\
    channel_kv <= kv[1];\
    channel_set <= set[1];\
    channel_scale <= scale[1];\
  end\

/^  rvq_stage u_stage2 (/,/^  );/{
  s/\.in_beams(beams\[1\])/.in_beams(channel_beams)/
  s/\.in_start(start\[1\])/.in_start(channel_start)/
  s/\.in_valid(valid\[1\])/.in_valid(channel_valid)/
  s/\.in_first(first\[1\])/.in_first(channel_first)/
  s/\.in_kv(kv\[1\])/.in_kv(channel_kv)/
  s/\.in_set(set\[1\])/.in_set(channel_set)/
  s/\.in_scale(scale\[1\])/.in_scale(channel_scale)/
}
