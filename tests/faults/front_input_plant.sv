module rvq_front_input_plant;

  string plant;

  // The first beat of a vector after reset is held bad for the one edge that stores it, and the
  // run stops before the next beat, which the bad state could fail again.
  task automatic plant_after_reset();
    @(posedge rvq_tb.dut.u_front.reset_n);
    do begin
      @(negedge rvq_tb.clk);
    end while (!(rvq_tb.dut.u_front.u_input.store && rvq_tb.dut.u_front.u_input.position == 3'd0));
    if (plant == "overlap") begin
      force rvq_tb.dut.u_front.u_input.write_enable = 1'b1;
      force rvq_tb.dut.u_front.u_input.hold_word = 2'd0;
    end else begin
      force rvq_tb.dut.u_front.u_input.slot_full = 4'hf;
    end
    $display("plant: %s at %0t", plant, $realtime);
    @(negedge rvq_tb.clk);
    release rvq_tb.dut.u_front.u_input.write_enable;
    release rvq_tb.dut.u_front.u_input.hold_word;
    release rvq_tb.dut.u_front.u_input.slot_full;
    @(negedge rvq_tb.clk);
    $display("plant: stopped");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) begin
      plant = "start";
    end

    // Every run starts the front end in both bad states, out of reset, as a random start can.
    // They last until the first edge, and the checks must not fire on them.
    force rvq_tb.dut.u_front.reset_n = 1'b1;
    force rvq_tb.dut.u_front.beat_valid = 1'b1;
    force rvq_tb.dut.u_front.u_input.discard = 1'b0;
    force rvq_tb.dut.u_front.u_input.position = 3'd0;
    force rvq_tb.dut.u_front.u_input.write_enable = 1'b1;
    force rvq_tb.dut.u_front.u_input.hold_word = 2'd0;
    force rvq_tb.dut.u_front.u_input.slot_full = 4'hf;
    @(negedge rvq_tb.clk);
    release rvq_tb.dut.u_front.reset_n;
    release rvq_tb.dut.u_front.beat_valid;
    release rvq_tb.dut.u_front.u_input.discard;
    release rvq_tb.dut.u_front.u_input.position;
    release rvq_tb.dut.u_front.u_input.write_enable;
    release rvq_tb.dut.u_front.u_input.hold_word;
    release rvq_tb.dut.u_front.u_input.slot_full;
    $display("plant: both bad states before reset");

    // overlap: a beat over the hold register; full: a beat into four full slots
    if (plant == "overlap" || plant == "full") begin
      plant_after_reset();
    end
  end

endmodule

bind rvq_tb rvq_front_input_plant u_plant ();
