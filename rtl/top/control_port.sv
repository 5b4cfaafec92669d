// AXI4-Lite control port
module control_port (
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         port_reset_n,
  input  logic         test_mode,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic         command_request,
  output logic         command_commit,
  output logic [5:0]   command_volume,
  output logic [255:0] staged_descriptor,
  input  logic         command_ack,
  input  logic         sequencer_busy,
  input  logic         core_ready,
  input  logic         core_reset
);

  localparam logic [7:0] ADDR_COMMIT     = 8'h20;
  localparam logic [7:0] ADDR_INVALIDATE = 8'h24;
  localparam logic [7:0] ADDR_STATUS     = 8'h28;
  localparam logic [1:0] RESP_OKAY       = 2'b00;
  localparam logic [1:0] RESP_SLVERR     = 2'b10;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_WAIT,
    WRITE_CUT,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state_q;

  logic         write_ready_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         request_q;
  logic         commit_q;
  logic [5:0]   volume_q;
  logic         read_ready_q;
  logic         rvalid_q;
  logic [31:0]  rdata_q;
  logic [1:0]   rresp_q;

  logic [255:0] staging;
  logic         write_open;
  logic         write_fire;
  logic         write_desc;
  logic         read_desc;
  logic [31:0]  read_word;
  logic [1:0]   read_resp;

  // Accept writes only while the core can run an operation
  assign write_open = core_ready && !core_reset && !sequencer_busy;
  assign write_fire = write_ready_q && axil_awvalid && axil_wvalid;
  assign write_desc = (axil_awaddr[7:5] == 3'b000) && (axil_awaddr[1:0] == 2'b00);

  // Write channel
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      write_state_q <= WRITE_IDLE;
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      request_q <= 1'b0;
      commit_q <= 1'b0;
      volume_q <= 6'd0;
    end else begin
      case (write_state_q)
        WRITE_IDLE: begin
          if (axil_awvalid && axil_wvalid && write_open) begin
            write_state_q <= WRITE_ACCEPT;
            write_ready_q <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          write_ready_q <= 1'b0;
          if (!write_fire) begin
            write_state_q <= WRITE_IDLE;
          end else if (axil_awaddr == ADDR_COMMIT || axil_awaddr == ADDR_INVALIDATE) begin
            write_state_q <= WRITE_WAIT;
            request_q <= 1'b1;
            commit_q <= (axil_awaddr == ADDR_COMMIT);
            volume_q <= axil_wdata[5:0];
          end else begin
            write_state_q <= WRITE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= write_desc ? RESP_OKAY : RESP_SLVERR;
          end
        end
        WRITE_WAIT: begin
          if (core_reset) begin
            write_state_q <= WRITE_CUT;
            request_q <= 1'b0;
          end else if (command_ack) begin
            write_state_q <= WRITE_RESPOND;
            request_q <= 1'b0;
            bvalid_q <= 1'b1;
            bresp_q <= RESP_OKAY;
          end
        end
        WRITE_CUT: begin
          if (!core_reset) begin
            write_state_q <= WRITE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= RESP_SLVERR;
          end
        end
        WRITE_RESPOND: begin
          if (axil_bready) begin
            write_state_q <= WRITE_IDLE;
            bvalid_q <= 1'b0;
            bresp_q <= RESP_OKAY;
          end
        end
        default: begin
          write_state_q <= WRITE_IDLE;
        end
      endcase
    end
  end

  // Descriptor staging bytes, each behind its own clock gate
  for (genvar index = 0; index < 32; index++) begin : g_byte
    logic       byte_clk;
    logic [7:0] byte_q;

    clock_gate u_gate (
      .clk         (ctl_clk),
      .enable      (!rst_n || (write_fire && write_desc && axil_awaddr[4:2] == 3'(index / 4) && axil_wstrb[index % 4])),
      .test_enable (test_mode),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!rst_n) begin
        byte_q <= 8'h00;
      end else begin
        byte_q <= axil_wdata[8*(index % 4) +: 8];
      end
    end

    assign staging[8*index +: 8] = byte_q;
  end

  // Decode the read address
  assign read_desc = (axil_araddr[7:5] == 3'b000) && (axil_araddr[1:0] == 2'b00);

  always_comb begin
    read_word = 32'h0;
    read_resp = RESP_OKAY;
    if (read_desc) begin
      read_word = staging[32*axil_araddr[4:2] +: 32];
    end else if (axil_araddr == ADDR_STATUS) begin
      read_word = {30'h0, sequencer_busy || request_q || write_state_q == WRITE_CUT, core_ready && !core_reset};
    end else if (axil_araddr != ADDR_COMMIT && axil_araddr != ADDR_INVALIDATE) begin
      read_resp = RESP_SLVERR;
    end
  end

  // Read channel
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= 32'h0;
      rresp_q <= RESP_OKAY;
    end else if (read_ready_q) begin
      read_ready_q <= 1'b0;
      if (axil_arvalid) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_word;
        rresp_q <= read_resp;
      end
    end else if (rvalid_q) begin
      if (axil_rready) begin
        rvalid_q <= 1'b0;
        rdata_q <= 32'h0;
        rresp_q <= RESP_OKAY;
      end
    end else if (axil_arvalid) begin
      read_ready_q <= 1'b1;
    end
  end

  // Hold every output low while the reset pin is low
  // The registers clear through the reset synchronizer, up to four edges late.
  assign axil_awready = write_ready_q && port_reset_n;
  assign axil_wready = write_ready_q && port_reset_n;
  assign axil_bvalid = bvalid_q && port_reset_n;
  assign axil_bresp = bresp_q & {2{port_reset_n}};
  assign axil_arready = read_ready_q && port_reset_n;
  assign axil_rvalid = rvalid_q && port_reset_n;
  assign axil_rdata = rdata_q & {32{port_reset_n}};
  assign axil_rresp = rresp_q & {2{port_reset_n}};
  assign staged_descriptor = staging;
  assign command_request = request_q;
  assign command_commit = commit_q;
  assign command_volume = volume_q;

endmodule
