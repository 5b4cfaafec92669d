// Bank lookup, merge and tracker allocation
module slice_lookup
  import tlb_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          tile_valid,
  input  logic                          tile_copy,
  input  logic [ENTRY_BITS-1:0]         tile_entry,
  input  logic [FP_BITS-1:0]            tile_footprint,
  input  logic                          tile_lookup,
  input  logic [SLOT_BITS-1:0]          tile_tail,
  input  logic [2:0]                    tile_parity,
  input  logic [2:0]                    tile_cross,
  input  logic [2:0]                    tile_split,
  input  logic [BANKS-1:0]              tile_used,
  input  logic [BANKS-1:0]              tile_read,
  input  logic [COORD_BITS-1:0]         tile_low,
  input  logic [COORD_BITS-1:0]         tile_high,
  input  logic [CUBE_BITS-1:0]          tile_cube,
  input  logic [LINE_ADDR_BITS-1:0]     tile_base,

  input  logic [BANKS-1:0]              tracker_match,
  input  logic [BANKS*ID_BITS-1:0]      tracker_id,
  input  logic [ENTRIES-1:0]            tracker_free,
  input  logic [ENTRIES-1:0]            tracker_freed,
  input  logic                          macros_owned,
  input  logic [BANKS*BANK_WORD_BITS-1:0] bank_rdata,

  input  logic                          fill_now,
  input  logic [ID_BITS-1:0]            fill_id,
  input  logic [BANKS*SLOT_BITS-1:0]    fill_line,

  output logic [ENTRIES-1:0]            alloc,
  output logic [ENTRIES*3-1:0]          alloc_slab,
  output logic [VOL_BITS-1:0]           alloc_volume,
  output logic [MIP_BITS-1:0]           alloc_mip,
  output logic [COORD_BITS-1:0]         alloc_low,
  output logic [COORD_BITS-1:0]         alloc_high,
  output logic [CUBE_BITS-1:0]          alloc_cube,
  output logic [LINE_ADDR_BITS-1:0]     alloc_base,

  output logic                          hit_valid,
  output logic                          hit_copy,
  output logic [ENTRY_BITS-1:0]         hit_entry,
  output logic [FP_BITS-1:0]            hit_footprint,
  output logic [2:0]                    hit_parity,
  output logic [2:0]                    hit_cross,
  output logic [BANKS*STATE_BITS-1:0]   hit_state,

  output logic [BANKS-1:0]              order_assigned,
  output logic [BANKS*ID_BITS-1:0]      order_assigned_id,
  output logic                          free_left
);

  localparam int PAIRS = BANKS * BANKS;

  logic                      bank_valid;
  logic                      bank_copy;
  logic [ENTRY_BITS-1:0]     bank_entry;
  logic [FP_BITS-1:0]        bank_footprint;
  logic                      bank_lookup;
  logic [SLOT_BITS-1:0]      bank_tail;
  logic [2:0]                bank_parity;
  logic [2:0]                bank_cross;
  logic [2:0]                bank_split;
  logic [BANKS-1:0]          bank_used;
  logic [BANKS-1:0]          bank_read;
  logic                      bank_ok;
  logic [COORD_BITS-1:0]     bank_low;
  logic [COORD_BITS-1:0]     bank_high;
  logic [COORD_BITS-1:0]     bank_even;
  logic [CUBE_BITS-1:0]      bank_cube;
  logic [LINE_ADDR_BITS-1:0] bank_base;
  logic [BANKS-1:0]          bank_match;
  logic [BANKS*ID_BITS-1:0]  bank_id;

  logic [2:0]                hit_split;
  logic [BANKS-1:0]          hit_need;
  logic [BANKS-1:0]          hit_behind;
  logic [BANKS*ID_BITS-1:0]  hit_behind_id;
  logic [COORD_BITS-1:0]     hit_low;
  logic [COORD_BITS-1:0]     hit_high;
  logic [CUBE_BITS-1:0]      hit_cube;
  logic [LINE_ADDR_BITS-1:0] hit_base;

  logic [BANKS-1:0]          granted;
  logic [BANKS*ID_BITS-1:0]  granted_id;

  // Stage bank matches the slabs with those that the footprint two ahead allocates in this cycle
  // The tracker compare alongside sees those entries only from the next edge on.
  logic [PAIRS-1:0]         second;
  logic [BANKS-1:0]         taken;
  logic [BANKS*ID_BITS-1:0] taken_id;

  assign second = same_slabs(tile_footprint[FP_VOL +: VOL_BITS + MIP_BITS], tile_low, tile_high,
                             hit_footprint[FP_VOL +: VOL_BITS + MIP_BITS], hit_low, hit_high);

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      taken[s] = 1'b0;
      taken_id[ID_BITS * s +: ID_BITS] = '0;
      for (int t = 0; t < BANKS; t++) begin
        if (second[BANKS * s + t] && granted[t]) begin
          taken[s] = 1'b1;
          taken_id[ID_BITS * s +: ID_BITS] = taken_id[ID_BITS * s +: ID_BITS] | granted_id[ID_BITS * t +: ID_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_copy <= 1'b0;
      bank_lookup <= 1'b0;
      bank_read <= '0;
      bank_ok <= 1'b0;
    end else begin
      bank_valid <= tile_valid;
      bank_copy <= tile_copy;
      bank_lookup <= tile_lookup;
      bank_read <= tile_read;
      bank_ok <= ~macros_owned;
    end
  end

  always_ff @(posedge clk) begin
    bank_tail <= tile_tail;
    bank_entry <= tile_entry;
    bank_footprint <= tile_footprint;
    bank_parity <= tile_parity;
    bank_cross <= tile_cross;
    bank_split <= tile_split;
    bank_used <= tile_used;
    bank_low <= tile_low;
    bank_high <= tile_high;
    bank_even <= COORD_BITS'(slab_key('0, '0, tile_low, tile_high, tile_split));
    bank_cube <= tile_cube;
    bank_base <= tile_base;
    for (int s = 0; s < BANKS; s++) begin
      bank_match[s] <= tracker_match[s] | taken[s];
      bank_id[ID_BITS * s +: ID_BITS] <= tracker_match[s] ? tracker_id[ID_BITS * s +: ID_BITS] : taken_id[ID_BITS * s +: ID_BITS];
    end
  end

  // Stage hit compares the tags per bank
  // Bank b holds the low slab's tile in each axis where b is odd, and the even tile's slab elsewhere.
  logic [VOL_BITS-1:0]   volume;
  logic [MIP_BITS-1:0]   mip;
  logic [2:0]            slab_of [BANKS];
  logic [BANKS-1:0]      hit;
  logic [BANKS-1:0]      miss;

  assign volume = bank_footprint[FP_VOL +: VOL_BITS];
  assign mip = bank_footprint[FP_MIP +: MIP_BITS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_WORD_BITS-1:0] word;
      logic [BANK_TAG_BITS-1:0]  expected;
      slab_of[b] = bank_split & ~3'(b);
      word = bank_rdata[BANK_WORD_BITS * b +: BANK_WORD_BITS];
      expected = bank_tag(slab_key(volume, mip, bank_low, bank_even, ~3'(b)));
      hit[b] = bank_read[b] & bank_ok & word[BW_VALID] & (word[BW_TAG +: BANK_TAG_BITS] == expected);
      miss[b] = bank_read[b] & ~hit[b];
    end
  end

  // Find the missing slabs that no tracker entry holds
  logic [BANKS-1:0] missing;
  logic [BANKS-1:0] open;

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      missing[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        missing[s] = missing[s] | (miss[b] & (slab_of[b] == 3'(s)));
      end
      open[s] = missing[s] & ~bank_match[s];
    end
  end

  // Merge open slabs into the entries granted to the footprint ahead in this cycle
  logic [PAIRS-1:0]         ahead;
  logic [BANKS-1:0]         behind;
  logic [BANKS*ID_BITS-1:0] behind_id;

  assign ahead = same_slabs(bank_footprint[FP_VOL +: VOL_BITS + MIP_BITS], bank_low, bank_high,
                            hit_footprint[FP_VOL +: VOL_BITS + MIP_BITS], hit_low, hit_high);

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      behind[s] = 1'b0;
      behind_id[ID_BITS * s +: ID_BITS] = '0;
      for (int t = 0; t < BANKS; t++) begin
        if (ahead[BANKS * s + t] && granted[t]) begin
          behind[s] = 1'b1;
          behind_id[ID_BITS * s +: ID_BITS] = behind_id[ID_BITS * s +: ID_BITS] | granted_id[ID_BITS * t +: ID_BITS];
        end
      end
    end
  end

  // Settle each bank slot, taking a fill that lands in this cycle
  // An open slot stays marked unallocated until order gives its slab an entry.
  logic [BANKS*STATE_BITS-1:0] state;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0]         s;
      logic [ID_BITS-1:0] tracked;
      s = slab_of[b];
      tracked = bank_id[ID_BITS * s +: ID_BITS];
      if (!bank_lookup) begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b10, bank_tail};
      end else if (!bank_used[b]) begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b10, {SLOT_BITS{1'b0}}};
      end else if (hit[b]) begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b10, bank_rdata[BANK_WORD_BITS * b + BW_SLOT +: SLOT_BITS]};
      end else if (bank_match[s] && fill_now && tracked == fill_id) begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b10, fill_line[SLOT_BITS * b +: SLOT_BITS]};
      end else if (bank_match[s]) begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b00, (SLOT_BITS - ID_BITS)'(0), tracked};
      end else begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b01, {SLOT_BITS{1'b0}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_copy <= 1'b0;
      hit_need <= '0;
      hit_behind <= '0;
    end else begin
      hit_valid <= bank_valid;
      hit_copy <= bank_copy;
      hit_need <= open & ~behind;
      hit_behind <= open & behind;
    end
  end

  always_ff @(posedge clk) begin
    hit_entry <= bank_entry;
    hit_footprint <= bank_footprint;
    hit_parity <= bank_parity;
    hit_cross <= bank_cross;
    hit_split <= bank_split;
    hit_state <= state;
    hit_behind_id <= behind_id;
    hit_low <= bank_low;
    hit_high <= bank_high;
    hit_cube <= bank_cube;
    hit_base <= bank_base;
  end

  // Stage order gives the k-th needing slab the k-th free entry
  logic [35:0]      free_ranks;
  logic [35:0]      need_ranks;
  logic [PAIRS-1:0] pair;

  assign free_ranks = prefix_count(tracker_free);
  assign need_ranks = prefix_count(hit_need);

  // A rank below the whole count is at most 7, so three bits compare it.
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pair[ENTRIES * s + e] = hit_need[s] & tracker_free[e] & (need_ranks[4 * s +: 3] == free_ranks[4 * e +: 3]);
      end
    end
  end

  // Read the pairs by slab for the slots and by entry for the tracker write
  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      granted[s] = 1'b0;
      granted_id[ID_BITS * s +: ID_BITS] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        granted[s] = granted[s] | pair[ENTRIES * s + e];
        granted_id[ID_BITS * s +: ID_BITS] = granted_id[ID_BITS * s +: ID_BITS] | (pair[ENTRIES * s + e] ? ID_BITS'(e) : '0);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      alloc[e] = 1'b0;
      alloc_slab[3 * e +: 3] = '0;
      for (int s = 0; s < BANKS; s++) begin
        alloc[e] = alloc[e] | pair[ENTRIES * s + e];
        alloc_slab[3 * e +: 3] = alloc_slab[3 * e +: 3] | (pair[ENTRIES * s + e] ? 3'(s) : '0);
      end
    end
  end

  // Find whether an entry stays free after this cycle's grants, counting those held back after a fill
  assign free_left = (|tracker_freed) | (free_ranks[35:32] > need_ranks[35:32]);

  assign alloc_volume = hit_footprint[FP_VOL +: VOL_BITS];
  assign alloc_mip = hit_footprint[FP_MIP +: MIP_BITS];
  assign alloc_low = hit_low;
  assign alloc_high = hit_high;
  assign alloc_cube = hit_cube;
  assign alloc_base = hit_base;

  // Hand each bank the entry of its slab, if any
  // Behind and granted exclude each other, and an open slab with neither has entry 0, so the entries combine.
  logic [BANKS-1:0]         assigned;
  logic [BANKS*ID_BITS-1:0] assigned_id;

  assign assigned = hit_behind | granted;
  assign assigned_id = hit_behind_id | granted_id;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] s;
      s = hit_split & ~3'(b);
      order_assigned[b] = assigned[s];
      order_assigned_id[ID_BITS * b +: ID_BITS] = assigned_id[ID_BITS * s +: ID_BITS];
    end
  end

endmodule
