// Translation slice definitions
package tlb_pkg;

  // Footprint fields
  localparam int FP_BITS = 64;
  localparam int FP_VOL = 0;
  localparam int FP_MIP = 6;
  localparam int FP_X = 10;
  localparam int FP_Y = 24;
  localparam int FP_Z = 38;
  localparam int FP_TAG = 52;

  localparam int VOL_BITS = 6;
  localparam int MIP_BITS = 4;
  localparam int TEXEL_BITS = 14;
  localparam int REQ_TAG_BITS = 12;

  // Descriptor word fields
  localparam int DESC_BITS = 256;
  localparam int DESC_ADDR_BITS = 6;
  localparam int DESC_VALID = 0;
  localparam int DESC_TILE_W = 1;
  localparam int DESC_TILE_H = 4;
  localparam int DESC_TILE_D = 7;
  localparam int DESC_CUBE = 10;
  localparam int DESC_PACKED = 14;
  localparam int DESC_BASE = 32;
  localparam int DESC_LAST_X = 96;
  localparam int DESC_LAST_Y = 110;
  localparam int DESC_LAST_Z = 128;
  localparam int DESC_TAIL_RES = 142;
  localparam int DESC_TAIL_PAGE = 160;

  // Pages, lines and results
  localparam int PAGE_BITS = 24;
  localparam int SLOT_BITS = 25;
  localparam int BANKS = 8;
  localparam int LINE_BITS = 256;
  localparam int LINE_ENTRY_BITS = 32;
  localparam int LINE_ADDR_BITS = 35;
  localparam int CUBE_BITS = 4;
  localparam int RES_BITS = REQ_TAG_BITS + BANKS * SLOT_BITS;

  // Slot state {known, unallocated, resident, page}
  // A waiting slot keeps its tracker entry in the low page bits.
  localparam int STATE_BITS = SLOT_BITS + 2;
  localparam int ST_UNALLOC = SLOT_BITS;
  localparam int ST_KNOWN = SLOT_BITS + 1;

  // Slab coordinates and keys {volume, mip, sz, sy, sx}
  localparam int SLAB_BITS = 9;
  localparam int COORD_BITS = 3 * SLAB_BITS;
  localparam int KEY_BITS = VOL_BITS + MIP_BITS + COORD_BITS;
  localparam int KEY_X = 0;
  localparam int KEY_Y = SLAB_BITS;
  localparam int KEY_Z = 2 * SLAB_BITS;
  localparam int KEY_MIP = COORD_BITS;
  localparam int KEY_VOL = COORD_BITS + MIP_BITS;

  // Bank word {tag, resident, page, valid} with tag {volume, mip, sz[8:2], sy[8:3], sx[8:3]}
  localparam int SET_BITS = 8;
  localparam int SETS = 256;
  localparam int BANK_WORD_BITS = 64;
  localparam int BANK_TAG_BITS = VOL_BITS + MIP_BITS + 19;
  localparam int BW_VALID = 0;
  localparam int BW_SLOT = 1;
  localparam int BW_TAG = BW_SLOT + SLOT_BITS;
  localparam int BW_VOL = BW_TAG + BANK_TAG_BITS - VOL_BITS;

  // Miss tracker
  localparam int ENTRIES = 8;
  localparam int ID_BITS = 3;
  localparam int MISS_CREDITS = 4;

  // Broadcast operations
  localparam logic [1:0] OP_FILL = 2'd0;
  localparam logic [1:0] OP_INVALIDATE = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // Pick each axis of a slab key from the low or the high slab
  function automatic logic [KEY_BITS-1:0] slab_key(
    input logic [VOL_BITS-1:0]   volume,
    input logic [MIP_BITS-1:0]   mip,
    input logic [COORD_BITS-1:0] low,
    input logic [COORD_BITS-1:0] high,
    input logic [2:0]            select
  );
    logic [COORD_BITS-1:0] coords;
    coords[KEY_X +: SLAB_BITS] = select[0] ? high[KEY_X +: SLAB_BITS] : low[KEY_X +: SLAB_BITS];
    coords[KEY_Y +: SLAB_BITS] = select[1] ? high[KEY_Y +: SLAB_BITS] : low[KEY_Y +: SLAB_BITS];
    coords[KEY_Z +: SLAB_BITS] = select[2] ? high[KEY_Z +: SLAB_BITS] : low[KEY_Z +: SLAB_BITS];
    return {volume, mip, coords};
  endfunction

  // Match each slab of one footprint with each slab of another, axis by axis, slab s of the first in bits 8s to 8s+7
  // A high slab is always the low one plus 1, so high against high repeats low against low.
  function automatic logic [BANKS*BANKS-1:0] same_slabs(
    input logic [VOL_BITS+MIP_BITS-1:0] own_volume,
    input logic [COORD_BITS-1:0]        own_low,
    input logic [COORD_BITS-1:0]        own_high,
    input logic [VOL_BITS+MIP_BITS-1:0] other_volume,
    input logic [COORD_BITS-1:0]        other_low,
    input logic [COORD_BITS-1:0]        other_high
  );
    logic                   volume;
    logic [3:0]             same_x;
    logic [3:0]             same_y;
    logic [3:0]             same_z;
    logic [COORD_BITS-1:0]  own;
    logic [COORD_BITS-1:0]  other;
    logic [BANKS*BANKS-1:0] pairs;
    volume = own_volume == other_volume;
    for (int i = 0; i < 3; i++) begin
      own = (i == 2) ? own_high : own_low;
      other = (i == 1) ? other_high : other_low;
      same_x[i] = own[KEY_X +: SLAB_BITS] == other[KEY_X +: SLAB_BITS];
      same_y[i] = own[KEY_Y +: SLAB_BITS] == other[KEY_Y +: SLAB_BITS];
      same_z[i] = own[KEY_Z +: SLAB_BITS] == other[KEY_Z +: SLAB_BITS];
    end
    same_x[3] = same_x[0];
    same_y[3] = same_y[0];
    same_z[3] = same_z[0];
    for (int s = 0; s < BANKS; s++) begin
      for (int t = 0; t < BANKS; t++) begin
        pairs[BANKS * s + t] = volume & same_x[2 * (s % 2) + t % 2] & same_y[2 * ((s / 2) % 2) + (t / 2) % 2] & same_z[2 * (s / 4) + t / 4];
      end
    end
    return pairs;
  endfunction

  // Hash volume and mip into the low slab bits
  function automatic logic [SET_BITS-1:0] set_index(input logic [KEY_BITS-1:0] key);
    logic [SET_BITS-1:0] low;
    low = {key[KEY_Z +: 2], key[KEY_Y +: 3], key[KEY_X +: 3]};
    return low ^ {key[KEY_MIP +: 2], key[KEY_VOL +: VOL_BITS]};
  endfunction

  // Keep every key bit that the set index does not recover
  function automatic logic [BANK_TAG_BITS-1:0] bank_tag(input logic [KEY_BITS-1:0] key);
    return {key[KEY_VOL +: VOL_BITS], key[KEY_MIP +: MIP_BITS], key[KEY_Z + 2 +: 7], key[KEY_Y + 3 +: 6], key[KEY_X + 3 +: 6]};
  endfunction

  // Add the cubes of the lower mips to the slab's Morton index
  function automatic logic [COORD_BITS+1:0] table_offset(
    input logic [KEY_BITS-1:0]  key,
    input logic [CUBE_BITS-1:0] cube
  );
    logic [COORD_BITS+1:0] morton;
    logic [COORD_BITS+1:0] cubes;
    logic [MIP_BITS-1:0] mip;
    mip = key[KEY_MIP +: MIP_BITS];
    morton = '0;
    cubes = '0;
    for (int i = 0; i < SLAB_BITS; i++) begin
      morton[3 * i] = key[KEY_X + i];
      morton[3 * i + 1] = key[KEY_Y + i];
      morton[3 * i + 2] = key[KEY_Z + i];
    end
    for (int j = 0; j <= SLAB_BITS; j++) begin
      cubes[3 * j] = (j <= int'(cube)) && (j + int'(mip) > int'(cube));
    end
    return morton + cubes;
  endfunction

  // Count the set bits below each position of a byte, the whole count last
  function automatic logic [35:0] prefix_count(input logic [7:0] bits);
    logic [3:0]  pair01;
    logic [3:0]  pair23;
    logic [3:0]  pair45;
    logic [3:0]  pair67;
    logic [3:0]  quad0;
    logic [35:0] ranks;
    pair01 = 4'(bits[0]) + 4'(bits[1]);
    pair23 = 4'(bits[2]) + 4'(bits[3]);
    pair45 = 4'(bits[4]) + 4'(bits[5]);
    pair67 = 4'(bits[6]) + 4'(bits[7]);
    quad0 = pair01 + pair23;
    ranks[3:0] = 4'd0;
    ranks[7:4] = 4'(bits[0]);
    ranks[11:8] = pair01;
    ranks[15:12] = pair01 + 4'(bits[2]);
    ranks[19:16] = quad0;
    ranks[23:20] = quad0 + 4'(bits[4]);
    ranks[27:24] = quad0 + pair45;
    ranks[31:28] = quad0 + pair45 + 4'(bits[6]);
    ranks[35:32] = quad0 + pair45 + pair67;
    return ranks;
  endfunction

  // Find the last texel of a mip, (last + 1) >> mip less one and never below 0
  function automatic logic [TEXEL_BITS-1:0] mip_last(
    input logic [TEXEL_BITS-1:0] last,
    input logic [MIP_BITS-1:0]   mip
  );
    logic [TEXEL_BITS:0] width;
    logic [TEXEL_BITS:0] less;
    width = ({1'b0, last} + 1'b1) >> mip;
    less = width - 1'b1;
    return (width == '0) ? '0 : less[TEXEL_BITS-1:0];
  endfunction

endpackage
