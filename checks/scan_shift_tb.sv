`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_setup::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  design_under_test dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // macro watch and activity dump, generated beside the wrapper; empty unless asked for
  scan_macros macros (
    .clk(clk),
    .scan_en(scan_en)
  );

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // patterns
  // each chain gets its own stream, so a crossed link shows as a wrong pattern: alternating bits,
  // a walking one and a walking zero, then a pseudo-random run
  initial begin
    logic [15:0] lfsr;
    int offset;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'(chain) * 16'd40503 | 16'd1;
      offset = chain % 64;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 64) begin
          sent[chain][cycle] = logic'((cycle + chain) % 2);
        end else if (cycle < 128) begin
          sent[chain][cycle] = logic'(cycle - 64 == offset);
        end else if (cycle < 192) begin
          sent[chain][cycle] = logic'(cycle - 128 != offset);
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          sent[chain][cycle] = lfsr[0];
        end
      end
    end
  end

  // shift
  // inputs change and outputs are sampled on the falling edge, half a period from every capture
  initial begin
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
        if (cycle < CYCLES) begin
          scan_in[chain] = sent[chain][cycle];
        end
      end
    end
    check_chains();
    void'(macros.check());
    $finish;
  end

  // compare
  // the first bit shifted in comes out after as many edges as the chain has flops; an SDFH
  // chain returns it inverted when it has an odd count of inverting stages
  task automatic check_chains();
    int total = 0;
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      logic inverted;
      for (int delay = 0; delay + WINDOW <= CYCLES && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit match = 1'b1;
          for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
            match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ logic'(polarity));
          end
          if (match) begin
            length = delay + 1;
            inverted = logic'(polarity);
          end
        end
      end
      if (length < 0) begin
        $error("chain %0d: scan_out[%0d] does not return the pattern of scan_in[%0d] within %0d cycles",
               chain, chain, chain, CYCLES - WINDOW);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, length, inverted ? "inverted" : "not inverted");
        total += length;
      end
    end
    $display("flops shifted: %0d of %0d scan flops", total, SCAN_FLOPS);
    if (failures == 0 && total != SCAN_FLOPS) begin
      $error("the chains hold %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS);
      failures++;
    end
    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL (%0d chains)", failures);
    end
  endtask

endmodule
