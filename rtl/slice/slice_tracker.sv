// Miss tracker and miss port
module slice_tracker
  import tlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic [VOL_BITS-1:0]         compare_volume,
  input  logic [MIP_BITS-1:0]         compare_mip,
  input  logic [COORD_BITS-1:0]       compare_low,
  input  logic [COORD_BITS-1:0]       compare_high,
  output logic [BANKS-1:0]            compare_match,
  output logic [BANKS*ID_BITS-1:0]    compare_id,

  input  logic [ENTRIES-1:0]          alloc,
  input  logic [ENTRIES*3-1:0]        alloc_slab,
  input  logic [VOL_BITS-1:0]         alloc_volume,
  input  logic [MIP_BITS-1:0]         alloc_mip,
  input  logic [COORD_BITS-1:0]       alloc_low,
  input  logic [COORD_BITS-1:0]       alloc_high,
  input  logic [CUBE_BITS-1:0]        alloc_cube,
  input  logic [LINE_ADDR_BITS-1:0]   alloc_base,

  input  logic                        fill_now,
  input  logic [ID_BITS-1:0]          fill_id,
  input  logic [ID_BITS-1:0]          query_id,
  output logic [KEY_BITS-1:0]         query_key,

  output logic [ENTRIES-1:0]          free,
  output logic [ENTRIES-1:0]          freed,
  output logic                        empty,

  output logic                        mreq_valid,
  output logic [LINE_ADDR_BITS-1:0]   mreq_addr,
  output logic [ID_BITS-1:0]          mreq_id,
  input  logic                        mreq_credit
);

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        sent;
  logic [KEY_BITS-1:0]       key [ENTRIES];
  logic [CUBE_BITS-1:0]      cube [ENTRIES];
  logic [LINE_ADDR_BITS-1:0] base [ENTRIES];

  // Offer order the free entries, holding back for one cycle an entry that a fill freed on the last edge
  // The fill's line reaches the replay queue two edges after the bank write, so an entry granted in the cycle after
  // the fill would hand the old line to its new waiting slots. The header's bubble passes order in the cycle after.
  // The free entries have their own register to take a gate off the allocation path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        free[e] <= ~alloc[e] & ~valid[e] & ~(fill_now & (fill_id == ID_BITS'(e)));
      end
    end
  end

  assign freed = ~valid & ~free;
  assign empty = ~|valid;
  assign query_key = key[query_id];

  // Compare each axis of both slab candidates with every entry, then combine per slab
  logic [ENTRIES-1:0] same_volume;
  logic [1:0]         same_x [ENTRIES];
  logic [1:0]         same_y [ENTRIES];
  logic [1:0]         same_z [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_volume[e] = valid[e] & (key[e][KEY_MIP +: VOL_BITS + MIP_BITS] == {compare_volume, compare_mip});
      same_x[e][0] = key[e][KEY_X +: SLAB_BITS] == compare_low[KEY_X +: SLAB_BITS];
      same_x[e][1] = key[e][KEY_X +: SLAB_BITS] == compare_high[KEY_X +: SLAB_BITS];
      same_y[e][0] = key[e][KEY_Y +: SLAB_BITS] == compare_low[KEY_Y +: SLAB_BITS];
      same_y[e][1] = key[e][KEY_Y +: SLAB_BITS] == compare_high[KEY_Y +: SLAB_BITS];
      same_z[e][0] = key[e][KEY_Z +: SLAB_BITS] == compare_low[KEY_Z +: SLAB_BITS];
      same_z[e][1] = key[e][KEY_Z +: SLAB_BITS] == compare_high[KEY_Z +: SLAB_BITS];
    end
  end

  logic [ENTRIES-1:0] slab_hits [BANKS];

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      compare_id[ID_BITS * s +: ID_BITS] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        slab_hits[s][e] = same_volume[e] & same_x[e][s % 2] & same_y[e][(s / 2) % 2] & same_z[e][s / 4];
        compare_id[ID_BITS * s +: ID_BITS] = compare_id[ID_BITS * s +: ID_BITS] | (slab_hits[s][e] ? ID_BITS'(e) : '0);
      end
      compare_match[s] = |slab_hits[s];
    end
  end

  // Write each new entry with the slab that claimed it
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                      entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [KEY_BITS-1:0]       key_q;
    logic [CUBE_BITS-1:0]      cube_q;
    logic [LINE_ADDR_BITS-1:0] base_q;

    always_ff @(posedge entry_clk) begin
      key_q <= slab_key(alloc_volume, alloc_mip, alloc_low, alloc_high, alloc_slab[3 * e +: 3]);
      cube_q <= alloc_cube;
      base_q <= alloc_base;
    end

    assign key[e] = key_q;
    assign cube[e] = cube_q;
    assign base[e] = base_q;
  end

  // Keep the order in which the entries were granted
  // Entries granted on one edge are ordered by number.
  logic [ENTRIES-1:0] older [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        older[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int f = 0; f < ENTRIES; f++) begin
          if (alloc[e]) begin
            older[e][f] <= alloc[f] && e < f;
          end else if (alloc[f]) begin
            older[e][f] <= 1'b1;
          end
        end
      end
    end
  end

  // Pick the oldest entry still to request while a credit is held
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] oldest;
  logic [ID_BITS-1:0] pick;
  logic               send;
  logic [2:0]         credits;

  assign pending = valid & ~sent;

  always_comb begin
    pick = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = pending[e];
      for (int f = 0; f < ENTRIES; f++) begin
        if (pending[f] && older[f][e]) begin
          oldest[e] = 1'b0;
        end
      end
      pick = pick | (oldest[e] ? ID_BITS'(e) : '0);
    end
  end

  assign send = (|pending) & (credits != 3'd0);

  // Free an entry on the edge at which its fill writes the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sent <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc[e]) begin
          valid[e] <= 1'b1;
          sent[e] <= 1'b0;
        end else if (fill_now && fill_id == ID_BITS'(e)) begin
          valid[e] <= 1'b0;
        end else if (send && pick == ID_BITS'(e)) begin
          sent[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(MISS_CREDITS);
    end else begin
      credits <= credits + 3'(mreq_credit) - 3'(send);
    end
  end

  // Form the line address with one adder, off the hit path
  logic [LINE_ADDR_BITS-1:0] address;

  assign address = base[pick] + LINE_ADDR_BITS'(table_offset(key[pick], cube[pick]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
      mreq_addr <= '0;
      mreq_id <= '0;
    end else begin
      mreq_valid <= send;
      mreq_addr <= send ? address : '0;
      mreq_id <= send ? pick : '0;
    end
  end

endmodule
