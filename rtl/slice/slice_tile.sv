// Tile, slab and bank set calculation
module slice_tile
  import tlb_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        dreg_valid,
  input  logic                        dreg_copy,
  input  logic [ENTRY_BITS-1:0]       dreg_entry,
  input  logic [BANKS-1:0]            dreg_mask,
  input  logic [FP_BITS-1:0]          dreg_footprint,
  input  logic                        dreg_lookup,
  input  logic [SLOT_BITS-1:0]        dreg_tail,
  input  logic [2:0]                  dreg_tile_w,
  input  logic [2:0]                  dreg_tile_h,
  input  logic [2:0]                  dreg_tile_d,
  input  logic [CUBE_BITS-1:0]        dreg_cube,
  input  logic [LINE_ADDR_BITS-1:0]   dreg_base,
  input  logic [TEXEL_BITS-1:0]       dreg_last_x,
  input  logic [TEXEL_BITS-1:0]       dreg_last_y,
  input  logic [TEXEL_BITS-1:0]       dreg_last_z,

  output logic                        tile_valid,
  output logic                        tile_copy,
  output logic [ENTRY_BITS-1:0]       tile_entry,
  output logic [FP_BITS-1:0]          tile_footprint,
  output logic                        tile_lookup,
  output logic [SLOT_BITS-1:0]        tile_tail,
  output logic [2:0]                  tile_parity,
  output logic [2:0]                  tile_cross,
  output logic [2:0]                  tile_split,
  output logic [BANKS-1:0]            tile_used,
  output logic [BANKS-1:0]            tile_read,
  output logic [BANKS*SET_BITS-1:0]   tile_index,
  output logic [COORD_BITS-1:0]       tile_low,
  output logic [COORD_BITS-1:0]       tile_high,
  output logic [CUBE_BITS-1:0]        tile_cube,
  output logic [LINE_ADDR_BITS-1:0]   tile_base
);

  logic [2:0]            parity;
  logic [2:0]            crossing;
  logic [2:0]            split;
  logic [COORD_BITS-1:0] low;
  logic [COORD_BITS-1:0] high;
  logic [VOL_BITS-1:0]   volume;
  logic [MIP_BITS-1:0]   mip;

  assign volume = dreg_footprint[FP_VOL +: VOL_BITS];
  assign mip = dreg_footprint[FP_MIP +: MIP_BITS];

  // Clamp and tile each axis
  slice_axis u_axis_x (
    .coord     (dreg_footprint[FP_X +: TEXEL_BITS]),
    .last      (dreg_last_x),
    .shift     (dreg_tile_w),
    .parity    (parity[0]),
    .crossing  (crossing[0]),
    .split     (split[0]),
    .slab_low  (low[KEY_X +: SLAB_BITS]),
    .slab_high (high[KEY_X +: SLAB_BITS])
  );

  slice_axis u_axis_y (
    .coord     (dreg_footprint[FP_Y +: TEXEL_BITS]),
    .last      (dreg_last_y),
    .shift     (dreg_tile_h),
    .parity    (parity[1]),
    .crossing  (crossing[1]),
    .split     (split[1]),
    .slab_low  (low[KEY_Y +: SLAB_BITS]),
    .slab_high (high[KEY_Y +: SLAB_BITS])
  );

  slice_axis u_axis_z (
    .coord     (dreg_footprint[FP_Z +: TEXEL_BITS]),
    .last      (dreg_last_z),
    .shift     (dreg_tile_d),
    .parity    (parity[2]),
    .crossing  (crossing[2]),
    .split     (split[2]),
    .slab_low  (low[KEY_Z +: SLAB_BITS]),
    .slab_high (high[KEY_Z +: SLAB_BITS])
  );

  // Bank b holds slot k = b ^ p when (b ^ p) lies inside the crossing mask, and its slab is high where split and b is even
  logic [BANKS-1:0]          used;
  logic [BANKS*SET_BITS-1:0] index;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      used[b] = ((3'(b) ^ parity) & ~crossing) == 3'd0;
      index[SET_BITS * b +: SET_BITS] = set_index(slab_key(volume, mip, low, high, split & ~3'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_copy <= 1'b0;
      tile_lookup <= 1'b0;
      tile_read <= '0;
    end else begin
      tile_valid <= dreg_valid;
      tile_copy <= dreg_copy;
      tile_lookup <= dreg_lookup;
      tile_read <= (dreg_valid & dreg_lookup) ? (used & dreg_mask) : '0;
    end
  end

  always_ff @(posedge clk) begin
    tile_entry <= dreg_entry;
    tile_tail <= dreg_tail;
    tile_footprint <= dreg_footprint;
    tile_parity <= parity;
    tile_cross <= crossing;
    tile_split <= split;
    tile_used <= used & dreg_mask;
    tile_index <= index;
    tile_low <= low;
    tile_high <= high;
    tile_cube <= dreg_cube;
    tile_base <= dreg_base;
  end

endmodule
