`timescale 1ns / 1ps

module reset_state_tb;
  import reset_setup::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CONTROLS-1:0] controls;

  design_under_test dut (
    .clk(clk),
    .rst_n(rst_n),
    .controls(controls)
  );

  always #5 clk = ~clk;

  // every register starts unknown; reset is held for exactly the minimum count of edges
  initial begin
    int unknown [CONTROLS];
    int first [CONTROLS];
    int failures;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s = %b at the last edge of reset", NAMES[index], controls[index]);
      unknown[index] = 0;
    end

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first[index] = cycle;
          end
          unknown[index]++;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        $error("%s is unknown %0d cycles after reset, and in %0d of the %0d cycles checked",
               NAMES[index], first[index], unknown[index], CHECK_CYCLES);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("reset state: PASS");
    end else begin
      $display("reset state: FAIL (%0d outputs unknown)", failures);
    end
    $finish;
  end

endmodule
