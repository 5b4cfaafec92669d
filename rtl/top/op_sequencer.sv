// Control operation sequencer
module op_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         command_request,
  input  logic         command_commit,
  input  logic [5:0]   command_volume,
  input  logic [255:0] staged_descriptor,
  output logic         command_ack,
  output logic         busy,
  output logic         core_ready,

  input  logic [7:0]   slice_done,
  input  logic [7:0]   slice_ready,
  input  logic         bist_request,
  input  logic         bist_mode,

  output logic         header_valid,
  output logic [1:0]   header_op,
  output logic [5:0]   header_volume,
  output logic         header_seq,
  output logic [255:0] commit_data,
  input  logic         header_sent
);

  localparam logic [1:0] OP_INVALIDATE   = 2'd1;
  localparam logic [1:0] OP_COMMIT_SWEEP = 2'd2;
  localparam logic [1:0] OP_COMMIT_WRITE = 2'd3;

  // Cycles after BIST mode during which fp_ready is not trusted. This covers
  // BIST mode reaching the far slices, their clear starting and fp_ready
  // coming back through the channel registers.
  localparam logic [3:0] SETTLE_CYCLES   = 4'd15;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SEND,
    SEQ_WAIT,
    SEQ_ACK
  } seq_state_t;

  seq_state_t state_q;

  logic [1:0]   op_q;
  logic [5:0]   volume_q;
  logic         seq_q;
  logic [255:0] commit_data_q;
  logic [7:0]   done_q;
  logic [7:0]   ready_q;
  logic [7:0]   ready_seen_q;
  logic [3:0]   settle_q;
  logic         core_ready_q;

  logic         commit_clk;
  logic         done_agree;
  logic         all_done;
  logic         start;

  // Sample the slice flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 8'h00;
      ready_q <= 8'h00;
    end else begin
      done_q <= slice_done;
      ready_q <= slice_ready;
    end
  end

  // Derive core ready from fp_ready having been high in every slice since
  // reset or BIST, because a slice raises it only after its clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen_q <= 8'h00;
      settle_q <= 4'd0;
      core_ready_q <= 1'b0;
    end else begin
      if (bist_mode) begin
        settle_q <= SETTLE_CYCLES;
      end else if (settle_q != 4'd0) begin
        settle_q <= settle_q - 4'd1;
      end
      if (bist_mode || settle_q != 4'd0) begin
        ready_seen_q <= 8'h00;
      end else begin
        ready_seen_q <= ready_seen_q | ready_q;
      end
      core_ready_q <= (&ready_seen_q) && (settle_q == 4'd0) && !bist_mode && !bist_request;
    end
  end

  // Start only when every slice reports the same sequence bit, so the new
  // bit differs from all of them whatever happened to bc_done before
  assign done_agree = (&done_q) || !(|done_q);
  assign all_done = (done_q == {8{seq_q}});
  assign start = (state_q == SEQ_IDLE) && command_request && core_ready_q && !bist_request && done_agree;

  // Run an invalidation, or a commit sweep followed by its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
      op_q <= OP_INVALIDATE;
      volume_q <= 6'd0;
      seq_q <= 1'b0;
    end else begin
      case (state_q)
        SEQ_IDLE: begin
          if (start) begin
            state_q <= SEQ_SEND;
            op_q <= command_commit ? OP_COMMIT_SWEEP : OP_INVALIDATE;
            volume_q <= command_volume;
            seq_q <= !done_q[0];
          end
        end
        SEQ_SEND: begin
          if (header_sent) begin
            state_q <= SEQ_WAIT;
          end
        end
        SEQ_WAIT: begin
          if (all_done && op_q == OP_COMMIT_SWEEP) begin
            state_q <= SEQ_SEND;
            op_q <= OP_COMMIT_WRITE;
            seq_q <= !seq_q;
          end else if (all_done) begin
            state_q <= SEQ_ACK;
          end
        end
        SEQ_ACK: begin
          if (!command_request) begin
            state_q <= SEQ_IDLE;
          end
        end
        default: begin
          state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Hold the staged descriptor from the start of the operation, so a control
  // port reset during the sweep cannot change the word that is written
  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (state_q == SEQ_IDLE),
    .test_enable (test_mode),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_data_q <= staged_descriptor;
  end

  assign command_ack = (state_q == SEQ_ACK);
  assign busy = (state_q != SEQ_IDLE);
  assign core_ready = core_ready_q;
  assign header_valid = (state_q == SEQ_SEND);
  assign header_op = op_q;
  assign header_volume = volume_q;
  assign header_seq = seq_q;
  assign commit_data = commit_data_q;

endmodule
