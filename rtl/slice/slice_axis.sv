// Tile and slab of one axis
module slice_axis
  import tlb_pkg::*;
(
  input  logic [TEXEL_BITS-1:0] coord,
  input  logic [TEXEL_BITS-1:0] last,
  input  logic [2:0]            shift,
  output logic                  parity,
  output logic                  crossing,
  output logic                  split,
  output logic [SLAB_BITS-1:0]  slab_low,
  output logic [SLAB_BITS-1:0]  slab_high
);

  localparam int TILE_BITS = TEXEL_BITS - 4;

  logic                  below;
  logic [TEXEL_BITS-1:0] clamped;
  logic [TILE_BITS-1:0]  tile;
  logic                  edge_texel;

  // Clamp both corners to the mip's last texel
  assign below = coord < last;
  assign clamped = below ? coord : last;

  // Shift by the tile size, taking sizes outside 4 to 6 as 4
  always_comb begin
    case (shift)
      3'd5: begin
        tile = {1'b0, clamped[TEXEL_BITS-1:5]};
        edge_texel = &coord[4:0];
      end
      3'd6: begin
        tile = {2'b0, clamped[TEXEL_BITS-1:6]};
        edge_texel = &coord[5:0];
      end
      default: begin
        tile = clamped[TEXEL_BITS-1:4];
        edge_texel = &coord[3:0];
      end
    endcase
  end

  // Find the second corner's tile and slab
  assign crossing = below & edge_texel;
  assign parity = tile[0];
  assign split = crossing & tile[0];
  assign slab_low = tile[TILE_BITS-1:1];
  assign slab_high = tile[TILE_BITS-1:1] + 1'b1;

endmodule
