`timescale 1ns / 1ps

module scan_exit_tb;
  import exit_setup::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic m_axis_tvalid;

  logic capture = 1'b0;
  int capture_edge = 0;

  design_under_test dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid)
  );

  exit_access access ();

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (capture) begin
      capture_edge <= capture_edge + 1;
    end
  end

  // rst_n stays low from the start, through both loads and the capture edges of the reset
  initial begin
    int register_failures;
    int changed;
    int macros_changed;
    int unknown_total;

    if (!PRELOAD_AFTER_SHIFT) begin
      access.preload();
    end

    // loads
    // inputs change on the falling edge, half a period from every shift edge
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = FIRST_LOAD[cycle];
    end
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = LAST_LOAD[cycle];
    end
    @(negedge clk);

    access.check_registers(register_failures);
    if (register_failures == 0) begin
      $display("registers: as loaded");
    end else begin
      $display("registers: %0d differ from the map after the last load", register_failures);
    end

    // capture in reset
    // a netlist without the macros' scan gating writes them while it shifts, so there they are filled only now
    if (PRELOAD_AFTER_SHIFT) begin
      access.preload();
    end
    scan_en = 1'b0;
    scan_in = '0;
    capture = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // outcome
    access.compare(changed, macros_changed);
    unknown_total = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (access.unknown[macro] > 0) begin
        $display("capture edges with unknown enables at %s: %0d", MACRO_NAMES[macro], access.unknown[macro]);
      end
      unknown_total += access.unknown[macro];
    end
    $display("capture edges: %0d in reset, %0d after it", RESET_CYCLES, IDLE_CYCLES);
    $display("ports after reset: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid);
    $display("scan exit: %0d of %0d words changed in %0d macros", changed, MACROS * 256, macros_changed);
    if (register_failures == 0 && unknown_total == 0 && changed == 0 && s_axis_tready === 1'b1 && m_axis_tvalid === 1'b0) begin
      $display("scan exit: PASS");
    end else begin
      $error("scan exit: FAIL");
    end
    $finish;
  end

endmodule
