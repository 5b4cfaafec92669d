// Footprint input and descriptor read
module slice_front
  import tlb_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      fp_valid,
  input  logic                      fp_ready,
  input  logic [FP_BITS-1:0]        fp_data,

  input  logic                      reinject,
  input  logic [FP_BITS-1:0]        reinject_footprint,
  input  logic [ENTRY_BITS-1:0]     reinject_entry,
  input  logic [BANKS-1:0]          reinject_mask,

  input  logic                      macros_owned,
  output logic                      desc_read,
  output logic [DESC_ADDR_BITS-1:0] desc_addr,
  input  logic [DESC_BITS-1:0]      desc_rdata,

  output logic                      dreg_valid,
  output logic                      dreg_copy,
  output logic [ENTRY_BITS-1:0]     dreg_entry,
  output logic [BANKS-1:0]          dreg_mask,
  output logic [FP_BITS-1:0]        dreg_footprint,
  output logic                      dreg_lookup,
  output logic [SLOT_BITS-1:0]      dreg_tail,
  output logic [2:0]                dreg_tile_w,
  output logic [2:0]                dreg_tile_h,
  output logic [2:0]                dreg_tile_d,
  output logic [CUBE_BITS-1:0]      dreg_cube,
  output logic [LINE_ADDR_BITS-1:0] dreg_base,
  output logic [TEXEL_BITS-1:0]     dreg_last_x,
  output logic [TEXEL_BITS-1:0]     dreg_last_y,
  output logic [TEXEL_BITS-1:0]     dreg_last_z
);

  logic                  accept;
  logic                  in_valid;
  logic                  in_copy;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [BANKS-1:0]      in_mask;
  logic [FP_BITS-1:0]    in_footprint;

  logic                  desc_valid;
  logic                  desc_ok;
  logic                  desc_copy;
  logic [ENTRY_BITS-1:0] desc_entry;
  logic [BANKS-1:0]      desc_mask;
  logic [FP_BITS-1:0]    desc_footprint;

  // Stage in, where a re-injection takes the slot that fp_ready left empty
  assign accept = fp_valid & fp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_copy <= 1'b0;
    end else begin
      in_valid <= accept | reinject;
      in_copy <= reinject;
    end
  end

  always_ff @(posedge clk) begin
    in_footprint <= reinject ? reinject_footprint : fp_data;
    in_entry <= reinject_entry;
    in_mask <= reinject ? reinject_mask : '1;
  end

  // Stage desc reads the descriptor macro
  assign desc_read = in_valid;
  assign desc_addr = in_footprint[FP_VOL +: VOL_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_ok <= 1'b0;
      desc_copy <= 1'b0;
    end else begin
      desc_valid <= in_valid;
      desc_ok <= ~macros_owned;
      desc_copy <= in_copy;
    end
  end

  always_ff @(posedge clk) begin
    desc_footprint <= in_footprint;
    desc_entry <= in_entry;
    desc_mask <= in_mask;
  end

  // Stage dreg decodes the descriptor and redirects packed mips to the tail
  logic [MIP_BITS-1:0]  mip;
  logic [MIP_BITS-1:0]  packed_mip;
  logic                 described;
  logic                 in_tail;
  logic [MIP_BITS-1:0]  tail_step;
  logic [1:0]           tail_index;
  logic                 tail_resident;
  logic [PAGE_BITS-1:0] tail_page;
  logic [SLOT_BITS-1:0] tail_slot;

  assign mip = desc_footprint[FP_MIP +: MIP_BITS];
  assign packed_mip = desc_rdata[DESC_PACKED +: MIP_BITS];
  assign described = desc_valid & desc_ok & desc_rdata[DESC_VALID];
  assign in_tail = mip >= packed_mip;
  assign tail_step = mip - packed_mip;
  assign tail_index = (tail_step > 4'd3) ? 2'd3 : tail_step[1:0];
  assign tail_resident = desc_rdata[DESC_TAIL_RES + int'(tail_index)];
  assign tail_page = desc_rdata[DESC_TAIL_PAGE + PAGE_BITS * int'(tail_index) +: PAGE_BITS];
  assign tail_slot = (described & in_tail & tail_resident) ? {1'b1, tail_page} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreg_valid <= 1'b0;
      dreg_copy <= 1'b0;
      dreg_lookup <= 1'b0;
    end else begin
      dreg_valid <= desc_valid;
      dreg_copy <= desc_copy;
      dreg_lookup <= described & ~in_tail;
    end
  end

  // Register the fields and each axis' last texel at this mip
  always_ff @(posedge clk) begin
    dreg_footprint <= desc_footprint;
    dreg_tail <= tail_slot;
    dreg_entry <= desc_entry;
    dreg_mask <= desc_mask;
    dreg_tile_w <= desc_rdata[DESC_TILE_W +: 3];
    dreg_tile_h <= desc_rdata[DESC_TILE_H +: 3];
    dreg_tile_d <= desc_rdata[DESC_TILE_D +: 3];
    dreg_cube <= desc_rdata[DESC_CUBE +: CUBE_BITS];
    dreg_base <= desc_rdata[DESC_BASE +: LINE_ADDR_BITS];
    dreg_last_x <= mip_last(desc_rdata[DESC_LAST_X +: TEXEL_BITS], mip);
    dreg_last_y <= mip_last(desc_rdata[DESC_LAST_Y +: TEXEL_BITS], mip);
    dreg_last_z <= mip_last(desc_rdata[DESC_LAST_Z +: TEXEL_BITS], mip);
  end

endmodule
