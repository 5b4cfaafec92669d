// Translation slice
module tlb_slice
  import tlb_pkg::*;
#(
  parameter int REPLAY_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      fp_valid,
  output logic                      fp_ready,
  input  logic [FP_BITS-1:0]        fp_data,

  output logic                      res_valid,
  output logic [RES_BITS-1:0]       res_data,

  output logic                      mreq_valid,
  output logic [LINE_ADDR_BITS-1:0] mreq_addr,
  output logic [ID_BITS-1:0]        mreq_id,
  input  logic                      mreq_credit,

  input  logic                      bc_valid,
  input  logic [1:0]                bc_op,
  input  logic [ID_BITS-1:0]        bc_id,
  input  logic [VOL_BITS-1:0]       bc_vol,
  input  logic                      bc_seq,
  input  logic [LINE_BITS-1:0]      bc_data,
  output logic                      bc_done,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,
  input  logic                      bist_mode,
  input  logic                      bist_start,
  output logic                      bist_done,
  output logic [8:0]                bist_fail
);

  localparam int ENTRY_BITS = $clog2(REPLAY_DEPTH);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Front, descriptor and tile stages
  logic                        reinject;
  logic [ENTRY_BITS-1:0]       reinject_entry;
  logic [FP_BITS-1:0]          reinject_footprint;
  logic [BANKS-1:0]            reinject_mask;
  logic                        bist_active;
  logic                        desc_read;
  logic [DESC_ADDR_BITS-1:0]   desc_addr;
  logic [DESC_BITS-1:0]        desc_rdata;

  logic                        dreg_valid;
  logic                        dreg_copy;
  logic [ENTRY_BITS-1:0]       dreg_entry;
  logic [BANKS-1:0]            dreg_mask;
  logic [FP_BITS-1:0]          dreg_footprint;
  logic                        dreg_lookup;
  logic [SLOT_BITS-1:0]        dreg_tail;
  logic [2:0]                  dreg_tile_w;
  logic [2:0]                  dreg_tile_h;
  logic [2:0]                  dreg_tile_d;
  logic [CUBE_BITS-1:0]        dreg_cube;
  logic [LINE_ADDR_BITS-1:0]   dreg_base;
  logic [TEXEL_BITS-1:0]       dreg_last_x;
  logic [TEXEL_BITS-1:0]       dreg_last_y;
  logic [TEXEL_BITS-1:0]       dreg_last_z;

  slice_front #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_front (
    .clk                (clk),
    .rst_n              (rst_n),
    .fp_valid           (fp_valid),
    .fp_ready           (fp_ready),
    .fp_data            (fp_data),
    .reinject           (reinject),
    .reinject_footprint (reinject_footprint),
    .reinject_entry     (reinject_entry),
    .reinject_mask      (reinject_mask),
    .macros_owned       (bist_active),
    .desc_read          (desc_read),
    .desc_addr          (desc_addr),
    .desc_rdata         (desc_rdata),
    .dreg_valid         (dreg_valid),
    .dreg_copy          (dreg_copy),
    .dreg_entry         (dreg_entry),
    .dreg_mask          (dreg_mask),
    .dreg_footprint     (dreg_footprint),
    .dreg_lookup        (dreg_lookup),
    .dreg_tail          (dreg_tail),
    .dreg_tile_w        (dreg_tile_w),
    .dreg_tile_h        (dreg_tile_h),
    .dreg_tile_d        (dreg_tile_d),
    .dreg_cube          (dreg_cube),
    .dreg_base          (dreg_base),
    .dreg_last_x        (dreg_last_x),
    .dreg_last_y        (dreg_last_y),
    .dreg_last_z        (dreg_last_z)
  );

  logic                        tile_valid;
  logic                        tile_copy;
  logic [ENTRY_BITS-1:0]       tile_entry;
  logic [FP_BITS-1:0]          tile_footprint;
  logic                        tile_lookup;
  logic [SLOT_BITS-1:0]        tile_tail;
  logic [2:0]                  tile_parity;
  logic [2:0]                  tile_cross;
  logic [2:0]                  tile_split;
  logic [BANKS-1:0]            tile_used;
  logic [BANKS-1:0]            tile_read;
  logic [BANKS*SET_BITS-1:0]   tile_index;
  logic [COORD_BITS-1:0]       tile_low;
  logic [COORD_BITS-1:0]       tile_high;
  logic [CUBE_BITS-1:0]        tile_cube;
  logic [LINE_ADDR_BITS-1:0]   tile_base;

  slice_tile #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .dreg_valid     (dreg_valid),
    .dreg_copy      (dreg_copy),
    .dreg_entry     (dreg_entry),
    .dreg_mask      (dreg_mask),
    .dreg_footprint (dreg_footprint),
    .dreg_lookup    (dreg_lookup),
    .dreg_tail      (dreg_tail),
    .dreg_tile_w    (dreg_tile_w),
    .dreg_tile_h    (dreg_tile_h),
    .dreg_tile_d    (dreg_tile_d),
    .dreg_cube      (dreg_cube),
    .dreg_base      (dreg_base),
    .dreg_last_x    (dreg_last_x),
    .dreg_last_y    (dreg_last_y),
    .dreg_last_z    (dreg_last_z),
    .tile_valid     (tile_valid),
    .tile_copy      (tile_copy),
    .tile_entry     (tile_entry),
    .tile_footprint (tile_footprint),
    .tile_lookup    (tile_lookup),
    .tile_tail      (tile_tail),
    .tile_parity    (tile_parity),
    .tile_cross     (tile_cross),
    .tile_split     (tile_split),
    .tile_used      (tile_used),
    .tile_read      (tile_read),
    .tile_index     (tile_index),
    .tile_low       (tile_low),
    .tile_high      (tile_high),
    .tile_cube      (tile_cube),
    .tile_base      (tile_base)
  );

  // Miss tracker, fills and bank lookup
  logic [BANKS-1:0]             tracker_match;
  logic [BANKS*ID_BITS-1:0]     tracker_id;
  logic [ENTRIES-1:0]           tracker_free;
  logic [ENTRIES-1:0]           tracker_freed;
  logic                         free_left;
  logic                         tracker_empty;
  logic [ENTRIES-1:0]           alloc;
  logic [ENTRIES*3-1:0]         alloc_slab;
  logic [VOL_BITS-1:0]          alloc_volume;
  logic [MIP_BITS-1:0]          alloc_mip;
  logic [COORD_BITS-1:0]        alloc_low;
  logic [COORD_BITS-1:0]        alloc_high;
  logic [CUBE_BITS-1:0]         alloc_cube;
  logic [LINE_ADDR_BITS-1:0]    alloc_base;
  logic [ID_BITS-1:0]           query_id;
  logic [KEY_BITS-1:0]          query_key;

  logic                         fill_now;
  logic [ID_BITS-1:0]           fill_id;
  logic [SET_BITS-1:0]          fill_index;
  logic [BANK_TAG_BITS-1:0]     fill_tag;
  logic [BANKS*SLOT_BITS-1:0]   fill_line;
  logic                         queue_fill_now;
  logic [ID_BITS-1:0]           queue_fill_id;
  logic [BANKS*SLOT_BITS-1:0]   queue_fill_line;
  logic                         write_now;
  logic [DESC_ADDR_BITS-1:0]    write_addr;
  logic [DESC_BITS-1:0]         write_data;

  logic [BANKS*BANK_WORD_BITS-1:0] bank_rdata;

  slice_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .compare_volume (tile_footprint[FP_VOL +: VOL_BITS]),
    .compare_mip    (tile_footprint[FP_MIP +: MIP_BITS]),
    .compare_low    (tile_low),
    .compare_high   (tile_high),
    .compare_match  (tracker_match),
    .compare_id     (tracker_id),
    .alloc          (alloc),
    .alloc_slab     (alloc_slab),
    .alloc_volume   (alloc_volume),
    .alloc_mip      (alloc_mip),
    .alloc_low      (alloc_low),
    .alloc_high     (alloc_high),
    .alloc_cube     (alloc_cube),
    .alloc_base     (alloc_base),
    .fill_now       (fill_now),
    .fill_id        (fill_id),
    .query_id       (query_id),
    .query_key      (query_key),
    .free           (tracker_free),
    .freed          (tracker_freed),
    .empty          (tracker_empty),
    .mreq_valid     (mreq_valid),
    .mreq_addr      (mreq_addr),
    .mreq_id        (mreq_id),
    .mreq_credit    (mreq_credit)
  );

  slice_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bc_valid        (bc_valid),
    .bc_op           (bc_op),
    .bc_id           (bc_id),
    .bc_vol          (bc_vol),
    .bc_data         (bc_data),
    .query_id        (query_id),
    .query_key       (query_key),
    .fill_now        (fill_now),
    .fill_id         (fill_id),
    .fill_index      (fill_index),
    .fill_tag        (fill_tag),
    .fill_line       (fill_line),
    .queue_fill_now  (queue_fill_now),
    .queue_fill_id   (queue_fill_id),
    .queue_fill_line (queue_fill_line),
    .write_now       (write_now),
    .write_addr      (write_addr),
    .write_data      (write_data)
  );

  logic                         hit_valid;
  logic                         hit_copy;
  logic [ENTRY_BITS-1:0]        hit_entry;
  logic [FP_BITS-1:0]           hit_footprint;
  logic [2:0]                   hit_parity;
  logic [2:0]                   hit_cross;
  logic [BANKS*STATE_BITS-1:0]  hit_state;
  logic [BANKS-1:0]             order_assigned;
  logic [BANKS*ID_BITS-1:0]     order_assigned_id;

  slice_lookup #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_valid        (tile_valid),
    .tile_copy         (tile_copy),
    .tile_entry        (tile_entry),
    .tile_footprint    (tile_footprint),
    .tile_lookup       (tile_lookup),
    .tile_tail         (tile_tail),
    .tile_parity       (tile_parity),
    .tile_cross        (tile_cross),
    .tile_split        (tile_split),
    .tile_used         (tile_used),
    .tile_read         (tile_read),
    .tile_low          (tile_low),
    .tile_high         (tile_high),
    .tile_cube         (tile_cube),
    .tile_base         (tile_base),
    .tracker_match     (tracker_match),
    .tracker_id        (tracker_id),
    .tracker_free      (tracker_free),
    .tracker_freed     (tracker_freed),
    .macros_owned      (bist_active),
    .bank_rdata        (bank_rdata),
    .fill_now          (fill_now),
    .fill_id           (fill_id),
    .fill_line         (fill_line),
    .alloc             (alloc),
    .alloc_slab        (alloc_slab),
    .alloc_volume      (alloc_volume),
    .alloc_mip         (alloc_mip),
    .alloc_low         (alloc_low),
    .alloc_high        (alloc_high),
    .alloc_cube        (alloc_cube),
    .alloc_base        (alloc_base),
    .hit_valid         (hit_valid),
    .hit_copy          (hit_copy),
    .hit_entry         (hit_entry),
    .hit_footprint     (hit_footprint),
    .hit_parity        (hit_parity),
    .hit_cross         (hit_cross),
    .hit_state         (hit_state),
    .order_assigned    (order_assigned),
    .order_assigned_id (order_assigned_id),
    .free_left         (free_left)
  );

  // Order, replay queue and output
  logic                         write_new;
  logic                         write_copy;
  logic [ENTRY_BITS-1:0]        write_entry;
  logic [FP_BITS-1:0]           write_footprint;
  logic [2:0]                   write_parity;
  logic [2:0]                   write_cross;
  logic [BANKS*STATE_BITS-1:0]  write_state;
  logic                         head_leave;
  logic [REQ_TAG_BITS-1:0]      head_tag;
  logic [2:0]                   head_parity;
  logic [2:0]                   head_cross;
  logic [BANKS*SLOT_BITS-1:0]   head_slots;
  logic                         reinject_allow;
  logic                         reinject_wanted;
  logic                         hold_input;

  slice_result #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_result (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit_valid       (hit_valid),
    .hit_copy        (hit_copy),
    .hit_entry       (hit_entry),
    .hit_footprint   (hit_footprint),
    .hit_parity      (hit_parity),
    .hit_cross       (hit_cross),
    .hit_state       (hit_state),
    .fill_now        (fill_now),
    .fill_id         (fill_id),
    .fill_line       (fill_line),
    .write_new       (write_new),
    .write_copy      (write_copy),
    .write_entry     (write_entry),
    .write_footprint (write_footprint),
    .write_parity    (write_parity),
    .write_cross     (write_cross),
    .write_state     (write_state),
    .head_leave      (head_leave),
    .head_tag        (head_tag),
    .head_parity     (head_parity),
    .head_cross      (head_cross),
    .head_slots      (head_slots),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

  slice_replay #(
    .DEPTH      (REPLAY_DEPTH),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_replay (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .write_new          (write_new),
    .write_copy         (write_copy),
    .write_entry        (write_entry),
    .write_footprint    (write_footprint),
    .write_parity       (write_parity),
    .write_cross        (write_cross),
    .write_state        (write_state),
    .write_assigned     (order_assigned),
    .write_assigned_id  (order_assigned_id),
    .fill_now           (queue_fill_now),
    .fill_id            (queue_fill_id),
    .fill_line          (queue_fill_line),
    .head_leave         (head_leave),
    .head_tag           (head_tag),
    .head_parity        (head_parity),
    .head_cross         (head_cross),
    .head_slots         (head_slots),
    .reinject_allow     (reinject_allow),
    .tracker_has_free   (free_left),
    .reinject_wanted    (reinject_wanted),
    .reinject           (reinject),
    .reinject_entry     (reinject_entry),
    .reinject_footprint (reinject_footprint),
    .reinject_mask      (reinject_mask),
    .hold_input         (hold_input)
  );

  // Operations and clear walker
  logic [SET_BITS-1:0]          walk;
  logic                         clear_write;
  logic                         clear_desc;
  logic                         sweep_read;
  logic [BANKS-1:0]             sweep_write;
  logic                         clear_request;

  slice_control #(
    .DEPTH (REPLAY_DEPTH)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .bc_valid        (bc_valid),
    .bc_op           (bc_op),
    .bc_vol          (bc_vol),
    .bc_seq          (bc_seq),
    .bc_done         (bc_done),
    .write_now       (write_now),
    .fp_valid        (fp_valid),
    .fp_ready        (fp_ready),
    .leave           (head_leave),
    .hold_input      (hold_input),
    .reinject_wanted (reinject_wanted),
    .reinject_allow  (reinject_allow),
    .tracker_empty   (tracker_empty),
    .bist_mode       (bist_mode),
    .bist_active     (bist_active),
    .clear_request   (clear_request),
    .bank_rdata      (bank_rdata),
    .walk            (walk),
    .clear_write     (clear_write),
    .clear_desc      (clear_desc),
    .sweep_read      (sweep_read),
    .sweep_write     (sweep_write)
  );

  // March C- engine
  logic                         bist_ce_desc;
  logic                         bist_ce_bank;
  logic                         bist_we;
  logic [7:0]                   bist_addr;
  logic                         bist_data;

  slice_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .active        (bist_active),
    .mem_ce_desc   (bist_ce_desc),
    .mem_ce_bank   (bist_ce_bank),
    .mem_we        (bist_we),
    .mem_addr      (bist_addr),
    .mem_data      (bist_data),
    .desc_rdata    (desc_rdata),
    .bank_rdata    (bank_rdata),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .clear_request (clear_request)
  );

  // Share the descriptor port between lookups, the clear and commit writes
  logic [BANKS:0] read_request;
  logic [BANKS:0] write_request;

  logic                      desc_ce;
  logic                      desc_we;
  logic [DESC_ADDR_BITS-1:0] desc_port_addr;
  logic [DESC_BITS-1:0]      desc_wdata;

  assign read_request[0] = desc_read;
  assign write_request[0] = clear_desc | write_now;

  assign desc_ce = bist_active ? bist_ce_desc : (read_request[0] | write_request[0]);
  assign desc_we = bist_active ? bist_we : write_request[0];
  assign desc_port_addr = bist_active ? bist_addr[DESC_ADDR_BITS-1:0] : (desc_read ? desc_addr : (write_now ? write_addr : walk[DESC_ADDR_BITS-1:0]));
  assign desc_wdata = bist_active ? {DESC_BITS{bist_data}} : (write_now ? write_data : '0);

  sram_desc u_desc (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (desc_we),
    .addr  (desc_port_addr),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  // Share each bank port between lookups, fills, the clear and the sweep
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                      ce;
    logic                      we;
    logic [SET_BITS-1:0]       addr;
    logic [BANK_WORD_BITS-1:0] wdata;
    logic [BANK_WORD_BITS-1:0] fill_word;

    assign read_request[b + 1] = tile_read[b] | sweep_read;
    assign write_request[b + 1] = fill_now | clear_write | sweep_write[b];

    assign fill_word = BANK_WORD_BITS'({fill_tag, fill_line[SLOT_BITS * b +: SLOT_BITS], 1'b1});

    assign ce = bist_active ? bist_ce_bank : (read_request[b + 1] | write_request[b + 1]);
    assign we = bist_active ? bist_we : write_request[b + 1];
    assign addr = bist_active ? bist_addr : (tile_read[b] ? tile_index[SET_BITS * b +: SET_BITS] : (fill_now ? fill_index : walk));
    assign wdata = bist_active ? {BANK_WORD_BITS{bist_data}} : (fill_now ? fill_word : '0);

    sram_bank u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[BANK_WORD_BITS * b +: BANK_WORD_BITS])
    );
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

  // No macro sees a functional read and write on one edge
  port_conflict: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (read_request & write_request) == '0);
`endif

endmodule
