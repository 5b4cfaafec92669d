// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real TCK_HALF_NS = 20.0;
  localparam int PATTERN = LONGEST + 32;
  localparam int SHIFTS = PATTERN + LONGEST;
  localparam int PROGRESS = 200;

  localparam bit [3:0] IR_TEST_CTRL = 4'b0010;
  localparam bit [1:0] MODE_SHIFT = 2'b01;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

`ifdef SCAN_TOP
  localparam int PORTS = 68;

  logic ctl_clk = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  bharal_tlb dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .tck          (tck),
    .rst_n        (rst_n),
    .axil_aresetn (rst_n),
    .trst_n       (trst_n),
    .fp_valid     (8'h0),
    .fp_ready     (),
    .fp_data      (512'h0),
    .res_valid    (),
    .res_data     (),
    .l2_req_valid (),
    .l2_req_ready (1'b0),
    .l2_req_addr  (),
    .l2_req_id    (),
    .l2_rsp_valid (1'b0),
    .l2_rsp_id    (6'h0),
    .l2_rsp_data  (256'h0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  (8'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  (8'h0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   (),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  localparam int PORTS = 8;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  tlb_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fp_valid    (1'b0),
    .fp_ready    (),
    .fp_data     (64'h0),
    .res_valid   (),
    .res_data    (),
    .mreq_valid  (),
    .mreq_addr   (),
    .mreq_id     (),
    .mreq_credit (1'b0),
    .bc_valid    (1'b0),
    .bc_op       (2'h0),
    .bc_id       (3'h0),
    .bc_vol      (6'h0),
    .bc_seq      (1'b0),
    .bc_data     (256'h0),
    .bc_done     (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   ()
  );
`endif

  bit sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int mode_errors = 0;

  // ------------------------------------------------------------------
  // TAP access

`ifdef SCAN_TOP
  // Present TMS and TDI while TCK is low and take TDO just before the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS - 1.0);
    tdo_value = tdo;
    #1.0;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_move(bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  // Shift a register from Run-Test/Idle and return to it, least significant bit first
  task automatic tap_shift(bit instruction, int length, bit [31:0] value, output bit [31:0] captured);
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      bit out_bit;
      tap_step(i == length - 1, value[i], out_bit);
      captured[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Reset the TAP, write shift mode to TEST_CTRL and read it back
  task automatic enter_shift_mode();
    bit [31:0] captured;
    #(TCK_HALF_NS);
    trst_n = 1'b0;
    #(2 * TCK_HALF_NS);
    trst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_shift(1'b1, 4, 32'(IR_TEST_CTRL), captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("FAIL: instruction register captured %04b, expected 0001", captured[3:0]);
      mode_errors++;
    end

    // Write the mode twice: the second scan captures the value that the first put in force
    tap_shift(1'b0, 2, 32'(MODE_SHIFT), captured);
    tap_shift(1'b0, 2, 32'(MODE_SHIFT), captured);
    if (captured[1:0] !== MODE_SHIFT) begin
      $display("FAIL: TEST_CTRL reads %02b after writing %02b", captured[1:0], MODE_SHIFT);
      mode_errors++;
    end
    $display("TEST_CTRL %02b: shift mode through the TAP", captured[1:0]);
  endtask
`else
  task automatic enter_shift_mode();
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(PERIOD_NS);
    $display("test_mode and scan_en high on the slice ports");
  endtask
`endif

  // ------------------------------------------------------------------
  // Pattern

  bit [31:0] pattern_state [CHAINS];

  function automatic bit next_bit(int chain);
    pattern_state[chain] ^= pattern_state[chain] << 13;
    pattern_state[chain] ^= pattern_state[chain] >> 17;
    pattern_state[chain] ^= pattern_state[chain] << 5;
    return pattern_state[chain][0];
  endfunction

  // ------------------------------------------------------------------
  // Check

  function automatic bit expected(int chain, int shift);
    return sent[chain][shift - chain_flops[chain]] ^ bit'(chain_flops[chain] % 2);
  endfunction

  // Look for the delay and polarity that the output follows instead, for the report
  function automatic string diagnose(int chain);
    int unknown;
    int ones;
    unknown = 0;
    ones = 0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      logic value;
      value = seen[chain][shift];
      unknown += (value !== 1'b0 && value !== 1'b1);
      ones += (value === 1'b1);
    end
    if (unknown == SHIFTS) begin
      return "output unknown throughout";
    end
    if (ones == 0 && unknown == 0) begin
      return "output stuck at 0";
    end
    if (ones == SHIFTS) begin
      return "output stuck at 1";
    end
    for (int delay = 0; delay <= SHIFTS - 32; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit fits;
        int last;
        fits = 1'b1;
        last = delay + PATTERN < SHIFTS ? delay + PATTERN : SHIFTS;
        for (int shift = delay; shift < last && fits; shift++) begin
          fits = (seen[chain][shift] === (sent[chain][shift - delay] ^ bit'(invert)));
        end
        if (fits) begin
          return $sformatf("output follows the input after %0d shifts%s", delay, invert ? ", inverted" : "");
        end
      end
    end
    return "output follows no delay of the input";
  endfunction

  // ------------------------------------------------------------------
  // Shift

  initial begin
    int failed;
    int bits;
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0F0F);
    end
    $display("%0d chains, longest %0d flops: a %0d-bit pattern in %0d shifts at %0.1f ns", CHAINS, LONGEST,
             PATTERN, SHIFTS, PERIOD_NS);

    enter_shift_mode();

    // Drive each bit while the clock is low and take the outputs just before the rising edge
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = next_bit(chain);
        scan_in[chain_port[chain]] = sent[chain][shift];
      end
      #(PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain_port[chain]];
      end
      #1.0;
      clk = 1'b1;
`ifdef SCAN_TOP
      ctl_clk = 1'b1;
`endif
      #(PERIOD_NS / 2);
      clk = 1'b0;
`ifdef SCAN_TOP
      ctl_clk = 1'b0;
`endif
      if ((shift + 1) % PROGRESS == 0) begin
        $display("shift %0d of %0d", shift + 1, SHIFTS);
        $fflush;
      end
    end

    // Compare each chain over the whole pattern
    failed = 0;
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lost;
      int first;
      lost = 0;
      first = -1;
      for (int shift = chain_flops[chain]; shift < chain_flops[chain] + PATTERN; shift++) begin
        if (seen[chain][shift] !== expected(chain, shift)) begin
          lost++;
          if (first < 0) begin
            first = shift;
          end
        end
      end
      bits += PATTERN;
      if (lost == 0) begin
        $display("chain %2d %-18s scan_in[%0d] -> scan_out[%0d]: flops %0d, latches %0d, %0d bits, pass", chain,
                 chain_name[chain], chain_port[chain], chain_port[chain], chain_flops[chain], chain_latches[chain],
                 PATTERN);
      end else begin
        failed++;
        $display("chain %2d %-18s scan_in[%0d] -> scan_out[%0d]: flops %0d, latches %0d, %0d of %0d bits lost, first at shift %0d, %s: FAIL",
                 chain, chain_name[chain], chain_port[chain], chain_port[chain], chain_flops[chain],
                 chain_latches[chain], lost, PATTERN, first, diagnose(chain));
      end
    end

    if (failed == 0 && mode_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits", CHAINS, bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains lost bits, %0d mode errors", failed, CHAINS, mode_errors);
    end
    $finish;
  end

endmodule
