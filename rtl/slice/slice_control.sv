// Slice operations, macro clear and input flow
module slice_control
  import tlb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            bc_valid,
  input  logic [1:0]                      bc_op,
  input  logic [VOL_BITS-1:0]             bc_vol,
  input  logic                            bc_seq,
  output logic                            bc_done,
  input  logic                            write_now,

  input  logic                            fp_valid,
  output logic                            fp_ready,
  input  logic                            leave,
  input  logic                            hold_input,
  input  logic                            reinject_wanted,
  output logic                            reinject_allow,
  input  logic                            tracker_empty,

  input  logic                            bist_mode,
  input  logic                            bist_active,
  input  logic                            clear_request,

  input  logic [BANKS*BANK_WORD_BITS-1:0] bank_rdata,
  output logic [SET_BITS-1:0]             walk,
  output logic                            clear_write,
  output logic                            clear_desc,
  output logic                            sweep_read,
  output logic [BANKS-1:0]                sweep_write
);

  localparam int HELD_BITS = $clog2(DEPTH + 1);

  localparam logic [2:0] ST_CLEAR = 3'd0;
  localparam logic [2:0] ST_RUN = 3'd1;
  localparam logic [2:0] ST_DRAIN = 3'd2;
  localparam logic [2:0] ST_SWEEP = 3'd3;
  localparam logic [2:0] ST_HOLD = 3'd4;
  localparam logic [2:0] ST_WRITE = 3'd5;

  logic [2:0]          state;
  logic                phase;
  logic                op_invalidate;
  logic                op_seq;
  logic [VOL_BITS-1:0] op_vol;
  logic [HELD_BITS-1:0] held;
  logic                accepting;
  logic                walk_last;
  logic                control_header;
  logic                write_header;

  assign walk_last = walk == SET_BITS'(SETS - 1);
  assign control_header = bc_valid & (bc_op == OP_INVALIDATE || bc_op == OP_SWEEP);
  assign write_header = bc_valid & (bc_op == OP_WRITE);

  // Operation sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_CLEAR;
      walk <= '0;
      phase <= 1'b0;
      bc_done <= 1'b0;
    end else if (clear_request) begin
      state <= ST_CLEAR;
      walk <= '0;
      phase <= 1'b0;
    end else begin
      case (state)
        ST_CLEAR: begin
          walk <= walk + 1'b1;
          if (walk_last) begin
            state <= ST_RUN;
          end
        end
        ST_RUN, ST_HOLD: begin
          if (control_header) begin
            state <= ST_DRAIN;
          end else if (write_header) begin
            state <= ST_WRITE;
          end
        end
        ST_DRAIN: begin
          walk <= '0;
          phase <= 1'b0;
          if (held == '0 && tracker_empty) begin
            state <= ST_SWEEP;
          end
        end
        ST_SWEEP: begin
          phase <= ~phase;
          if (phase) begin
            walk <= walk + 1'b1;
          end
          if (phase && walk_last) begin
            state <= op_invalidate ? ST_RUN : ST_HOLD;
            bc_done <= op_seq;
          end
        end
        ST_WRITE: begin
          if (write_now) begin
            state <= ST_RUN;
            bc_done <= op_seq;
          end
        end
        default: begin
          state <= ST_CLEAR;
          walk <= '0;
        end
      endcase
    end
  end

  // Take the fields of every header while input runs or holds
  // Only a control or write header leaves those states, and the fields are read only after it, so the enable
  // need not decode bc_op, which arrives late.
  logic taking;

  assign taking = bc_valid & ~clear_request & ((state == ST_RUN) | (state == ST_HOLD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_invalidate <= 1'b0;
      op_seq <= 1'b0;
      op_vol <= '0;
    end else if (taking) begin
      op_invalidate <= bc_op == OP_INVALIDATE;
      op_seq <= bc_seq;
      op_vol <= bc_vol;
    end
  end

  // Clear every set and descriptor, or read a set and drop the volume's words from it
  assign clear_write = state == ST_CLEAR;
  assign clear_desc = (state == ST_CLEAR) & (walk < SET_BITS'(64));
  assign sweep_read = (state == ST_SWEEP) & ~phase;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_WORD_BITS-1:0] word;
      word = bank_rdata[BANK_WORD_BITS * b +: BANK_WORD_BITS];
      sweep_write[b] = (state == ST_SWEEP) & phase & word[BW_VALID] & (word[BW_VOL +: VOL_BITS] == op_vol);
    end
  end

  // Count footprints from acceptance until they load the output register
  assign accepting = fp_valid & fp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + HELD_BITS'(accepting) - HELD_BITS'(leave);
    end
  end

  // Keep one credit for the footprint that a high fp_ready may still admit
  logic [HELD_BITS-1:0] held_kept;
  logic                 credit;

  assign held_kept = held - HELD_BITS'(leave);
  assign credit = accepting ? (held_kept < HELD_BITS'(DEPTH - 1)) : (held_kept < HELD_BITS'(DEPTH));

  // A fill header reserves the next input slot for its bank write, a control header stops input
  logic running;

  assign running = (state == ST_RUN) & ~clear_request & ~bist_mode & ~bist_active;
  assign reinject_allow = ((state == ST_RUN) | (state == ST_DRAIN)) & ~clear_request & ~bist_mode & ~bist_active & ~(bc_valid & (bc_op == OP_FILL));

  // Running with no header always allows a re-injection, so a wanted one alone takes the slot, and the late
  // header bit meets only the last gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_ready <= 1'b0;
    end else begin
      fp_ready <= running & ~bc_valid & ~reinject_wanted & ~hold_input & credit;
    end
  end

endmodule
