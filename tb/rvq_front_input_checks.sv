module rvq_front_input_checks (
  input logic       clk,
  input logic       reset_n,
  input logic       store,
  input logic       write_enable,
  input logic       hold_finish,
  input logic [5:0] free_beats
);

  // The checks start at the first edge that samples reset low. Before that edge a random start
  // state can hold any value, and the gate simulation of the top runs this module from one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // input store
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && store) begin
      assert (!write_enable || hold_finish)
        else $error("front end input store: a beat arrived while the hold register still writes the one before");
      assert (free_beats != 6'd0)
        else $error("front end input store: a beat arrived with no free beat left in the store");
    end
  end

endmodule

bind rvq_front_input rvq_front_input_checks u_input_checks (.*);
