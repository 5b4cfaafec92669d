// Fill forwarding at order and east output register
module slice_result
  import tlb_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          hit_valid,
  input  logic                          hit_copy,
  input  logic [ENTRY_BITS-1:0]         hit_entry,
  input  logic [FP_BITS-1:0]            hit_footprint,
  input  logic [2:0]                    hit_parity,
  input  logic [2:0]                    hit_cross,
  input  logic [BANKS*STATE_BITS-1:0]   hit_state,

  input  logic                          fill_now,
  input  logic [ID_BITS-1:0]            fill_id,
  input  logic [BANKS*SLOT_BITS-1:0]    fill_line,

  output logic                          write_new,
  output logic                          write_copy,
  output logic [ENTRY_BITS-1:0]         write_entry,
  output logic [FP_BITS-1:0]            write_footprint,
  output logic [2:0]                    write_parity,
  output logic [2:0]                    write_cross,
  output logic [BANKS*STATE_BITS-1:0]   write_state,

  input  logic                          head_leave,
  input  logic [REQ_TAG_BITS-1:0]       head_tag,
  input  logic [2:0]                    head_parity,
  input  logic [2:0]                    head_cross,
  input  logic [BANKS*SLOT_BITS-1:0]    head_slots,

  output logic                          res_valid,
  output logic [RES_BITS-1:0]           res_data
);

  // Stage order takes a fill that lands in this cycle, then enters the queue
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [STATE_BITS-1:0] slot;
      logic                  filled;
      slot = hit_state[STATE_BITS * b +: STATE_BITS];
      filled = fill_now & ~slot[ST_KNOWN] & ~slot[ST_UNALLOC] & (slot[ID_BITS-1:0] == fill_id);
      write_state[STATE_BITS * b +: STATE_BITS] = filled ? {2'b10, fill_line[SLOT_BITS * b +: SLOT_BITS]} : slot;
    end
  end

  assign write_new = hit_valid & ~hit_copy;
  assign write_copy = hit_valid & hit_copy;
  assign write_entry = hit_entry;
  assign write_footprint = hit_footprint;
  assign write_parity = hit_parity;
  assign write_cross = hit_cross;

  // Stage out gives slot k the leaving head's bank p ^ (k & c)
  logic [RES_BITS-1:0] result;

  always_comb begin
    result[REQ_TAG_BITS-1:0] = head_tag;
    for (int k = 0; k < BANKS; k++) begin
      logic [2:0] bank;
      bank = head_parity ^ (3'(k) & head_cross);
      result[REQ_TAG_BITS + SLOT_BITS * k +: SLOT_BITS] = head_slots[SLOT_BITS * bank +: SLOT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= head_leave;
      res_data <= head_leave ? result : '0;
    end
  end

endmodule
