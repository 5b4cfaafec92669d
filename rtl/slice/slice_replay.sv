// Replay queue
module slice_replay
  import tlb_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          write_new,
  input  logic                          write_copy,
  input  logic [ENTRY_BITS-1:0]         write_entry,
  input  logic [FP_BITS-1:0]            write_footprint,
  input  logic [2:0]                    write_parity,
  input  logic [2:0]                    write_cross,
  input  logic [BANKS*STATE_BITS-1:0]   write_state,
  input  logic [BANKS-1:0]              write_assigned,
  input  logic [BANKS*ID_BITS-1:0]      write_assigned_id,

  input  logic                          fill_now,
  input  logic [ID_BITS-1:0]            fill_id,
  input  logic [BANKS*SLOT_BITS-1:0]    fill_line,

  output logic                          head_leave,
  output logic [REQ_TAG_BITS-1:0]       head_tag,
  output logic [2:0]                    head_parity,
  output logic [2:0]                    head_cross,
  output logic [BANKS*SLOT_BITS-1:0]    head_slots,

  input  logic                          reinject_allow,
  input  logic                          tracker_has_free,
  output logic                          reinject_wanted,
  output logic                          reinject,
  output logic [ENTRY_BITS-1:0]         reinject_entry,
  output logic [FP_BITS-1:0]            reinject_footprint,
  output logic [BANKS-1:0]              reinject_mask,

  output logic                          hold_input
);

  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam int ROW_BITS = BANKS * SLOT_BITS;

  logic [DEPTH-1:0]          valid;
  logic [DEPTH-1:0]          valid_next;
  logic [ENTRY_BITS-1:0]     head;
  logic [ENTRY_BITS-1:0]     tail;
  logic [COUNT_BITS-1:0]     count;
  logic [COUNT_BITS-1:0]     count_next;
  logic                      copy_busy;

  logic [DEPTH*FP_BITS-1:0]  footprint_flat;
  logic [DEPTH*3-1:0]        parity_flat;
  logic [DEPTH*3-1:0]        cross_flat;
  logic [DEPTH*BANKS-1:0]    known_flat;
  logic [DEPTH*BANKS-1:0]    known_next_flat;
  logic [DEPTH*BANKS-1:0]    unalloc_flat;
  logic [DEPTH*ROW_BITS-1:0] slot_flat;

  // Write each slot column from one bus, giving an unallocated slot the entry that order found for its slab
  // A fill reaches the queue two cycles late, while its header's bubble passes the order stage, so it never meets an order stage write.
  // The entry is the last signal of the order stage to settle, so the three sources meet in one and-or.
  logic [BANKS*STATE_BITS-1:0] column_state;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [STATE_BITS-1:0] state;
      logic                  take_fill;
      logic                  take_entry;
      logic                  take_state;
      logic [STATE_BITS-1:0] filled;
      logic [STATE_BITS-1:0] entry;
      state = write_state[STATE_BITS * b +: STATE_BITS];
      take_fill = fill_now;
      take_entry = ~fill_now & ~state[ST_KNOWN] & state[ST_UNALLOC];
      take_state = ~fill_now & ~take_entry;
      filled = {2'b10, fill_line[SLOT_BITS * b +: SLOT_BITS]};
      entry = {1'b0, ~write_assigned[b], (SLOT_BITS - ID_BITS)'(0), write_assigned_id[ID_BITS * b +: ID_BITS]};
      column_state[STATE_BITS * b +: STATE_BITS] = ({STATE_BITS{take_fill}} & filled) | ({STATE_BITS{take_entry}} & entry) | ({STATE_BITS{take_state}} & state);
    end
  end

  // Entry storage, each entry and each slot behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 written;
    logic                 leaving;
    logic                 entry_clk;
    logic [FP_BITS-1:0]   footprint_q;
    logic [2:0]           parity_q;
    logic [2:0]           cross_q;

    assign written = write_new & (tail == ENTRY_BITS'(i));
    assign leaving = head_leave & (head == ENTRY_BITS'(i));
    assign valid_next[i] = written | (valid[i] & ~leaving);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      footprint_q <= write_footprint;
      parity_q <= write_parity;
      cross_q <= write_cross;
    end

    assign footprint_flat[FP_BITS * i +: FP_BITS] = footprint_q;
    assign parity_flat[3 * i +: 3] = parity_q;
    assign cross_flat[3 * i +: 3] = cross_q;

    for (genvar b = 0; b < BANKS; b++) begin : g_slot
      logic                  take_order;
      logic                  take_fill;
      logic                  slot_clk;
      logic                  known_q;
      logic                  unalloc_q;
      logic [SLOT_BITS-1:0]  slot_q;
      logic [STATE_BITS-1:0] column;

      assign column = column_state[STATE_BITS * b +: STATE_BITS];

      // Take the order stage's slot when new, or when the entry's own re-injection resolves it
      assign take_order = written | (write_copy & (write_entry == ENTRY_BITS'(i)) & unalloc_q);

      // Take a fill for the tracker entry that the slot waits for
      assign take_fill = fill_now & valid[i] & ~known_q & ~unalloc_q & (slot_q[ID_BITS-1:0] == fill_id);

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (take_order | take_fill | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          known_q <= 1'b0;
          unalloc_q <= 1'b0;
        end else begin
          known_q <= column[ST_KNOWN];
          unalloc_q <= column[ST_UNALLOC];
        end
      end

      always_ff @(posedge slot_clk) begin
        slot_q <= column[SLOT_BITS-1:0];
      end

      assign known_flat[BANKS * i + b] = known_q;
      assign unalloc_flat[BANKS * i + b] = unalloc_q;
      assign slot_flat[ROW_BITS * i + SLOT_BITS * b +: SLOT_BITS] = slot_q;
      assign known_next_flat[BANKS * i + b] = (take_order | take_fill) ? column[ST_KNOWN] : known_q;
    end
  end

  // Let the head leave once every slot is known
  logic [DEPTH-1:0] complete;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      complete[i] = &known_flat[BANKS * i +: BANKS];
    end
  end

  // Read the head and the re-injected entry through one-hot selects
  // A copy carries no request tag, because its entry keeps it.
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] reinject_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = head == ENTRY_BITS'(i);
      reinject_select[i] = reinject_entry == ENTRY_BITS'(i);
    end
  end

  always_comb begin
    head_tag = '0;
    head_parity = '0;
    head_cross = '0;
    head_slots = '0;
    reinject_footprint = '0;
    reinject_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_tag = head_tag | ({REQ_TAG_BITS{head_select[i]}} & footprint_flat[FP_BITS * i + FP_TAG +: REQ_TAG_BITS]);
      head_parity = head_parity | ({3{head_select[i]}} & parity_flat[3 * i +: 3]);
      head_cross = head_cross | ({3{head_select[i]}} & cross_flat[3 * i +: 3]);
      head_slots = head_slots | ({ROW_BITS{head_select[i]}} & slot_flat[ROW_BITS * i +: ROW_BITS]);
      reinject_footprint[FP_TAG-1:0] = reinject_footprint[FP_TAG-1:0] | ({FP_TAG{reinject_select[i]}} & footprint_flat[FP_BITS * i +: FP_TAG]);
      reinject_mask = reinject_mask | ({BANKS{reinject_select[i]}} & unalloc_flat[BANKS * i +: BANKS]);
    end
  end

  assign head_leave = |(head_select & valid & complete);

  // Find a complete footprint that only passes through an empty queue
  logic passing;
  logic [BANKS-1:0] write_known;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_known[b] = write_state[STATE_BITS * b + ST_KNOWN];
    end
  end

  assign passing = write_new & (&write_known) & ((count == '0) | ((count == COUNT_BITS'(1)) & head_leave));

  // Pointers and occupancy
  assign count_next = count + COUNT_BITS'(write_new) - COUNT_BITS'(head_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      valid <= valid_next;
      count <= count_next;
      if (write_new) begin
        tail <= (tail == ENTRY_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (head_leave) begin
        head <= (head == ENTRY_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  // Hold input while the queue only drains, so a stream of hits returns to latency 7
  logic [DEPTH-1:0] waits_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      waits_next[i] = valid_next[i] & ~(&known_next_flat[BANKS * i +: BANKS]);
    end
  end

  assign hold_input = (count_next != COUNT_BITS'(passing)) & ~(|waits_next);

  // Re-inject the oldest entry with unallocated slots while a tracker entry is free
  logic [DEPTH-1:0]      pending;
  logic [DEPTH-1:0]      pending_upper;
  logic [ENTRY_BITS-1:0] oldest;
  logic                  reinject_decide;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pending[i] = valid[i] & (|unalloc_flat[BANKS * i +: BANKS]);
      pending_upper[i] = pending[i] & (ENTRY_BITS'(i) >= head);
    end
  end

  always_comb begin
    oldest = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (pending[i]) begin
        oldest = ENTRY_BITS'(i);
      end
    end
    if (|pending_upper) begin
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (pending_upper[i]) begin
          oldest = ENTRY_BITS'(i);
        end
      end
    end
  end

  assign reinject_wanted = (|pending) & tracker_has_free & ~copy_busy;
  assign reinject_decide = reinject_wanted & reinject_allow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinject <= 1'b0;
      reinject_entry <= '0;
      copy_busy <= 1'b0;
    end else begin
      reinject <= reinject_decide;
      reinject_entry <= oldest;
      copy_busy <= reinject_decide | (copy_busy & ~write_copy);
    end
  end

`ifndef SYNTHESIS
  // The checks hold from the first reset on. Before it the registers hold their power-up
  // values, and the top's reset synchronizers may read high for the first cycles.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Occupancy never exceeds the queue depth
  occupancy_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count <= COUNT_BITS'(DEPTH));
`endif

endmodule
