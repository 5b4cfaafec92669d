// TAP test controls under register skew
`timescale 1ns / 1ps

module jtag_tap_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real TCK_PERIOD = 40.0;
  localparam real SKEW = 1.5 * CLK_PERIOD;
  localparam bit [3:0] IR_TEST_CTRL = 4'b0010;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic        bist_request;
  logic        bist_start_toggle;

  int errors = 0;
  int skews = 0;
  int clk_checks = 0;
  bit watching = 1'b0;
  bit [1:0] previous = 2'b00;
  bit skewing = 1'b0;

  jtag_tap dut (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (1'b0),
    .bist_fail         (72'h0)
  );

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  // Skew between the two flops of the test control register
  // Both bits change on one tck edge, or at once on trst_n. Bit 0 is taken to settle SKEW ahead of
  // bit 1, so that a decode of the register would show the value between them at a clk edge.
  always @(dut.test_ctrl_q) begin
    bit [1:0] settled;
    settled = dut.test_ctrl_q;
    if (!skewing && (settled ^ previous) == 2'b11) begin
      skewing = 1'b1;
      skews++;
      force dut.test_ctrl_q = {previous[1], settled[0]};
      #(SKEW);
      force dut.test_ctrl_q = settled;
      release dut.test_ctrl_q;
      skewing = 1'b0;
    end
    if (!skewing) begin
      previous = dut.test_ctrl_q;
    end
  end

  // Check both outputs at every clk edge while only 00 and 11 are written
  always @(posedge clk) begin
    if (watching) begin
      clk_checks++;
      if (test_mode !== 1'b0 || scan_en !== 1'b0) begin
        errors++;
        $display("[%0.3f ns] ERROR test_mode %b scan_en %b with the register at %02b", $realtime, test_mode, scan_en,
                 dut.test_ctrl_q);
      end
    end
  end

  task automatic step(bit tms_value, bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(bit [3:0] instruction);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i]);
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic write_control(bit [1:0] value);
    shift_ir(IR_TEST_CTRL);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, value[0]);
    step(1'b1, value[1]);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    repeat (2) step(1'b0, 1'b0);
  endtask

  task automatic expect_controls(bit mode_value, bit enable_value, string when);
    if (test_mode !== mode_value || scan_en !== enable_value) begin
      errors++;
      $display("[%0.3f ns] ERROR %s: test_mode %b scan_en %b, expected %b %b", $realtime, when, test_mode, scan_en,
               mode_value, enable_value);
    end else begin
      $display("[%0.3f ns] %s: test_mode %b scan_en %b", $realtime, when, test_mode, scan_en);
    end
  endtask

  initial begin
    $display("[0.000 ns] jtag_tap_tb: test control register skew %0.3f ns, clk %0.3f ns", SKEW, CLK_PERIOD);
    #(2.0 * TCK_PERIOD);
    trst_n = 1'b1;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);

    // BIST entered and left by Update-DR, three times
    watching = 1'b1;
    for (int round = 0; round < 3; round++) begin
      write_control(2'b11);
      if (!bist_request) begin
        errors++;
        $display("[%0.3f ns] ERROR no BIST request after TEST_CTRL 11", $realtime);
      end
      write_control(2'b00);
    end
    $display("[%0.3f ns] BIST entered and left by Update-DR three times", $realtime);

    // BIST left by trst_n
    write_control(2'b11);
    @(negedge tck);
    #(7.3);
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    $display("[%0.3f ns] BIST left by trst_n", $realtime);

    // BIST left by Test-Logic-Reset through TMS
    write_control(2'b11);
    repeat (5) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    $display("[%0.3f ns] BIST left by Test-Logic-Reset", $realtime);
    repeat (4) @(posedge clk);
    watching = 1'b0;

    // Shift and capture still reach the outputs
    write_control(2'b01);
    expect_controls(1'b1, 1'b1, "shift");
    write_control(2'b10);
    expect_controls(1'b1, 1'b0, "capture");
    write_control(2'b00);
    expect_controls(1'b0, 1'b0, "functional");

    if (skews < 8) begin
      errors++;
      $display("[%0.3f ns] ERROR %0d skewed changes of both bits, expected 8", $realtime, skews);
    end
    $display("[%0.3f ns] jtag_tap_tb: %0d skewed changes, %0d clk edges checked, %0d errors", $realtime, skews,
             clk_checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
