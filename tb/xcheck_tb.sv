// Four-state reset check of the top
`timescale 1ns/1ps

module xcheck_tb #(
  parameter bit APPLY_CORE_RESET = 1'b1
);

  localparam real PERIOD = 0.943;

  logic clk;
  logic ctl_clk;
  logic tck;
  logic rst_n;
  logic axil_aresetn;
  logic trst_n;
  logic [7:0] fp_valid;
  logic [7:0] fp_ready;
  logic [511:0] fp_data;
  logic [7:0] res_valid;
  logic [1695:0] res_data;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [34:0] l2_req_addr;
  logic [5:0] l2_req_id;
  logic l2_rsp_valid;
  logic [5:0] l2_rsp_id;
  logic [255:0] l2_rsp_data;
  logic axil_awvalid;
  logic axil_awready;
  logic [7:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [7:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic tms;
  logic tdi;
  logic tdo;
  logic [67:0] scan_in;
  logic [67:0] scan_out;

  bharal_tlb dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .tck          (tck),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .trst_n       (trst_n),
    .fp_valid     (fp_valid),
    .fp_ready     (fp_ready),
    .fp_data      (fp_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_data  (l2_rsp_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  integer cycle = 0;
  integer errors = 0;
  integer core_reset_edges = 0;
  integer axil_reset_edges = 0;
  reg core_armed = 1'b0;
  reg axil_armed = 1'b0;
  reg tdo_armed = 1'b0;

  // Clocks, ctl_clk toggled in the same step as the rising clk edge
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever begin
      #20.0;
      tck = ~tck;
    end
  end

  // Judge the outputs of each domain once its reset has been held for its minimum length. An XOR
  // reduction finds X and Z, because Icarus returns a wrong $isunknown for some concatenations.
  always @(posedge clk) begin
    cycle = cycle + 1;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > 8) begin
      core_armed = 1'b1;
    end
    if (ctl_clk) begin
      axil_reset_edges = axil_aresetn ? 0 : axil_reset_edges + 1;
      if (axil_reset_edges > 4) begin
        axil_armed = 1'b1;
      end
    end
    if (core_armed && (^{fp_ready, res_valid, l2_req_valid}) === 1'bx) begin
      report($sformatf("fp_ready %b res_valid %b l2_req_valid %b", fp_ready, res_valid, l2_req_valid));
    end
    if (axil_armed && (^{axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}) === 1'bx) begin
      report($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    end
  end

  always @(posedge tck) begin
    if (tdo_armed && (^tdo) === 1'bx) begin
      report("tdo unknown while shifting");
    end
  end

  task report(input string text);
    begin
      errors = errors + 1;
      $display("[%0d] unknown output: %s", cycle, text);
      if (errors >= 10) begin
        $display("XCHECK FAIL: stopped at %0d unknown outputs", errors);
        $finish;
      end
    end
  endtask

  // L2 that answers every request five cycles later
  reg [5:0] answer_id [0:63];
  integer answer_due [0:63];
  integer answers = 0;

  always @(negedge clk) begin
    integer i;
    l2_rsp_valid = 1'b0;
    l2_rsp_id = 6'd0;
    l2_rsp_data = {8{32'h0100_0000 | cycle}};
    if (rst_n) begin
      for (i = 0; i < answers; i = i + 1) begin
        if (!l2_rsp_valid && answer_due[i] <= cycle) begin
          l2_rsp_valid = 1'b1;
          l2_rsp_id = answer_id[i];
          answer_due[i] = 32'h7FFF_FFFF;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      answers = 0;
    end else if (l2_req_valid === 1'b1 && l2_req_ready && answers < 64) begin
      answer_id[answers] = l2_req_id;
      answer_due[answers] = cycle + 5;
      answers = answers + 1;
    end
  end

  // Control port writes
  task axil_write(input [7:0] address, input [31:0] data);
    integer wait_edges;
    begin
      @(negedge clk);
      axil_awvalid = 1'b1;
      axil_awaddr = address;
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hF;
      wait_edges = 0;
      @(posedge ctl_clk);
      while (axil_awready !== 1'b1 && wait_edges < 2000) begin
        wait_edges = wait_edges + 1;
        @(posedge ctl_clk);
      end
      @(negedge clk);
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      wait_edges = 0;
      while (axil_bvalid !== 1'b1 && wait_edges < 4000) begin
        wait_edges = wait_edges + 1;
        @(posedge clk);
      end
      if (wait_edges >= 4000) begin
        $display("[%0d] write to %02h got no response", cycle, address);
      end
      @(negedge clk);
    end
  endtask

  task axil_read(input [7:0] address);
    integer wait_edges;
    begin
      @(negedge clk);
      axil_arvalid = 1'b1;
      axil_araddr = address;
      wait_edges = 0;
      @(posedge ctl_clk);
      while (axil_arready !== 1'b1 && wait_edges < 2000) begin
        wait_edges = wait_edges + 1;
        @(posedge ctl_clk);
      end
      @(negedge clk);
      axil_arvalid = 1'b0;
      @(posedge ctl_clk);
      @(posedge ctl_clk);
    end
  endtask

  // JTAG: IDCODE straight after a TAP reset
  task tap_step(input bit tms_value, input bit tdi_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
    end
  endtask

  task read_idcode;
    integer i;
    begin
      tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      tdo_armed = 1'b1;
      for (i = 0; i < 32; i = i + 1) begin
        tap_step(i == 31, 1'b0);
      end
      tdo_armed = 1'b0;
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  task wait_ready(input string when);
    integer wait_edges;
    begin
      wait_edges = 0;
      while (fp_ready !== 8'hFF && wait_edges < 1000) begin
        wait_edges = wait_edges + 1;
        @(posedge clk);
      end
      $display("[%0d] fp_ready %b %s", cycle, fp_ready, when);
    end
  endtask

  // One footprint in every slice: volume 1 misses, others are uncommitted
  task send_footprints(input [5:0] volume);
    integer s;
    begin
      @(negedge clk);
      for (s = 0; s < 8; s = s + 1) begin
        fp_valid[s] = 1'b1;
        fp_data[64*s +: 64] = {12'(s), 14'd31, 14'd31, 14'(63 + 64 * s), 4'd0, volume};
      end
      repeat (2) @(negedge clk);
      fp_valid = '0;
      repeat (40) @(posedge clk);
    end
  endtask

  task pulse_core_reset;
    begin
      @(negedge clk);
      #0.2;
      rst_n = 1'b0;
      #(8 * PERIOD);
      rst_n = 1'b1;
    end
  endtask

  initial begin
    fp_valid = '0;
    fp_data = '0;
    l2_req_ready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_in = '0;
    rst_n = APPLY_CORE_RESET ? 1'b0 : 1'b1;
    axil_aresetn = 1'b0;
    trst_n = 1'b0;
    $display("[0] four-state reset check%s", APPLY_CORE_RESET ? "" : " without a core reset");

    // Power-up reset
    #50.0;
    @(negedge clk);
    trst_n = 1'b1;
    axil_aresetn = 1'b1;
    rst_n = 1'b1;
    if (!APPLY_CORE_RESET) begin
      core_armed = 1'b1;
    end
    $display("[%0d] resets released, outputs judged from here", cycle);
    wait_ready("after power-up");

    // Traffic, a commit of 128 x 128 x 64 texels in 32 x 32 x 16 tiles, a miss and a register read
    send_footprints(6'd9);
    axil_write(8'h00, 32'h0000_865B);
    axil_write(8'h04, 32'h0000_1000);
    axil_write(8'h0C, 32'h001F_C07F);
    axil_write(8'h10, 32'h0000_003F);
    axil_write(8'h20, 32'd1);
    send_footprints(6'd1);
    axil_read(8'h28);
    read_idcode;
    $display("[%0d] traffic, commit and IDCODE done", cycle);

    // Each reset alone
    axil_aresetn = 1'b0;
    #(8 * PERIOD);
    axil_aresetn = 1'b1;
    axil_read(8'h00);
    $display("[%0d] control port reset done", cycle);

    pulse_core_reset;
    wait_ready("after core reset");
    send_footprints(6'd1);

    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    read_idcode;
    $display("[%0d] TAP reset done", cycle);

    // All together
    rst_n = APPLY_CORE_RESET ? 1'b0 : 1'b1;
    axil_aresetn = 1'b0;
    trst_n = 1'b0;
    #(8 * PERIOD);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    #32.0;
    trst_n = 1'b1;
    wait_ready("after all resets");
    send_footprints(6'd1);
    repeat (20) @(posedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
