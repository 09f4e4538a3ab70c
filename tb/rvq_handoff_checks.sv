module rvq_handoff_checks (
  input logic       clk,
  input logic [4:0] sender_reset_n,
  input logic [4:0] receiver_reset_n,
  input logic [4:0] list_load,
  input logic [4:0] difference_load
);

  localparam int BOUNDARIES = 5;
  localparam int HANDOFF_CYCLES = 4;

  localparam string NAMES [BOUNDARIES] = '{
    "front end to stage 1",
    "stage 1 to stage 2",
    "stage 2 to stage 3",
    "stage 3 to stage 4",
    "stage 4 to the packer"
  };

  int cycle = 0;
  int loaded [BOUNDARIES][$];
  int handoffs [BOUNDARIES];
  int shortest [BOUNDARIES];
  int longest [BOUNDARIES];
  int wrong [BOUNDARIES];
  int unmatched [BOUNDARIES];

  initial begin
    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      handoffs[boundary] = 0;
      shortest[boundary] = 0;
      longest[boundary] = 0;
      wrong[boundary] = 0;
      unmatched[boundary] = 0;
    end
  end

  // Loads are sampled at the falling edge, where every register of the netlist has settled, and
  // each counts for the rising edge that follows.
  always @(negedge clk) begin
    int cycles;
    cycle = cycle + 1;
    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      if (list_load[boundary] === 1'b1) begin
        loaded[boundary].push_back(cycle);
      end
      if (difference_load[boundary] === 1'b1) begin
        if (loaded[boundary].size() == 0) begin
          unmatched[boundary]++;
          $error("handoff %s: first difference register loaded with no final list before it", NAMES[boundary]);
        end else begin
          cycles = cycle - loaded[boundary].pop_front();
          if (handoffs[boundary] == 0 || cycles < shortest[boundary]) begin
            shortest[boundary] = cycles;
          end
          if (handoffs[boundary] == 0 || cycles > longest[boundary]) begin
            longest[boundary] = cycles;
          end
          handoffs[boundary]++;
          if (cycles != HANDOFF_CYCLES) begin
            wrong[boundary]++;
            $error("handoff %s took %0d cycles, specified %0d", NAMES[boundary], cycles, HANDOFF_CYCLES);
          end
        end
      end

      // a reset on either side cuts the handoffs in flight
      if (sender_reset_n[boundary] !== 1'b1 || receiver_reset_n[boundary] !== 1'b1) begin
        loaded[boundary].delete();
      end
    end
  end

  final begin
    bit passed;
    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      unmatched[boundary] += loaded[boundary].size();
      passed = handoffs[boundary] > 0 && wrong[boundary] == 0 && unmatched[boundary] == 0;
      $display("handoff %s: %0d subvectors, %0d to %0d cycles, %0d unmatched loads, %s", NAMES[boundary],
               handoffs[boundary], shortest[boundary], longest[boundary], unmatched[boundary], passed ? "pass" : "FAIL");
    end
  end

endmodule
