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
  input  logic                          macros_owned,
  input  logic [BANKS*BANK_WORD_BITS-1:0] bank_rdata,

  input  logic                          fill_now,
  input  logic [ID_BITS-1:0]            fill_id,
  input  logic [BANKS*SLOT_BITS-1:0]    fill_line,

  output logic [BANKS-1:0]              alloc,
  output logic [BANKS*ID_BITS-1:0]      alloc_id,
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
  output logic [BANKS*STATE_BITS-1:0]   hit_state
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
  logic [CUBE_BITS-1:0]      bank_cube;
  logic [LINE_ADDR_BITS-1:0] bank_base;
  logic [BANKS-1:0]          bank_match;
  logic [BANKS*ID_BITS-1:0]  bank_id;
  logic [PAIRS-1:0]          bank_ahead;

  logic [BANKS-1:0]          hit_new;
  logic [BANKS*ID_BITS-1:0]  hit_new_id;

  // Stage bank compares the slabs with those that the footprint ahead allocates in this cycle
  logic                  same_volume;
  logic [3:0]            same_x;
  logic [3:0]            same_y;
  logic [3:0]            same_z;
  logic [PAIRS-1:0]      ahead;

  assign same_volume = tile_footprint[FP_VOL +: VOL_BITS + MIP_BITS] == bank_footprint[FP_VOL +: VOL_BITS + MIP_BITS];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        logic [COORD_BITS-1:0] own;
        logic [COORD_BITS-1:0] other;
        own = (i == 1) ? tile_high : tile_low;
        other = (j == 1) ? bank_high : bank_low;
        same_x[2 * i + j] = own[KEY_X +: SLAB_BITS] == other[KEY_X +: SLAB_BITS];
        same_y[2 * i + j] = own[KEY_Y +: SLAB_BITS] == other[KEY_Y +: SLAB_BITS];
        same_z[2 * i + j] = own[KEY_Z +: SLAB_BITS] == other[KEY_Z +: SLAB_BITS];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      for (int t = 0; t < BANKS; t++) begin
        ahead[BANKS * s + t] = same_volume & same_x[2 * (s % 2) + t % 2] & same_y[2 * ((s / 2) % 2) + (t / 2) % 2] & same_z[2 * (s / 4) + t / 4];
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
    bank_cube <= tile_cube;
    bank_base <= tile_base;
    bank_match <= tracker_match;
    bank_id <= tracker_id;
    bank_ahead <= ahead;
  end

  // Stage hit compares the tags per bank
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
      expected = bank_tag(slab_key(volume, mip, bank_low, bank_high, slab_of[b]));
      hit[b] = bank_read[b] & bank_ok & word[BW_VALID] & (word[BW_TAG +: BANK_TAG_BITS] == expected);
      miss[b] = bank_read[b] & ~hit[b];
    end
  end

  // Find the missing slabs that neither the tracker nor the footprint ahead holds
  logic [BANKS-1:0]         missing;
  logic [BANKS-1:0]         behind;
  logic [BANKS*ID_BITS-1:0] behind_id;
  logic [BANKS-1:0]         need;

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      missing[s] = 1'b0;
      behind[s] = 1'b0;
      behind_id[ID_BITS * s +: ID_BITS] = '0;
      for (int b = 0; b < BANKS; b++) begin
        missing[s] = missing[s] | (miss[b] & (slab_of[b] == 3'(s)));
      end
      for (int t = 0; t < BANKS; t++) begin
        if (bank_ahead[BANKS * s + t] && hit_new[t]) begin
          behind[s] = 1'b1;
          behind_id[ID_BITS * s +: ID_BITS] = behind_id[ID_BITS * s +: ID_BITS] | hit_new_id[ID_BITS * t +: ID_BITS];
        end
      end
      need[s] = missing[s] & ~bank_match[s] & ~behind[s];
    end
  end

  // Give the k-th needing slab the k-th free entry
  logic [35:0]              free_ranks;
  logic [35:0]              need_ranks;
  logic [BANKS-1:0]         granted;
  logic [BANKS*ID_BITS-1:0] granted_id;

  assign free_ranks = prefix_count(tracker_free);
  assign need_ranks = prefix_count(need);

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      granted[s] = need[s] & (need_ranks[4 * s +: 4] < free_ranks[35:32]);
      granted_id[ID_BITS * s +: ID_BITS] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (tracker_free[e] && free_ranks[4 * e +: 4] == need_ranks[4 * s +: 4]) begin
          granted_id[ID_BITS * s +: ID_BITS] = granted_id[ID_BITS * s +: ID_BITS] | ID_BITS'(e);
        end
      end
    end
  end

  assign alloc = granted;
  assign alloc_id = granted_id;
  assign alloc_volume = volume;
  assign alloc_mip = mip;
  assign alloc_low = bank_low;
  assign alloc_high = bank_high;
  assign alloc_cube = bank_cube;
  assign alloc_base = bank_base;

  // Settle each bank slot, taking a fill that lands in this cycle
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
      end else if (behind[s]) begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b00, (SLOT_BITS - ID_BITS)'(0), behind_id[ID_BITS * s +: ID_BITS]};
      end else if (granted[s]) begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b00, (SLOT_BITS - ID_BITS)'(0), granted_id[ID_BITS * s +: ID_BITS]};
      end else begin
        state[STATE_BITS * b +: STATE_BITS] = {2'b01, {SLOT_BITS{1'b0}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_copy <= 1'b0;
      hit_new <= '0;
    end else begin
      hit_valid <= bank_valid;
      hit_copy <= bank_copy;
      hit_new <= granted;
    end
  end

  always_ff @(posedge clk) begin
    hit_entry <= bank_entry;
    hit_footprint <= bank_footprint;
    hit_parity <= bank_parity;
    hit_cross <= bank_cross;
    hit_state <= state;
    hit_new_id <= granted_id;
  end

endmodule
