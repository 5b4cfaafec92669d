// Translation slice testbench
`ifndef SLICE_PARAMETERS
`define SLICE_PARAMETERS
`endif

module tlb_slice_tb #(
  parameter int REPLAY_DEPTH = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  import tlb_ref_pkg::*;

  // Volumes
  localparam int VOL_SMALL = 1;
  localparam int VOL_WIDE = 2;
  localparam int VOL_BIG = 3;
  localparam int VOL_TINY = 4;
  localparam int VOL_PACKED = 5;
  localparam int VOL_RANDOM = 8;
  localparam int RANDOM_VOLUMES = 4;
  localparam int VOL_UNUSED = 40;

  localparam int CLEAR_CYCLES = 300;
  localparam int HIT_LATENCY = 7;
  localparam int ERROR_LIMIT = 10;
  localparam longint MAX_CYCLES = 3000000;
  localparam int STALL_CYCLES = 5000;

  // Clock
  real period_ns = 0.943;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Slice ports
  logic         rst_n;
  logic         fp_valid;
  logic         fp_ready;
  logic [63:0]  fp_data;
  logic         res_valid;
  logic [211:0] res_data;
  logic         mreq_valid;
  logic [34:0]  mreq_addr;
  logic [2:0]   mreq_id;
  logic         mreq_credit;
  logic         bc_valid;
  logic [1:0]   bc_op;
  logic [2:0]   bc_id;
  logic [5:0]   bc_vol;
  logic         bc_seq;
  logic [255:0] bc_data;
  logic         bc_done;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done;
  logic [8:0]   bist_fail;

  // Sign-off builds leave the hook empty, depth runs fill it in
  tlb_slice `SLICE_PARAMETERS dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fp_valid    (fp_valid),
    .fp_ready    (fp_ready),
    .fp_data     (fp_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .mreq_valid  (mreq_valid),
    .mreq_addr   (mreq_addr),
    .mreq_id     (mreq_id),
    .mreq_credit (mreq_credit),
    .bc_valid    (bc_valid),
    .bc_op       (bc_op),
    .bc_id       (bc_id),
    .bc_vol      (bc_vol),
    .bc_seq      (bc_seq),
    .bc_data     (bc_data),
    .bc_done     (bc_done),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Random numbers
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned rnd();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo) begin
      return lo;
    end
    return lo + int'(rnd() % longint'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  // Bench state
  string test_name = "";
  longint cycle = 0;
  event sampled;
  int errors = 0;

  tlb_ref_model model;
  tlb_ref_model before_model;
  bit memory_window = 1'b0;

  typedef struct {
    footprint_word_t word;
    longint not_before;
    longint planned;
    bit edge_x;
    bit probe;
  } offer_t;

  typedef struct {
    footprint_word_t word;
    descriptor_word_t desc;
    longint accept_edge;
    result_word_t expect_old;
    result_word_t expect_new;
    bit either;
    bit hit;
    bit exact;
    bit edge_x;
    bit probe;
    int line_count;
    line_address_t lines [8];
    bit waiting [8];
    longint last_fill_edge;
  } pending_t;

  offer_t stream [$];
  bit offered_head = 1'b0;
  int next_tag = 0;
  int tease_percent = 25;

  pending_t pending [$];
  int pending_misses = 0;
  int needed [line_address_t];
  int line_owner [line_address_t];
  longint usable_from [line_address_t];

  bit check_latency = 1'b0;
  bit full_rate = 1'b0;

  // Miss port and L2 model state
  typedef struct {
    int id;
    line_address_t addr;
    longint due;
  } relay_t;

  typedef struct {
    int id;
    line_address_t addr;
    line_word_t data;
    longint due;
  } l2_entry_t;

  bit tracker_busy [8];
  line_address_t tracker_line [8];
  int tracker_count = 0;
  int credits = 4;
  relay_t relay [$];
  l2_entry_t in_l2 [$];
  int free_at [longint];
  bit reserved_at [longint];
  line_word_t bus_data_at [longint];
  line_address_t expected_addr [$];

  int l2_min = 10;
  int l2_max = 40;
  int credit_min = 1;
  int credit_max = 4;
  bit l2_burst = 1'b0;
  bit burst_open = 1'b0;
  int burst_size = 8;
  int burst_wait = 300;
  int l2_extra [line_address_t];

  // Directed fills: a header for the entry that holds a line, on a given edge or as soon as L2 has the line
  typedef struct {
    line_address_t addr;
    longint on_edge;
  } fill_order_t;

  bit l2_directed = 1'b0;
  fill_order_t fill_orders [$];
  longint order_sent_edge = 0;

  // Directed credits: one on each listed edge and none on any other
  bit credit_directed = 1'b0;
  longint credit_edges [$];

  // Lines filled in a directed sequence stay resident. Requests are logged in order, with the edge of each
  // acceptance and of the first fill header.
  bit track_resident = 1'b0;
  bit log_requests = 1'b0;
  line_address_t request_log [$];
  longint accept_log [footprint_word_t];
  longint first_logged_fill = 0;

  // Logged requests with their entry and the edge that loaded them
  typedef struct {
    longint edge_index;
    int id;
    line_address_t addr;
  } request_t;

  request_t request_trace [$];

  // Result edge after the fill that ends a footprint's wait (Misses and order)
  bit check_fill_edge = 1'b0;
  int fill_edge_checks = 0;
  longint last_load_edge = 0;

  // Control operation state
  bit ctrl_pending = 1'b0;
  int ctrl_op = 0;
  int ctrl_vol = 0;
  descriptor_word_t ctrl_data = '0;
  bit ctrl_new_memory = 1'b0;
  bit last_seq = 1'b0;
  bit last_done = 1'b0;
  bit op_active = 1'b0;
  int op_kind = 0;
  bit op_seq = 1'b0;
  int op_vol = 0;
  bit op_new_memory = 1'b0;
  longint op_header_edge = 0;
  longint op_done_edge = 0;
  int ops_done = 0;
  longint ctrl_edge = 0;
  bit input_hold = 1'b0;

  // Reset and BIST state
  bit rst_drive = 1'b0;
  bit reset_seen = 1'b0;
  bit in_reset_prev = 1'b0;
  int resets = 0;
  longint release_edge = 0;
  bit clear_wait = 1'b0;
  int clear_limit = CLEAR_CYCLES + 1;
  int last_clear_cycles = 0;
  bit bist_mode_drive = 1'b0;
  bit bist_start_drive = 1'b0;
  bit bist_mode_prev = 1'b0;
  longint bist_mode_edge = 0;

  // Statistics
  int results = 0;
  int exact_checks = 0;
  int requests = 0;
  int fill_headers = 0;
  int back_to_back_fills = 0;
  longint last_fill_edge = -10;
  longint last_progress_edge = 0;
  int max_pending = 0;
  int ready_low_cycles = 0;
  int lost_footprints = 0;
  int probe_checks [$];
  bit drain_active = 1'b0;
  longint drain_limit = 0;
  longint drain_last = 0;
  int drain_checked = 0;
  int requests_mark = 0;
  longint recent_accepts [$];
  bit header_in_reset = 1'b0;
  int accepted_since_reset = 0;
  longint last_header_edge = -10;
  int ready_checks = 0;

  // Report a mismatch and stop after too many
  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("[%0d] %s: stopping after %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string slots_text(result_word_t word);
    string text;
    text = "";
    for (int k = 0; k < SLOTS; k++) begin
      text = {text, $sformatf(" %0d:%06h%s", k, result_page(word, k), result_resident(word, k) ? "r" : "-")};
    end
    return text;
  endfunction

  // Footprint words
  function automatic footprint_word_t make_footprint(int volume, int mip, int x, int y, int z);
    footprint_t fp;
    fp.volume = volume;
    fp.mip = mip;
    fp.x = x;
    fp.y = y;
    fp.z = z;
    fp.tag = next_tag;
    next_tag = (next_tag + 1) % 4096;
    return pack_footprint(fp);
  endfunction

  // Descriptor words
  function automatic descriptor_word_t make_descriptor(int tile_w, int tile_h, int tile_d, int cube, int packed_mip,
                                                       line_address_t base, int last_x, int last_y, int last_z,
                                                       bit [3:0] tail_res);
    descriptor_t d;
    d.valid = 1'b1;
    d.tile_w = tile_w;
    d.tile_h = tile_h;
    d.tile_d = tile_d;
    d.cube = cube;
    d.packed_mip = packed_mip;
    d.base = base;
    d.last_x = last_x;
    d.last_y = last_y;
    d.last_z = last_z;
    d.tail_res = tail_res;
    for (int j = 0; j < 4; j++) begin
      d.tail_page[j] = 24'(rnd());
    end
    return pack_descriptor(d);
  endfunction

  // Random descriptor within the legal ranges
  function automatic descriptor_word_t random_descriptor(int region);
    int tile_w;
    int tile_h;
    int tile_d;
    int cube;
    int span_x;
    int span_y;
    int span_z;
    tile_w = urange(4, 6);
    tile_h = urange(4, 6);
    tile_d = urange(4, 6);
    cube = urange(0, 7);
    span_x = (1 << (cube + tile_w + 1)) > 16384 ? 16384 : (1 << (cube + tile_w + 1));
    span_y = (1 << (cube + tile_h + 1)) > 16384 ? 16384 : (1 << (cube + tile_h + 1));
    span_z = (1 << (cube + tile_d + 1)) > 16384 ? 16384 : (1 << (cube + tile_d + 1));
    return make_descriptor(tile_w, tile_h, tile_d, cube, urange(0, cube + 1), line_address_t'({7'(region), 28'(rnd() % 4096)}),
                           urange(0, span_x - 1), urange(0, span_y - 1), urange(0, span_z - 1), 4'(rnd()));
  endfunction

  // Fixed volumes
  descriptor_word_t desc_small;
  descriptor_word_t desc_wide;
  descriptor_word_t desc_big;
  descriptor_word_t desc_tiny;
  descriptor_word_t desc_packed;
  descriptor_word_t desc_random [RANDOM_VOLUMES];

  function automatic void make_volumes();
    // 128 x 128 x 64 texels in 32 x 32 x 16 tiles
    desc_small = make_descriptor(5, 5, 4, 1, 2, {7'd1, 28'd0}, 127, 127, 63, 4'b1011);
    // 16,384 texels a side in 16-texel tiles, page table wrapping past the top line address
    desc_wide = make_descriptor(4, 4, 4, 9, 10, 35'h7_FFFF_FC18, 16383, 16383, 16383, 4'b0110);
    // 1024 x 1024 x 512 texels in 16 x 16 x 32 tiles
    desc_big = make_descriptor(4, 4, 5, 5, 6, {7'd3, 28'd0}, 1023, 1023, 511, 4'b1101);
    desc_tiny = make_descriptor(4, 4, 4, 0, 1, {7'd4, 28'd12345}, 31, 31, 31, 4'b0101);
    desc_packed = make_descriptor(6, 6, 6, 2, 0, {7'd5, 28'd0}, 400, 300, 200, 4'b1110);
    for (int i = 0; i < RANDOM_VOLUMES; i++) begin
      desc_random[i] = random_descriptor(8 + i);
    end
  endfunction

  // Tile size of a volume
  function automatic int tile_size(descriptor_word_t word, int axis);
    descriptor_t d;
    d = unpack_descriptor(word);
    return 1 << ((axis == 0) ? d.tile_w : (axis == 1) ? d.tile_h : d.tile_d);
  endfunction

  // Coordinate in [lo, hi], often the last texel of a tile so that the footprint straddles it
  function automatic int pick_coord(int lo, int hi, int tile, int straddle_percent);
    int first;
    int last;
    if (hi > 16384) begin
      hi = 16384;
    end
    if (hi <= lo) begin
      return lo;
    end
    if (chance(straddle_percent)) begin
      first = (lo + tile) / tile;
      last = hi / tile;
      if (last >= first) begin
        return urange(first, last) * tile - 1;
      end
    end
    return urange(lo, hi - 1);
  endfunction

  // Output checks
  function automatic void check_outputs();
    if ($isunknown({fp_ready, res_valid, mreq_valid, bc_done, bist_done, bist_fail})) begin
      fail($sformatf("unknown control output: fp_ready %b res_valid %b mreq_valid %b bc_done %b bist_done %b bist_fail %b",
                     fp_ready, res_valid, mreq_valid, bc_done, bist_done, bist_fail));
    end
    if ($isunknown(res_data) || $isunknown(mreq_addr) || $isunknown(mreq_id)) begin
      fail("unknown bit on res_data, mreq_addr or mreq_id");
    end
    if (res_valid !== 1'b1 && res_data !== '0) begin
      fail($sformatf("res_data is not 0 while res_valid is low: %s", result_text(res_data)));
    end
    if (mreq_valid !== 1'b1 && (mreq_addr !== '0 || mreq_id !== '0)) begin
      fail($sformatf("mreq_addr %h or mreq_id %0d not 0 while mreq_valid is low", mreq_addr, mreq_id));
    end
    if (in_reset_prev) begin
      if (fp_ready !== 1'b0 || res_valid !== 1'b0 || mreq_valid !== 1'b0 || bc_done !== 1'b0) begin
        fail($sformatf("outputs active in reset: fp_ready %b res_valid %b mreq_valid %b bc_done %b",
                       fp_ready, res_valid, mreq_valid, bc_done));
      end
    end
  endfunction

  // Result against the oldest footprint
  function automatic void take_result();
    pending_t p;
    result_word_t got;
    longint load_edge;
    longint latency;
    bit bad;
    if (res_valid !== 1'b1) begin
      return;
    end
    got = res_data;
    load_edge = cycle - 1;
    if (pending.size() == 0) begin
      fail($sformatf("result with no footprint outstanding: %s", result_text(got)));
      return;
    end
    p = pending.pop_front();
    latency = load_edge - p.accept_edge;
    bad = (got[11:0] != p.word[63:52]);
    for (int k = 0; k < SLOTS; k++) begin
      bit [24:0] slot;
      bit [24:0] old_slot;
      bit [24:0] new_slot;
      slot = got[12+25*k +: 25];
      old_slot = p.expect_old[12+25*k +: 25];
      new_slot = p.expect_new[12+25*k +: 25];
      if (p.either) begin
        bad |= (slot != old_slot) && (slot != new_slot);
      end else begin
        bad |= (slot != new_slot);
      end
    end
    if (bad) begin
      fail($sformatf("result mismatch for %s accepted at edge %0d, latency %0d\n    got     %s\n    expected%s%s",
                     footprint_text(p.word), p.accept_edge, latency, result_text(got), slots_text(p.expect_new),
                     p.either ? {"\n    or old  ", slots_text(p.expect_old), " (each slot)"} : ""));
    end
    if (p.exact && latency != HIT_LATENCY) begin
      fail($sformatf("all-hit footprint %s with nothing waiting ahead took %0d cycles, not %0d",
                     footprint_text(p.word), latency, HIT_LATENCY));
    end
    if (p.exact) begin
      exact_checks++;
    end

    // A footprint whose last waiting line came with the header of edge H loads on edge H+8 once every older
    // result is out by then (Misses and order)
    if (check_fill_edge && p.last_fill_edge != 0 && last_load_edge <= p.last_fill_edge) begin
      bit resolved;
      resolved = 1'b1;
      for (int i = 0; i < p.line_count; i++) begin
        resolved &= !p.waiting[i];
      end
      if (resolved) begin
        fill_edge_checks++;
        if (load_edge != p.last_fill_edge + 8) begin
          fail($sformatf("%s waited for the fill header of edge %0d and loaded its result on edge %0d, not %0d",
                         footprint_text(p.word), p.last_fill_edge, load_edge, p.last_fill_edge + 8));
        end
      end
    end
    last_load_edge = load_edge;
    if (p.edge_x) begin
      for (int k = 0; k < SLOTS; k += 2) begin
        if (got[12+25*k +: 25] != got[12+25*(k+1) +: 25]) begin
          fail($sformatf("footprint %s at the last texel: slot %0d differs from slot %0d", footprint_text(p.word), k + 1, k));
        end
      end
    end
    for (int i = 0; i < p.line_count; i++) begin
      needed[p.lines[i]]--;
      if (needed[p.lines[i]] == 0) begin
        needed.delete(p.lines[i]);
      end
    end
    if (!p.hit) begin
      pending_misses--;
    end

    // Queue drain after a probe miss must run at one result a cycle
    if (drain_active) begin
      if (p.accept_edge <= drain_limit) begin
        if (load_edge != drain_last + 1) begin
          fail($sformatf("queue drain after a miss: result of %s loaded at edge %0d, expected %0d",
                         footprint_text(p.word), load_edge, drain_last + 1));
        end
        drain_last = load_edge;
        drain_checked++;
      end else begin
        drain_active = 1'b0;
      end
    end
    if (p.probe) begin
      probe_checks.push_back(exact_checks);
      drain_active = 1'b1;
      drain_limit = load_edge - HIT_LATENCY;
      drain_last = load_edge;
    end

    results++;
    last_progress_edge = cycle;
  endfunction

  // Miss request
  function automatic void take_request();
    int id;
    line_address_t addr;
    if (mreq_valid !== 1'b1) begin
      return;
    end
    id = mreq_id;
    addr = mreq_addr;
    requests++;
    credits--;
    if (credits < 0) begin
      fail($sformatf("miss request for %h sent without a credit", addr));
      credits = 0;
    end
    if (tracker_busy[id]) begin
      fail($sformatf("miss request for %h on tracker entry %0d, which still waits for %h", addr, id, tracker_line[id]));
    end
    for (int i = 0; i < 8; i++) begin
      if (tracker_busy[i] && tracker_line[i] == addr) begin
        fail($sformatf("slab %h requested again while entry %0d holds it", addr, i));
      end
    end
    if (!needed.exists(addr)) begin
      fail($sformatf("miss request for line %h, which no outstanding footprint needs", addr));
    end
    if ((check_latency || track_resident) && usable_from.exists(addr)) begin
      fail($sformatf("miss request for line %h, which is resident in a conflict-free working set", addr));
    end
    if (log_requests) begin
      request_log.push_back(addr);
      request_trace.push_back('{edge_index: cycle - 1, id: id, addr: addr});
    end
    foreach (expected_addr[i]) begin
      if (expected_addr[i] == addr) begin
        $display("[%0d] %s: miss request for line %h as computed by hand", cycle, test_name, addr);
        expected_addr.delete(i);
        break;
      end
    end
    if (!tracker_busy[id]) begin
      tracker_count++;
    end
    tracker_busy[id] = 1'b1;
    tracker_line[id] = addr;
    relay.push_back('{id: id, addr: addr, due: cycle + urange(credit_min, credit_max)});
    last_progress_edge = cycle;
  endfunction

  // Control operation done
  function automatic void take_done();
    if (bc_done === last_done) begin
      return;
    end
    if (!op_active || bc_done !== op_seq) begin
      fail($sformatf("bc_done changed to %b with no operation of that sequence bit open", bc_done));
      last_done = bc_done;
      return;
    end
    op_done_edge = cycle - 1;
    if (op_kind == 1 || op_kind == 2) begin
      if (pending.size() != 0 || tracker_count != 0) begin
        fail($sformatf("%s of volume %0d done with %0d footprints and %0d tracker entries still outstanding",
                       op_kind == 1 ? "invalidate" : "commit sweep", op_vol, pending.size(), tracker_count));
      end
      if (op_kind == 2) begin
        input_hold = 1'b1;
      end
      memory_window = 1'b0;
    end else begin
      if (op_done_edge < op_header_edge + 4) begin
        fail($sformatf("commit write done at edge %0d, before its data at edge %0d", op_done_edge, op_header_edge + 4));
      end
      input_hold = 1'b0;
    end
    last_done = op_seq;
    op_active = 1'b0;
    ops_done++;
  endfunction

  // Footprint accepted on this edge
  function automatic void accept(offer_t offer);
    pending_t p;
    line_address_t lines [$];
    int volume;
    volume = offer.word[5:0];
    if (offer.planned != 0 && offer.planned != cycle) begin
      fail($sformatf("directed footprint %s planned for edge %0d was accepted on edge %0d", footprint_text(offer.word),
                     offer.planned, cycle));
    end
    p.word = offer.word;
    p.last_fill_edge = 0;
    if (log_requests) begin
      accept_log[offer.word] = cycle;
    end
    p.desc = model.descriptor[volume];
    p.accept_edge = cycle;
    p.expect_new = model.translate_with(p.desc, p.word);
    p.either = memory_window;
    p.expect_old = p.expect_new;
    if (memory_window) begin
      p.expect_old = before_model.translate_with(p.desc, p.word);
    end
    p.edge_x = offer.edge_x;
    p.probe = offer.probe;
    model.footprint_lines(p.desc, p.word, lines);
    p.line_count = lines.size();
    p.hit = 1'b1;
    foreach (lines[i]) begin
      p.lines[i] = lines[i];
      p.waiting[i] = !usable_from.exists(lines[i]) || usable_from[lines[i]] > cycle;
      if (needed.exists(lines[i])) begin
        needed[lines[i]]++;
      end else begin
        needed[lines[i]] = 1;
      end
      line_owner[lines[i]] = volume;
      if (!usable_from.exists(lines[i]) || usable_from[lines[i]] > cycle) begin
        p.hit = 1'b0;
      end
    end
    if (pending.size() == 0) begin
      last_progress_edge = cycle;
    end

    // Expect latency 7 only while no earlier miss is still out, since a footprint admitted behind a waiting
    // miss joins the replay queue. Resident lines count only in a working set that no fill can evict, but
    // footprints that need no lookup are checked in every test.
    p.exact = (check_latency || p.line_count == 0) && p.hit && (pending_misses == 0);
    if (!p.hit) begin
      pending_misses++;
    end
    pending.push_back(p);
    accepted_since_reset++;
    recent_accepts.push_back(cycle);
    if (recent_accepts.size() > 64) begin
      void'(recent_accepts.pop_front());
    end
    if (pending.size() > max_pending) begin
      max_pending = pending.size();
    end
  endfunction

  function automatic void take_footprint(bit rst_sampled);
    offer_t offer;
    if (full_rate && fp_valid === 1'b1 && offered_head && fp_ready !== 1'b1) begin
      fail("fp_ready low during all-hit traffic");
    end
    if (fp_valid === 1'b1 && fp_ready !== 1'b1) begin
      ready_low_cycles++;
    end
    if (input_hold && fp_ready === 1'b1) begin
      fail("fp_ready high between commit sweep and commit write");
    end
    if (fp_valid !== 1'b1 || fp_ready !== 1'b1) begin
      return;
    end
    if (!offered_head || stream.size() == 0) begin
      fail("footprint accepted although fp_ready was low when it was offered");
      return;
    end
    offer = stream.pop_front();
    if (!rst_sampled) begin
      lost_footprints++;
      return;
    end
    if (bist_mode_prev) begin
      fail("footprint accepted in BIST mode");
    end
    accept(offer);
  endfunction

  // Broadcast header and fill data sampled on this edge
  function automatic void take_header();
    int id;

    // Free a tracker entry on the edge that takes its line, so a request on it before then is a reuse
    if (free_at.exists(cycle)) begin
      id = free_at[cycle];
      free_at.delete(cycle);
      tracker_busy[id] = 1'b0;
      tracker_count--;
    end
    if (bc_valid !== 1'b1) begin
      return;
    end
    last_header_edge = cycle;
    if (bc_op == 2'd0) begin
      id = bc_id;
      reserved_at[cycle + 1] = 1'b1;
      free_at[cycle + 4] = id;
      if ((check_latency || track_resident) && !usable_from.exists(tracker_line[id])) begin
        usable_from[tracker_line[id]] = cycle + 2;
      end
      if (check_fill_edge) begin
        foreach (pending[i]) begin
          for (int j = 0; j < pending[i].line_count; j++) begin
            if (pending[i].waiting[j] && pending[i].lines[j] == tracker_line[id]) begin
              pending[i].waiting[j] = 1'b0;
              pending[i].last_fill_edge = cycle;
            end
          end
        end
      end
      fill_headers++;
      if (log_requests && first_logged_fill == 0) begin
        first_logged_fill = cycle;
      end
      if (last_fill_edge == cycle - 1) begin
        back_to_back_fills++;
      end
      last_fill_edge = cycle;
      return;
    end
    op_active = 1'b1;
    op_kind = bc_op;
    op_seq = bc_seq;
    op_vol = bc_vol;
    op_header_edge = cycle;
    usable_from.delete();
    if (op_kind == 1 && op_new_memory) begin
      change_memory(op_vol);
    end
    if (op_kind == 3) begin
      model.commit(op_vol, ctrl_data);
    end
  endfunction

  // Arbiter credit, which also passes the request to L2. It is counted after the request check of the same
  // edge, so a credit returned on an edge may already pay for a request loaded on that edge.
  function automatic void take_credit();
    relay_t head;
    if (mreq_credit !== 1'b1) begin
      return;
    end
    head = relay.pop_front();
    credits++;
    in_l2.push_back('{id: head.id, addr: head.addr, data: model.read_line(head.addr),
                      due: cycle + urange(l2_min, l2_max) + (l2_extra.exists(head.addr) ? l2_extra[head.addr] : 0)});
  endfunction

  // The footprint link lists every reason for a low fp_ready, and a queue holding a miss that still waits for
  // its fill is none of them. Checked only in latency phases, where single misses never fill the tracker, so
  // no re-injection takes a cycle. A line arrives four edges after its header, so its miss waits that long.
  function automatic void check_ready_while_waiting();
    bit waiting;
    if (!check_latency || clear_wait || op_active || input_hold || last_header_edge == cycle - 1) begin
      return;
    end
    // Two queue entries short of full, so the queue still has credit
    if (pending.size() == 0 || pending.size() > REPLAY_DEPTH - 2) begin
      return;
    end
    waiting = 1'b0;
    foreach (pending[i]) begin
      for (int j = 0; j < pending[i].line_count; j++) begin
        if (!usable_from.exists(pending[i].lines[j]) || usable_from[pending[i].lines[j]] >= cycle - 1) begin
          waiting = 1'b1;
        end
      end
    end
    if (!waiting) begin
      return;
    end
    ready_checks++;
    if (fp_ready !== 1'b1) begin
      fail($sformatf("fp_ready low while %0d footprints are outstanding and a miss still waits for its fill", pending.size()));
    end
  endfunction

  // A footprint holds a queue credit from its acceptance until it leaves the queue or passes from hit straight
  // to order, so at most REPLAY_DEPTH of them and the one in order lie between acceptance and the output
  // register (Protocol models, Rules that the models forced, rule 6)
  function automatic void check_credits();
    if (pending.size() > REPLAY_DEPTH + 1) begin
      fail($sformatf("%0d footprints accepted and not yet loaded into the output register, more than the %0d queue credits and order",
                     pending.size(), REPLAY_DEPTH));
    end
  endfunction

  function automatic void check_reserved();
    if (reserved_at.exists(cycle)) begin
      reserved_at.delete(cycle);
      if (fp_ready === 1'b1) begin
        fail("fp_ready high in the cycle after a fill header");
      end
    end
  endfunction

  // Write new page-table lines for a volume. Until the invalidation is done, each slot of a footprint may
  // show the old or the new entry, and afterwards only the new one.
  function automatic void change_memory(int volume);
    before_model = new();
    before_model.memory = model.memory;
    before_model.descriptor = model.descriptor;
    foreach (line_owner[addr]) begin
      if (line_owner[addr] == volume) begin
        model.write_line(addr, random_wide());
      end
    end
    memory_window = 1'b1;
    foreach (pending[i]) begin
      if (!pending[i].either) begin
        pending[i].expect_old = pending[i].expect_new;
      end
      pending[i].expect_new = model.translate_with(pending[i].desc, pending[i].word);
      pending[i].either = 1'b1;
    end
  endfunction

  // Everything that a reset drops
  function automatic void flush_for_reset();
    pending.delete();
    pending_misses = 0;
    needed.delete();
    usable_from.delete();
    for (int i = 0; i < 8; i++) begin
      tracker_busy[i] = 1'b0;
    end
    tracker_count = 0;
    credits = 4;
    relay.delete();
    in_l2.delete();
    free_at.delete();
    reserved_at.delete();
    bus_data_at.delete();
    burst_open = 1'b0;
    ctrl_pending = 1'b0;
    op_active = 1'b0;
    last_seq = 1'b0;
    last_done = 1'b0;
    input_hold = 1'b0;
    memory_window = 1'b0;
    drain_active = 1'b0;
    accepted_since_reset = 0;
    model.clear_descriptors();
  endfunction

  function automatic void track_reset(bit rst_sampled);
    if (!rst_sampled) begin
      if (!in_reset_prev) begin
        resets++;
      end
      flush_for_reset();
      clear_wait = 1'b0;
      return;
    end
    if (in_reset_prev) begin
      release_edge = cycle;
      clear_wait = 1'b1;
    end
  endfunction

  // Time from reset release or BIST exit to fp_ready
  function automatic void track_clear();
    longint took;
    if (!clear_wait || in_reset_prev) begin
      return;
    end
    took = cycle - 1 - release_edge;
    if (fp_ready === 1'b1) begin
      clear_wait = 1'b0;
      last_clear_cycles = int'(took);

      // Writing 256 sets of a single-port bank takes at least 256 cycles, the last one with fp_ready
      if (took < 255) begin
        fail($sformatf("fp_ready rose %0d cycles after the clear started, too soon to clear 256 bank sets", took));
      end
      if (took > clear_limit) begin
        fail($sformatf("fp_ready rose %0d cycles after the clear started, limit %0d", took, clear_limit));
      end
    end else if (took == clear_limit + 1) begin
      fail($sformatf("fp_ready still low %0d cycles after the clear started", took));
    end
  endfunction

  function automatic void track_bist();
    if (bist_mode === 1'b1) begin
      if (!bist_mode_prev) begin
        bist_mode_edge = cycle;
      end
      bist_mode_prev = 1'b1;
      if (cycle > bist_mode_edge + 1 && (fp_ready !== 1'b0 || res_valid !== 1'b0 || mreq_valid !== 1'b0)) begin
        fail($sformatf("slice active in BIST mode: fp_ready %b res_valid %b mreq_valid %b", fp_ready, res_valid, mreq_valid));
      end
    end else if (bist_mode_prev) begin
      bist_mode_prev = 1'b0;
      release_edge = cycle;
      clear_wait = 1'b1;
      model.clear_descriptors();
      usable_from.delete();
    end
  endfunction

  // Sample every port on the rising edge. Outputs seen here were loaded on the previous edge, while the
  // inputs are the ones that this edge takes.
  function automatic void monitor_edge();
    bit rst_sampled;
    rst_sampled = (rst_n === 1'b1);
    if (!reset_seen) begin
      if (rst_n === 1'b0) begin
        reset_seen = 1'b1;
        resets++;
        flush_for_reset();
        in_reset_prev = 1'b1;
      end
      return;
    end
    check_outputs();
    if (!in_reset_prev) begin
      take_result();
      check_credits();
      take_request();
      take_done();
      check_reserved();
      check_ready_while_waiting();
      track_clear();
    end
    take_footprint(rst_sampled);
    if (rst_sampled) begin
      take_header();
      take_credit();
    end
    track_reset(rst_sampled);
    track_bist();
    in_reset_prev = !rst_sampled;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: cycle limit reached");
      $display("BENCH FAIL");
      $finish;
    end
    if (op_active && cycle > op_header_edge + 20000) begin
      fail($sformatf("watchdog: control operation %0d on volume %0d not done after 20000 cycles", op_kind, op_vol));
      $display("BENCH FAIL");
      $finish;
    end
    if (pending.size() > 0 && cycle > last_progress_edge + STALL_CYCLES) begin
      fail($sformatf("watchdog: no result or request for %0d cycles with %0d footprints outstanding, oldest %s",
                     STALL_CYCLES, pending.size(), footprint_text(pending[0].word)));
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    monitor_edge();
    -> sampled;
  end

  // Pick the next L2 response for the bus
  function automatic int pick_fill(longint next_edge);
    int best;
    best = -1;
    if (l2_burst) begin
      if (!burst_open && in_l2.size() > 0) begin
        burst_open = (in_l2.size() >= burst_size) || (in_l2[0].due + burst_wait <= next_edge);
      end
      if (!burst_open) begin
        return -1;
      end
      if (in_l2.size() == 1) begin
        burst_open = 1'b0;
      end
      return (in_l2.size() > 0) ? 0 : -1;
    end
    foreach (in_l2[i]) begin
      if (in_l2[i].due <= next_edge && (best < 0 || in_l2[i].due < in_l2[best].due)) begin
        best = i;
      end
    end
    return best;
  endfunction

  // Take the next directed fill whose edge has come and whose line is at L2
  function automatic int pick_ordered(longint next_edge);
    fill_order_t order;
    if (fill_orders.size() == 0) begin
      return -1;
    end
    order = fill_orders[0];
    if (order.on_edge > next_edge) begin
      return -1;
    end
    foreach (in_l2[i]) begin
      if (in_l2[i].addr == order.addr) begin
        if (order.on_edge != 0 && order.on_edge != next_edge) begin
          fail($sformatf("directed fill for line %h planned for edge %0d sent on edge %0d", order.addr, order.on_edge, next_edge));
        end
        void'(fill_orders.pop_front());
        order_sent_edge = next_edge;
        return i;
      end
    end
    if (order.on_edge != 0) begin
      fail($sformatf("directed fill for line %h on edge %0d: its request has not reached L2", order.addr, order.on_edge));
      void'(fill_orders.pop_front());
    end
    return -1;
  endfunction

  // Drive every input on the falling edge for the next rising edge
  function automatic void drive_inputs();
    longint next_edge;
    int pick;
    next_edge = cycle + 1;
    rst_n = rst_drive;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = bist_mode_drive;
    bist_start = bist_start_drive;

    // Footprint, withdrawn or changed now and then while it cannot be taken
    offered_head = 1'b0;
    fp_valid = 1'b0;
    fp_data = 64'(rnd());
    if (stream.size() > 0 && stream[0].not_before <= next_edge) begin
      if (!(fp_ready !== 1'b1 && reset_seen && chance(tease_percent))) begin
        fp_valid = 1'b1;
        fp_data = stream[0].word;
        offered_head = 1'b1;
      end else begin
        fp_valid = chance(50);
      end
    end else if (fp_ready !== 1'b1 && reset_seen) begin
      fp_valid = chance(tease_percent);
    end

    // Credit for the oldest request at the arbiter, in a directed sequence only on a listed edge
    mreq_credit = 1'b0;
    if (!credit_directed) begin
      mreq_credit = rst_drive && relay.size() > 0 && relay[0].due <= next_edge;
    end else if (credit_edges.size() > 0 && credit_edges[0] <= next_edge) begin
      if (credit_edges[0] != next_edge) begin
        fail($sformatf("directed credit planned for edge %0d sent on edge %0d", credit_edges[0], next_edge));
      end else if (relay.size() == 0) begin
        fail($sformatf("directed credit on edge %0d with no request at the arbiter", next_edge));
      end else begin
        mreq_credit = rst_drive;
      end
      void'(credit_edges.pop_front());
    end

    // Broadcast header, fills ahead of control operations
    bc_valid = 1'b0;
    bc_op = 2'(rnd());
    bc_id = 3'(rnd());
    bc_vol = 6'(rnd());
    bc_seq = 1'(rnd());
    if (rst_drive || header_in_reset) begin
      pick = -1;
      if (rst_drive) begin
        pick = l2_directed ? pick_ordered(next_edge) : pick_fill(next_edge);
      end
      if (pick >= 0) begin
        bc_valid = 1'b1;
        bc_op = 2'd0;
        bc_id = 3'(in_l2[pick].id);
        bus_data_at[next_edge + 4] = in_l2[pick].data;
        in_l2.delete(pick);
      end else if (ctrl_pending && next_edge >= ctrl_edge) begin
        if (ctrl_edge != 0 && next_edge != ctrl_edge) begin
          fail($sformatf("directed control header planned for edge %0d sent on edge %0d", ctrl_edge, next_edge));
        end
        ctrl_edge = 0;
        bc_valid = 1'b1;
        bc_op = 2'(ctrl_op);
        bc_vol = 6'(ctrl_vol);
        last_seq = !last_seq;
        bc_seq = last_seq;
        op_new_memory = ctrl_new_memory;
        if (ctrl_op == 3) begin
          bus_data_at[next_edge + 4] = ctrl_data;
        end
        ctrl_pending = 1'b0;
        header_in_reset = 1'b0;
      end
    end
    if (bus_data_at.exists(next_edge)) begin
      bc_data = bus_data_at[next_edge];
      bus_data_at.delete(next_edge);
    end else begin
      bc_data = random_wide();
    end
  endfunction

  always @(negedge clk) begin
    drive_inputs();
  end

  // Test steps
  task automatic step(int count = 1);
    repeat (count) @(sampled);
  endtask

  function automatic void send(int volume, int mip, int x, int y, int z, bit edge_x = 1'b0, bit probe = 1'b0,
                               longint not_before = 0);
    stream.push_back('{word: make_footprint(volume, mip, x, y, z), not_before: not_before, planned: 0, edge_x: edge_x, probe: probe});
  endfunction

  function automatic bit idle();
    return stream.size() == 0 && pending.size() == 0 && tracker_count == 0 && in_l2.size() == 0 && relay.size() == 0
           && !ctrl_pending && !op_active;
  endfunction

  task automatic wait_idle(int timeout = 20000);
    longint start;
    start = cycle;
    while (!idle()) begin
      if (cycle > start + timeout) begin
        fail($sformatf("%0d footprints still queued, %0d outstanding, %0d tracker entries after %0d cycles",
                       stream.size(), pending.size(), tracker_count, timeout));
        $display("BENCH FAIL");
        $finish;
      end
      step();
    end
  endtask

  task automatic wait_ready(int timeout = 2000);
    longint start;
    start = cycle;
    while (clear_wait || fp_ready !== 1'b1) begin
      if (cycle > start + timeout) begin
        fail("fp_ready did not rise");
        $display("BENCH FAIL");
        $finish;
      end
      step();
    end
  endtask

  task automatic apply_reset(int length);
    rst_drive = 1'b0;
    step(length);
    rst_drive = 1'b1;
  endtask

  // Send one control operation, on a given edge if one is planned, and wait for its done or for a reset that
  // cuts it off
  task automatic control(int op, int volume, descriptor_word_t data = '0, bit new_memory = 1'b0, bit wait_done = 1'b1,
                         longint at_edge = 0);
    int done_before;
    int resets_before;
    longint start;
    while (op_active || ctrl_pending) begin
      step();
    end
    done_before = ops_done;
    resets_before = resets;
    ctrl_op = op;
    ctrl_vol = volume;
    ctrl_data = data;
    ctrl_new_memory = new_memory;
    ctrl_edge = at_edge;
    ctrl_pending = 1'b1;
    if (!wait_done) begin
      return;
    end
    start = cycle;
    while (ops_done == done_before && resets == resets_before) begin
      if (cycle > start + 20000) begin
        fail($sformatf("control operation %0d on volume %0d not done after 20000 cycles", op, volume));
        $display("BENCH FAIL");
        $finish;
      end
      step();
    end
  endtask

  task automatic commit(int volume, descriptor_word_t word);
    control(2, volume);
    control(3, volume, word);
  endtask

  task automatic invalidate(int volume, bit new_memory);
    control(1, volume, '0, new_memory);
  endtask

  // Lines of footprints that just returned count as resident
  function automatic void mark_resident(footprint_word_t words [$]);
    line_address_t lines [$];
    foreach (words[i]) begin
      model.footprint_lines(model.descriptor[words[i][5:0]], words[i], lines);
      foreach (lines[j]) begin
        usable_from[lines[j]] = cycle;
      end
    end
  endfunction

  // True when no line of the footprint was used before in this run
  function automatic bit fresh(int volume, int mip, int x, int y, int z);
    line_address_t lines [$];
    footprint_word_t word;
    footprint_t fp;
    fp.volume = volume;
    fp.mip = mip;
    fp.x = x;
    fp.y = y;
    fp.z = z;
    fp.tag = 0;
    word = pack_footprint(fp);
    model.footprint_lines(model.descriptor[volume], word, lines);
    foreach (lines[i]) begin
      if (line_owner.exists(lines[i])) begin
        return 1'b0;
      end
    end
    return lines.size() > 0;
  endfunction

  // Keep later fresh picks off the lines of a footprint not yet accepted
  function automatic void claim(footprint_word_t word);
    line_address_t lines [$];
    model.footprint_lines(model.descriptor[word[5:0]], word, lines);
    foreach (lines[i]) begin
      line_owner[lines[i]] = word[5:0];
    end
  endfunction

  // Footprint inside a fresh slab of the large volume, or at a fresh corner of eight slabs
  task automatic send_fresh(int mip, bit corner, bit probe = 1'b0);
    int x;
    int y;
    int z;
    int width;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      width = 1024 >> mip;
      if (corner) begin
        x = urange(1, width / 32 - 1) * 32 - 1;
        y = urange(1, width / 32 - 1) * 32 - 1;
        z = urange(1, (width / 2) / 64 - 1) * 64 - 1;
      end else begin
        x = urange(0, width / 32 - 1) * 32 + urange(0, 30);
        y = urange(0, width / 32 - 1) * 32 + urange(0, 30);
        z = urange(0, (width / 2) / 64 - 1) * 64 + urange(0, 62);
      end
      if (fresh(VOL_BIG, mip, x, y, z)) begin
        send(VOL_BIG, mip, x, y, z, 1'b0, probe);
        claim(stream[stream.size() - 1].word);
        return;
      end
    end
    fail("no fresh slab left in the large volume");
  endtask

  // Random footprint over the committed volumes, with some invalid ones
  function automatic void send_random();
    int pick;
    int volume;
    int mip;
    descriptor_t d;
    pick = urange(0, 99);
    if (pick < 10) begin
      send(urange(VOL_UNUSED, 63), urange(0, 15), urange(0, 16383), urange(0, 16383), urange(0, 16383));
      return;
    end
    if (pick < 45) begin
      volume = VOL_BIG;
    end else if (pick < 60) begin
      volume = VOL_SMALL;
    end else if (pick < 70) begin
      volume = VOL_WIDE;
    end else if (pick < 75) begin
      volume = VOL_TINY;
    end else if (pick < 80) begin
      volume = VOL_PACKED;
    end else begin
      volume = VOL_RANDOM + urange(0, RANDOM_VOLUMES - 1);
    end
    d = unpack_descriptor(model.descriptor[volume]);
    mip = chance(80) ? urange(0, 3) : urange(0, 15);
    if (volume == VOL_WIDE && chance(70)) begin
      mip = urange(5, 15);
    end
    send(volume, mip, pick_coord(0, ((d.last_x + 1) >> mip) + (chance(5) ? 40 : 0), 1 << d.tile_w, 40),
         pick_coord(0, ((d.last_y + 1) >> mip) + (chance(5) ? 40 : 0), 1 << d.tile_h, 40),
         pick_coord(0, ((d.last_z + 1) >> mip) + (chance(5) ? 40 : 0), 1 << d.tile_d, 40));
  endfunction

  task automatic commit_all();
    commit(VOL_SMALL, desc_small);
    commit(VOL_WIDE, desc_wide);
    commit(VOL_BIG, desc_big);
    commit(VOL_TINY, desc_tiny);
    commit(VOL_PACKED, desc_packed);
    for (int i = 0; i < RANDOM_VOLUMES; i++) begin
      commit(VOL_RANDOM + i, desc_random[i]);
    end
  endtask

  function automatic void set_l2(int low, int high);
    l2_min = low;
    l2_max = high;
  endfunction

  // Start a latency phase on a conflict-free working set
  task automatic begin_phase(string name, footprint_word_t warm [$]);
    wait_idle();
    usable_from.delete();
    foreach (warm[i]) begin
      stream.push_back('{word: warm[i], not_before: 0, planned: 0, edge_x: 1'b0, probe: 1'b0});
    end
    wait_idle();
    mark_resident(warm);
    $display("[%0d] %s: %s, %0d slabs resident", cycle, test_name, name, usable_from.size());
    check_latency = 1'b1;
  endtask

  task automatic end_phase(string name, int sent, int exact_before, int requests_before, bit all_exact);
    wait_idle();
    check_latency = 1'b0;
    full_rate = 1'b0;
    if (requests != requests_before) begin
      fail($sformatf("%s: %0d miss requests in all-hit traffic", name, requests - requests_before));
    end
    if (all_exact && exact_checks - exact_before != sent) begin
      fail($sformatf("%s: %0d of %0d footprints were checked for latency %0d", name, exact_checks - exact_before, sent, HIT_LATENCY));
    end
    $display("[%0d] %s: %s, %0d footprints, %0d with latency exactly %0d, %0d miss requests", cycle, test_name, name,
             sent, exact_checks - exact_before, HIT_LATENCY, requests - requests_before);
  endtask

  // Test: hits
  task automatic test_hits();
    footprint_word_t warm [$];
    int exact_before;
    int requests_before;
    int count;
    int pick;

    $display("[%0d] hits: committing volumes", cycle);
    commit(VOL_SMALL, desc_small);
    commit(VOL_WIDE, desc_wide);
    commit(VOL_PACKED, desc_packed);

    // Small volume at mip 0, every slab resident
    warm.push_back(make_footprint(VOL_SMALL, 0, 63, 63, 31));
    begin_phase("128-wide volume, mip 0", warm);
    exact_before = exact_checks;
    requests_before = requests;
    full_rate = 1'b1;
    count = 1500;
    for (int i = 0; i < count; i++) begin
      pick = urange(0, 99);
      if (pick < 55) begin
        send(VOL_SMALL, 0, pick_coord(0, 127, 32, 60), pick_coord(0, 127, 32, 60), pick_coord(0, 63, 16, 60));
      end else if (pick < 62) begin
        send(VOL_SMALL, 0, 127, pick_coord(0, 127, 32, 50), pick_coord(0, 63, 16, 50), 1'b1);
      end else if (pick < 65) begin
        send(VOL_SMALL, 0, urange(127, 16383), urange(0, 16383), urange(0, 16383), 1'b1);
      end else if (pick < 67) begin
        send(VOL_SMALL, 0, 16383, 127, 63, 1'b1);
      end else if (pick < 77) begin
        send(VOL_SMALL, urange(2, 15), urange(0, 16383), urange(0, 16383), urange(0, 16383));
      end else if (pick < 85) begin
        send(VOL_PACKED, urange(0, 15), urange(0, 16383), urange(0, 16383), urange(0, 16383));
      end else begin
        send(urange(VOL_UNUSED, 63), urange(0, 15), urange(0, 16383), urange(0, 16383), urange(0, 16383));
      end
    end
    end_phase("128-wide volume, mip 0", count, exact_before, requests_before, 1'b1);

    // Wide volume at its last texel in x
    warm.delete();
    warm.push_back(make_footprint(VOL_WIDE, 0, 16351, 31, 31));
    begin_phase("16,384-wide volume at x = 16383", warm);
    exact_before = exact_checks;
    requests_before = requests;
    full_rate = 1'b1;
    count = 600;
    for (int i = 0; i < count; i++) begin
      pick = urange(0, 99);
      if (pick < 40) begin
        send(VOL_WIDE, 0, 16383, pick_coord(0, 63, 16, 50), pick_coord(0, 63, 16, 50), 1'b1);
      end else if (pick < 80) begin
        send(VOL_WIDE, 0, pick_coord(16320, 16383, 16, 60), pick_coord(0, 63, 16, 50), pick_coord(0, 63, 16, 50));
      end else if (pick < 90) begin
        send(VOL_WIDE, urange(10, 15), urange(0, 16383), urange(0, 16383), urange(0, 16383));
      end else begin
        send(urange(VOL_UNUSED, 63), urange(0, 15), urange(0, 16383), urange(0, 16383), urange(0, 16383));
      end
    end
    end_phase("16,384-wide volume at x = 16383", count, exact_before, requests_before, 1'b1);
  endtask

  // Footprint at the shared corner of eight slabs of the wide volume, whose lowest slab is (sx, sy, sz)
  function automatic void send_corner(int sx, int sy, int sz);
    send(VOL_WIDE, 0, sx * 32 + 31, sy * 32 + 31, sz * 32 + 31);
  endfunction

  // Lowest slab of a 3 x 3 x 3 block of the wide volume that no footprint has used in this run
  function automatic void pick_block(output int sx, output int sy, output int sz);
    descriptor_t d;
    bit used;
    d = unpack_descriptor(model.descriptor[VOL_WIDE]);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      sx = urange(0, 509);
      sy = urange(0, 509);
      sz = urange(0, 509);
      used = 1'b0;
      for (int k = 0; k < 27; k++) begin
        used |= line_owner.exists(line_address(d, 0, sx + k % 3, sy + (k / 3) % 3, sz + k / 9));
      end
      if (!used) begin
        return;
      end
    end
    fail("no unused block left in the wide volume");
  endfunction

  // Slab t of a first corner footprint is slab s of a second one, on its neighbours in the block
  function automatic void send_sharing(int sx, int sy, int sz, int s, int t);
    send_corner(sx + 1 + t % 2 - s % 2, sy + 1 + (t / 2) % 2 - (s / 2) % 2, sz + 1 + t / 4 - s / 4);
  endfunction

  // Model counterexamples
  //
  // Each rule that the protocol models needed was broken once on a copy of a model, and the failing sequence
  // is replayed here. A model slab is a slab of the wide volume, whose tiles are 16 texels on every axis, so a
  // slab spans 32 texels. The model's tracker holds two entries, so its first footprint (1, 2) fills it. Here
  // a corner footprint of eight slabs c0 to c7 fills the tracker, c0 and c1 standing for the model's slabs 1
  // and 2, and a fresh slab z beside c0 stands for the model's slab 0. The slabs come from an unused
  // 3 x 3 x 3 block, so each lies in its own bank set.

  typedef struct {
    int x;
    int y;
    int z;
  } block_t;

  function automatic block_t fresh_block();
    block_t b;
    pick_block(b.x, b.y, b.z);
    return b;
  endfunction

  // Slab s of the corner footprint: bit 0 steps x, bit 1 y and bit 2 z
  function automatic line_address_t corner_line(block_t b, int s);
    return line_address(unpack_descriptor(model.descriptor[VOL_WIDE]), 0, b.x + 1 + s % 2, b.y + 1 + (s / 2) % 2, b.z + 1 + s / 4);
  endfunction

  function automatic line_address_t fresh_line(block_t b);
    return line_address(unpack_descriptor(model.descriptor[VOL_WIDE]), 0, b.x, b.y + 1, b.z + 1);
  endfunction

  // Footprint of the wide volume that must be accepted on a given edge
  function automatic void send_at(longint edge_index, int x, int y, int z);
    stream.push_back('{word: make_footprint(VOL_WIDE, 0, x, y, z), not_before: edge_index, planned: edge_index, edge_x: 1'b0,
                       probe: 1'b0});
  endfunction

  // The corner of c0 to c7, a footprint on z and c0, a footprint inside z and one inside c7, the last three moved
  // by step texels
  function automatic void send_eight(block_t b, longint edge_index);
    send_at(edge_index, b.x * 32 + 63, b.y * 32 + 63, b.z * 32 + 63);
  endfunction

  function automatic void send_fresh_pair(block_t b, longint edge_index, int step);
    send_at(edge_index, b.x * 32 + 31, b.y * 32 + 37 + step, b.z * 32 + 37 + step);
  endfunction

  function automatic void send_inside_fresh(block_t b, longint edge_index, int step);
    send_at(edge_index, b.x * 32 + 5 + step, b.y * 32 + 37 + step, b.z * 32 + 37 + step);
  endfunction

  function automatic void send_inside_last(block_t b, longint edge_index, int step);
    send_at(edge_index, b.x * 32 + 69 + step, b.y * 32 + 69 + step, b.z * 32 + 69 + step);
  endfunction

  task automatic wait_at_l2(line_address_t addr);
    longint start;
    start = cycle;
    forever begin
      foreach (in_l2[i]) begin
        if (in_l2[i].addr == addr) begin
          return;
        end
      end
      if (cycle > start + 500) begin
        fail($sformatf("directed sequence: line %h never reached L2", addr));
        return;
      end
      step();
    end
  endtask

  task automatic wait_orders();
    longint start;
    start = cycle;
    while (fill_orders.size() != 0) begin
      if (cycle > start + 2000) begin
        fail($sformatf("directed sequence: %0d fills never sent", fill_orders.size()));
        fill_orders.delete();
        return;
      end
      step();
    end
  endtask

  // First edge of a sequence, on which fp_ready is high
  task automatic sequence_start(output longint start);
    wait_idle();
    wait_ready();
    start = cycle + 2;
  endtask

  // Model case 1: a control operation drains the footprints on their way to bank, not only the queue and the
  // tracker. Two footprints on c0 and c1 are accepted on consecutive edges and the invalidate header comes on
  // the second edge or up to three edges later. Their lines come 700 cycles after the requests, after a clear
  // that started at once would have ended, so the done flag must wait for both results.
  task automatic replay_drain_pipeline(int delay);
    block_t b;
    longint start;
    b = fresh_block();
    l2_extra[corner_line(b, 0)] = 700;
    l2_extra[corner_line(b, 1)] = 700;
    sequence_start(start);
    send_at(start, b.x * 32 + 63, b.y * 32 + 37, b.z * 32 + 37);
    send_at(start + 1, b.x * 32 + 63, b.y * 32 + 44, b.z * 32 + 44);
    control(1, VOL_WIDE, '0, 1'b0, 1'b1, start + 1 + delay);
    wait_idle();
    l2_extra.delete();
    $display("[%0d] %s: model case 1, invalidate header %0d edges after the second of two missing footprints, done at edge %0d after both results",
             cycle, test_name, delay, op_done_edge);
  endtask

  // Model case 2: a re-injection may not take the input slot that a fill header reserves. The corner footprint
  // fills the tracker, and the footprint on z behind it waits for an entry and is accepted on the edge of a
  // commit sweep header, so it belongs to the drain. The fill of c0 frees an entry for it, and the fill of c1
  // comes delay edges later, on the edges around the one on which the freed entry lets the footprint be
  // re-injected. The sweep is for another volume, so afterwards every line that was written must be resident.
  task automatic replay_reserved_slot(int delay);
    block_t b;
    longint start;
    longint first;
    footprint_word_t words [$];
    b = fresh_block();
    sequence_start(start);
    l2_directed = 1'b1;
    fill_orders.push_back('{addr: corner_line(b, 0), on_edge: 0});
    send_eight(b, start);
    send_inside_fresh(b, start + 1, 0);
    words.push_back(stream[0].word);
    words.push_back(stream[1].word);
    control(2, VOL_TINY, '0, 1'b0, 1'b0, start + 1);
    wait_orders();
    first = order_sent_edge;
    fill_orders.push_back('{addr: corner_line(b, 1), on_edge: first + delay});
    wait_orders();
    l2_directed = 1'b0;
    while (op_active || ctrl_pending) begin
      step();
    end
    control(3, VOL_TINY, desc_tiny);
    wait_idle();

    // Every filled line stays in its set
    mark_resident(words);
    track_resident = 1'b1;
    foreach (words[i]) begin
      footprint_t fp;
      fp = unpack_footprint(words[i]);
      send(VOL_WIDE, 0, fp.x, fp.y, fp.z);
    end
    wait_idle();
    track_resident = 1'b0;
    usable_from.delete();
    $display("[%0d] %s: model case 2, second fill header %0d edges after the first during a commit sweep drain, all nine lines resident afterwards",
             cycle, test_name, delay);
  endtask

  // Model case 3: fp_ready counts the queue credits of every footprint accepted, not only the free queue
  // entries. The corner footprint fills the tracker, then footprints on c0 are offered on every edge and no
  // fill comes, so every footprint waits. Input must stop after exactly REPLAY_DEPTH footprints.
  task automatic replay_queue_credits();
    block_t b;
    longint start;
    int taken;
    b = fresh_block();
    sequence_start(start);
    l2_directed = 1'b1;
    send_eight(b, start);
    for (int i = 0; i < REPLAY_DEPTH + 8; i++) begin
      send(VOL_WIDE, 0, b.x * 32 + 32 + urange(0, 30), b.y * 32 + 32 + urange(0, 30), b.z * 32 + 32 + urange(0, 30), 1'b0, 1'b0,
           start + 1);
    end
    step(150);
    taken = pending.size();
    if (taken != REPLAY_DEPTH) begin
      fail($sformatf("model case 3: %0d footprints taken with every one waiting for a fill, expected %0d", taken, REPLAY_DEPTH));
    end
    l2_directed = 1'b0;
    wait_idle();
    $display("[%0d] %s: model case 3, input stopped after %0d footprints that all waited for fills", cycle, test_name, taken);
  endtask

  // Model case 5: a fill is forwarded into the footprint entering hit. The corner footprint fills the tracker,
  // and a footprint on z and c0 waits for c0's entry and for a free one. A second footprint on z and c0 is
  // accepted offset edges from c0's fill header, so it enters hit around the edge on which the line is
  // written. Missing that fill, it would take the line that reuses the entry.
  task automatic replay_forward_into_hit(int offset);
    block_t b;
    longint start;
    longint fill_edge;
    b = fresh_block();
    sequence_start(start);
    l2_directed = 1'b1;
    send_eight(b, start);
    send_fresh_pair(b, start + 1, 0);
    wait_at_l2(corner_line(b, 0));
    fill_edge = cycle + 6;
    fill_orders.push_back('{addr: corner_line(b, 0), on_edge: fill_edge});
    send_fresh_pair(b, fill_edge + offset, 7);
    wait_orders();
    l2_directed = 1'b0;
    wait_idle();
    $display("[%0d] %s: model case 5, footprint on a filling entry accepted %0d edges from the fill header", cycle, test_name, offset);
  endtask

  // Model case 8 (DR-1): re-injection is a standing condition. A footprint on z takes tracker entry 0, and the
  // corner footprint, accepted on the edge before z's fill header, takes the other seven and leaves c7 without
  // one. Footprints inside c7 follow on the edge of that header and four edges later. The model sends each
  // later fill as early as it can, and here a request takes longer to reach L2, so the fills of c0 to c6 come
  // gap edges apart once all seven lines are at L2, and c7's as soon as it is requested. Entries then free
  // while a re-injected copy is in flight. Input stays idle, and every result must come.
  task automatic replay_standing_reinjection(int gap);
    block_t b;
    longint start;
    longint fill_edge;
    b = fresh_block();
    sequence_start(start);
    l2_directed = 1'b1;
    send_inside_fresh(b, start, 0);
    wait_at_l2(fresh_line(b));
    fill_edge = cycle + 4;
    fill_orders.push_back('{addr: fresh_line(b), on_edge: fill_edge});
    send_eight(b, fill_edge - 1);
    send_inside_last(b, fill_edge, 0);
    send_inside_last(b, fill_edge + 4, 9);
    for (int s = 0; s < 7; s++) begin
      wait_at_l2(corner_line(b, s));
    end
    fill_edge = cycle + 2;
    for (int s = 0; s < 7; s++) begin
      fill_orders.push_back('{addr: corner_line(b, s), on_edge: fill_edge + gap * s});
    end
    fill_orders.push_back('{addr: corner_line(b, 7), on_edge: 0});
    wait_orders();
    l2_directed = 1'b0;
    wait_idle();
    $display("[%0d] %s: model case 8, fills of c0 to c6 %0d edges apart while copies were in flight, every result back", cycle,
             test_name, gap);
  endtask

  // One input cycle for each re-injection (interface specification, Misses and order): the corner footprint
  // takes all eight tracker entries, and a footprint inside z and one on a second fresh slab wait for an entry.
  // The fills of c0, or of c0 and c1 two edges apart, free one or two entries. Each freed entry re-injects one
  // waiting footprint, oldest first and one at a time, and each re-injection takes one input cycle. With one
  // entry freed the younger footprint finds the tracker full again. From the first fill header's edge on,
  // fp_ready is then low in the cycle after each header and in one cycle for each re-injection, and with input
  // idle in no other cycle. The second copy enters in at least 8 edges after the first (Protocol models, Rules
  // that the models forced, slice pipeline rule 3), and fp_ready falls with each.
  localparam int REINJECTION_WINDOW = 48;

  task automatic replay_one_cycle_each(int fills);
    block_t b;
    longint start;
    longint header;
    string pattern;
    int lows [$];
    bit bad;
    b = fresh_block();
    sequence_start(start);
    l2_directed = 1'b1;
    send_eight(b, start);
    send_inside_fresh(b, start + 1, 0);
    send_at(start + 2, b.x * 32 + 5, b.y * 32 + 5, b.z * 32 + 37);
    for (int f = 0; f < fills; f++) begin
      wait_at_l2(corner_line(b, f));
    end
    header = cycle + 6;
    for (int f = 0; f < fills; f++) begin
      fill_orders.push_back('{addr: corner_line(b, f), on_edge: header + 2 * f});
    end
    while (cycle < header) begin
      step();
    end
    pattern = "";
    for (int i = 0; i < REINJECTION_WINDOW; i++) begin
      if (i > 0) begin
        step();
      end
      pattern = {pattern, (fp_ready === 1'b1) ? "1" : "0"};
    end

    // Low cycles other than the ones after the headers
    bad = (pattern.substr(0, 1) != "10");
    for (int i = 0; i < REINJECTION_WINDOW; i++) begin
      bit after_header;
      after_header = 1'b0;
      for (int f = 0; f < fills; f++) begin
        after_header |= (i == 2 * f + 1);
      end
      if (after_header) begin
        bad |= (pattern[i] != "0");
      end else if (pattern[i] == "0") begin
        lows.push_back(i);
      end
    end
    bad |= (lows.size() != fills);
    if (lows.size() == 2) begin
      bad |= (lows[1] - lows[0] < 8);
    end
    if (bad) begin
      fail($sformatf("fp_ready %s from the first fill header's edge on, with %0d fills: low at %p besides the headers, expected %0d re-injections at least 8 edges apart",
                     pattern, fills, lows, fills));
    end
    wait_orders();
    l2_directed = 1'b0;
    wait_idle();
    $display("[%0d] %s: one input cycle for each re-injection, %0d fills, fp_ready %s from the first fill header's edge on", cycle,
             test_name, fills, pattern);
  endtask

  // Test: misses
  task automatic test_misses();
    line_address_t lines [$];
    line_address_t waiting_lines [$];
    footprint_word_t waiting_words [$];
    int requests_before;
    int fills_before;
    int pairs_before;
    int ready_low_before;
    int count;
    descriptor_t wide;

    $display("[%0d] misses: committing volumes", cycle);
    commit_all();

    // Merging on one slab
    set_l2(30, 80);
    requests_before = requests;
    for (int group = 0; group < 40; group++) begin
      int x;
      int y;
      int z;
      int mip;
      mip = urange(0, 2);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        x = urange(0, (1024 >> mip) / 32 - 1) * 32;
        y = urange(0, (1024 >> mip) / 32 - 1) * 32;
        z = urange(0, (512 >> mip) / 64 - 1) * 64;
        if (fresh(VOL_BIG, mip, x, y, z)) begin
          break;
        end
      end
      count = urange(2, 6);
      for (int i = 0; i < count; i++) begin
        send(VOL_BIG, mip, x + urange(0, 30), y + urange(0, 30), z + urange(0, 62));
      end
      if (chance(30)) begin
        send(VOL_BIG, mip, x + 31, y + urange(0, 30), z + urange(0, 62));
      end
    end
    wait_idle();
    $display("[%0d] misses: merging, %0d miss requests for 40 groups on one slab each", cycle, requests - requests_before);

    // Full tracker, then footprints on a ninth slab, then idle input
    set_l2(200, 200);
    for (int variant = 0; variant < 2; variant++) begin
      requests_before = requests;
      send_fresh(1, 1'b1);
      if (variant == 0) begin
        send_fresh(1, 1'b0);
        begin
          footprint_t ninth;
          ninth = unpack_footprint(stream[stream.size() - 1].word);
          for (int i = 1; i < 12; i++) begin
            send(VOL_BIG, 1, (ninth.x & ~31) + urange(0, 30), (ninth.y & ~31) + urange(0, 30), (ninth.z & ~63) + urange(0, 62));
          end
        end
      end else begin
        for (int i = 0; i < 12; i++) begin
          send_fresh(1, 1'b0);
          waiting_words.push_back(stream[stream.size() - 1].word);
        end
        request_log.delete();
        accept_log.delete();
        first_logged_fill = 0;
        log_requests = 1'b1;
      end
      wait_idle(6000);
      $display("[%0d] misses: full tracker and %s behind it, all 13 results in order, %0d requests", cycle,
               variant == 0 ? "12 footprints on a ninth slab" : "12 footprints on 12 more slabs", requests - requests_before);
    end

    // Footprints that wait for a tracker entry are re-injected oldest first, so with credits to spare their
    // slabs are requested in acceptance order (Misses and order). Those accepted before the first fill header
    // found the tracker full. With a short queue the others are accepted later and may find an entry free.
    log_requests = 1'b0;
    begin
      line_address_t requested [$];
      bit same;
      foreach (waiting_words[i]) begin
        if (accept_log.exists(waiting_words[i]) && accept_log[waiting_words[i]] < first_logged_fill) begin
          model.footprint_lines(model.descriptor[VOL_BIG], waiting_words[i], lines);
          waiting_lines.push_back(lines[0]);
        end
      end
      foreach (request_log[i]) begin
        foreach (waiting_lines[j]) begin
          if (request_log[i] == waiting_lines[j]) begin
            requested.push_back(request_log[i]);
          end
        end
      end
      same = requested.size() == waiting_lines.size();
      foreach (requested[i]) begin
        same &= i < waiting_lines.size() && requested[i] == waiting_lines[i];
      end
      if (waiting_lines.size() < ((REPLAY_DEPTH - 1 < 12) ? REPLAY_DEPTH - 1 : 12)) begin
        fail($sformatf("only %0d footprints accepted behind the full tracker before its first fill", waiting_lines.size()));
      end
      if (!same) begin
        fail($sformatf("slabs of %0d footprints that waited for a tracker entry requested out of acceptance order: %p, accepted %p",
                       waiting_lines.size(), requested, waiting_lines));
      end
      $display("[%0d] misses: %0d slabs of footprints that waited for a tracker entry requested in acceptance order", cycle,
               requested.size());
    end

    // Full queue at full rate with a slow L2
    set_l2(190, 210);
    ready_low_before = ready_low_cycles;
    max_pending = 0;
    count = 160;
    for (int i = 0; i < count; i++) begin
      send_fresh(urange(0, 1), chance(10));
    end
    wait_idle(40000);
    $display("[%0d] misses: full queue, %0d footprints in order, at most %0d outstanding, fp_ready low %0d cycles", cycle,
             count, max_pending, ready_low_cycles - ready_low_before);

    // Fills back to back with a full tracker and unallocated slots in the queue
    l2_burst = 1'b1;
    set_l2(20, 40);
    fills_before = fill_headers;
    pairs_before = back_to_back_fills;
    for (int i = 0; i < 90; i++) begin
      if (chance(60)) begin
        send_fresh(urange(0, 1), 1'b1);
      end else begin
        send_fresh(urange(0, 2), 1'b0);
      end
    end
    wait_idle(40000);
    l2_burst = 1'b0;
    if (back_to_back_fills - pairs_before < 20) begin
      fail($sformatf("only %0d back-to-back fill pairs", back_to_back_fills - pairs_before));
    end
    $display("[%0d] misses: burst fills, %0d fills, %0d of them right behind another", cycle,
             fill_headers - fills_before, back_to_back_fills - pairs_before);

    // High mips of the 16,384-wide volume, line addresses worked out by hand
    set_l2(20, 40);
    wide = unpack_descriptor(desc_wide);
    expected_addr.push_back(35'd153390687);
    expected_addr.push_back(35'd153390688);
    if (line_address(wide, 8, 1, 1, 1) != 35'd153390687 || line_address(wide, 9, 0, 0, 0) != 35'd153390688) begin
      fail($sformatf("reference model gives lines %h and %h for mips 8 and 9", line_address(wide, 8, 1, 1, 1),
                     line_address(wide, 9, 0, 0, 0)));
    end
    send(VOL_WIDE, 8, 40, 40, 40);
    send(VOL_WIDE, 9, 31, 0, 17);
    wait_idle();
    if (expected_addr.size() != 0) begin
      fail($sformatf("no miss request for %0d hand-computed lines of the wide volume", expected_addr.size()));
      expected_addr.delete();
    end
    $display("[%0d] misses: high mips of the wide volume requested the expected lines", cycle);

    // Every slab of a corner footprint shared with every slab of the one right behind it, which must wait for
    // the request of the one ahead (Misses and order). With an empty tracker the first takes all eight
    // entries, and the second waits for entries for its other slabs.
    set_l2(10, 20);
    requests_before = requests;
    for (int shared = 0; shared < 64; shared++) begin
      int sx;
      int sy;
      int sz;
      wait_idle();
      pick_block(sx, sy, sz);
      send_corner(sx + 1, sy + 1, sz + 1);
      send_sharing(sx, sy, sz, shared % 8, shared / 8);
    end
    wait_idle();
    $display("[%0d] misses: 64 corner footprints, each sharing a slab with the one a cycle ahead, %0d miss requests",
             cycle, requests - requests_before);

    // The same pairs, the second sent while L2 holds back only the shared slab's line, so it must find that
    // slab's tracker entry and not request the slab again
    requests_before = requests;
    for (int shared = 0; shared < 64; shared++) begin
      int sx;
      int sy;
      int sz;
      int first_requests;
      longint start;
      line_address_t held;
      wait_idle();
      pick_block(sx, sy, sz);
      held = line_address(wide, 0, sx + 1 + (shared / 8) % 2, sy + 1 + (shared / 16) % 2, sz + 1 + shared / 32);
      l2_extra[held] = 80;
      first_requests = requests;
      send_corner(sx + 1, sy + 1, sz + 1);
      start = cycle;
      while (requests - first_requests < 8 || tracker_count != 1) begin
        if (cycle > start + 2000) begin
          fail($sformatf("corner footprint: %0d of 8 slabs requested, %0d still outstanding after 2000 cycles",
                         requests - first_requests, tracker_count));
          break;
        end
        step();
      end
      send_sharing(sx, sy, sz, shared % 8, shared / 8);
      wait_idle();
      l2_extra.delete();
    end
    $display("[%0d] misses: 64 corner footprints, each sharing a slab with an outstanding tracker entry, %0d miss requests",
             cycle, requests - requests_before);

    // Sequences that failed in the pipeline model with one rule broken (Protocol models, Checks of the checks)
    set_l2(10, 20);
    replay_queue_credits();
    for (int offset = -3; offset <= 0; offset++) begin
      replay_forward_into_hit(offset);
    end
    for (int gap = 1; gap <= 2; gap++) begin
      replay_standing_reinjection(gap);
    end
    for (int fills = 1; fills <= 2; fills++) begin
      replay_one_cycle_each(fills);
    end

    // Random traffic with out-of-order responses
    set_l2(5, 150);
    credit_max = 6;
    requests_before = requests;
    count = 2000;
    for (int i = 0; i < count; i++) begin
      send_random();
      if (i % 100 == 99) begin
        while (stream.size() > 0) begin
          step();
        end
        step(urange(0, 30));
      end
    end
    wait_idle(60000);
    credit_max = 4;
    $display("[%0d] misses: %0d random footprints, %0d miss requests", cycle, count, requests - requests_before);
  endtask

  // Footprint of the large volume at mip 0 inside one fresh slab, or across the x face of two
  function automatic footprint_word_t fresh_word(bit across);
    int x;
    int y;
    int z;
    footprint_word_t word;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      x = across ? urange(1, 31) * 32 - 1 : urange(0, 31) * 32 + urange(0, 30);
      y = urange(0, 31) * 32 + urange(0, 30);
      z = urange(0, 7) * 64 + urange(0, 62);
      if (fresh(VOL_BIG, 0, x, y, z)) begin
        word = make_footprint(VOL_BIG, 0, x, y, z);
        claim(word);
        return word;
      end
    end
    fail("no fresh slab left in the large volume");
    return '0;
  endfunction

  // Wait until a directed sequence has logged a number of miss requests
  task automatic wait_requests(int count, int timeout);
    longint start;
    start = cycle;
    while (request_trace.size() < count) begin
      if (cycle > start + timeout) begin
        fail($sformatf("directed sequence: %0d of %0d miss requests after %0d cycles", request_trace.size(), count, timeout));
        return;
      end
      step();
    end
  endtask

  // Test: request_order
  //
  // Footprints that wait for a tracker entry are requested in the order in which they were accepted
  // (Misses and order). Eight fresh slabs fill the tracker, and footprints X and Y on two more slabs wait
  // behind it. Entry 3 frees first and goes to X, entry 0 frees forty edges later and goes to Y, and both
  // requests wait for a credit, so the first credit must send X's slab although its entry number is higher.
  // The queue holds eight footprints, so six footprints take the eight entries, the last two across the x
  // face of two slabs each, and X and Y are the seventh and eighth.
  task automatic test_request_order();
    footprint_word_t words [$];
    line_address_t lines [$];
    int entry_owner [8];
    line_address_t entry_line [8];
    line_address_t x_line;
    line_address_t y_line;
    longint start;
    longint fill_edge;
    int results_before;
    int errors_before;

    $display("[%0d] request_order: committing volume", cycle);
    commit(VOL_BIG, desc_big);
    set_l2(10, 20);

    // Pick the footprints and their slabs
    for (int i = 0; i < 8; i++) begin
      words.push_back(fresh_word(i == 4 || i == 5));
      model.footprint_lines(model.descriptor[VOL_BIG], words[i], lines);
      if (lines.size() != ((i == 4 || i == 5) ? 2 : 1)) begin
        fail($sformatf("footprint %0d, %s, needs %0d slabs", i, footprint_text(words[i]), lines.size()));
      end
    end
    for (int e = 0; e < 8; e++) begin
      entry_owner[e] = (e < 4) ? e : 4 + (e - 4) / 2;
    end
    model.footprint_lines(model.descriptor[VOL_BIG], words[6], lines);
    x_line = lines[0];
    model.footprint_lines(model.descriptor[VOL_BIG], words[7], lines);
    y_line = lines[0];

    // Hold back every credit and fill, so that the sequence sets each edge
    sequence_start(start);
    credit_directed = 1'b1;
    l2_directed = 1'b1;
    request_trace.delete();
    log_requests = 1'b1;
    results_before = results;
    errors_before = errors;

    // Accept the eight footprints on consecutive edges
    foreach (words[i]) begin
      stream.push_back('{word: words[i], not_before: start + i, planned: start + i, edge_x: 1'b0, probe: 1'b0});
    end
    $display("[%0d] request_order: eight footprints planned for edges %0d to %0d, X on line %h, Y on line %h", cycle, start,
             start + 7, x_line, y_line);

    // Check that entries 0 to 3 go out on the credits held after reset
    wait_requests(4, 100);
    step(20);
    if (request_trace.size() != 4) begin
      fail($sformatf("%0d miss requests on the %0d credits held after reset", request_trace.size(), tlb_pkg::MISS_CREDITS));
    end

    // Return four credits ten edges apart, one for each of entries 4 to 7
    for (int i = 0; i < 4; i++) begin
      credit_edges.push_back(cycle + 2 + 10 * i);
    end
    $display("[%0d] request_order: entries 0 to 3 requested, credits on edges %0d to %0d", cycle, credit_edges[0],
             credit_edges[3]);
    wait_requests(8, 100);
    step(10);

    // Check that each entry holds a slab of the footprint that took it
    for (int i = 0; i < 8; i++) begin
      request_t r;
      bit owned;
      r = request_trace[i];
      model.footprint_lines(model.descriptor[VOL_BIG], words[entry_owner[i]], lines);
      owned = 1'b0;
      foreach (lines[j]) begin
        owned |= (lines[j] == r.addr);
      end
      if (r.id != i || !owned) begin
        fail($sformatf("miss request %0d on edge %0d for line %h on entry %0d, expected a slab of footprint %0d on entry %0d",
                       i, r.edge_index, r.addr, r.id, entry_owner[i], i));
      end
      entry_line[i] = r.addr;
    end
    if (request_trace.size() != 8) begin
      fail($sformatf("%0d miss requests before the tracker had a free entry, expected 8", request_trace.size()));
    end

    // Free entry 3 for X, and entry 0 for Y forty edges later, then return one credit and another ten edges on
    fill_edge = cycle + 2;
    fill_orders.push_back('{addr: entry_line[3], on_edge: fill_edge});
    fill_orders.push_back('{addr: entry_line[0], on_edge: fill_edge + 40});
    credit_edges.push_back(fill_edge + 80);
    credit_edges.push_back(fill_edge + 90);
    $display("[%0d] request_order: entries 4 to 7 requested, fill headers for entry 3 on edge %0d and entry 0 on edge %0d, credits on edges %0d and %0d",
             cycle, fill_edge, fill_edge + 40, fill_edge + 80, fill_edge + 90);
    wait_orders();
    wait_requests(10, 200);
    if (request_trace.size() == 10 && request_trace[8].edge_index < fill_edge + 80) begin
      fail($sformatf("miss request on edge %0d, before the credit of edge %0d", request_trace[8].edge_index, fill_edge + 80));
    end

    // Check that X's slab goes out first on entry 3, then Y's on entry 0
    for (int i = 8; i < request_trace.size() && i < 10; i++) begin
      request_t r;
      string which;
      string name;
      line_address_t want_line;
      int want_id;
      r = request_trace[i];
      which = (i == 8) ? "first" : "second";
      name = (i == 8) ? "X" : "Y";
      want_line = (i == 8) ? x_line : y_line;
      want_id = (i == 8) ? 3 : 0;
      if (r.addr != want_line || r.id != want_id) begin
        fail($sformatf("%s request on the returned credits, edge %0d: line %h on entry %0d, expected %s's line %h on entry %0d",
                       which, r.edge_index, r.addr, r.id, name, want_line, want_id));
      end else begin
        $display("[%0d] request_order: %s request on the returned credits, edge %0d: %s's line %h on entry %0d", cycle, which,
                 r.edge_index, name, r.addr, r.id);
      end
    end

    // Return the remaining credits and fills, then check that every footprint came back
    log_requests = 1'b0;
    credit_directed = 1'b0;
    l2_directed = 1'b0;
    wait_idle();
    if (results - results_before != 8) begin
      fail($sformatf("%0d of 8 results back", results - results_before));
    end
    $display("[%0d] request_order: %0d results back, X and Y last, %0d errors in the sequence", cycle,
             results - results_before, errors - errors_before);
  endtask

  // Hit on a random slab of a warm list, often across a tile boundary inside the slab
  function automatic void send_warm(footprint_word_t warm [$]);
    int slab;
    int sx;
    int sy;
    int sz;
    slab = urange(0, warm.size() - 1);
    sx = warm[slab][23:10] / 32;
    sy = warm[slab][37:24] / 32;
    sz = warm[slab][51:38] / 64;
    send(VOL_BIG, 0, pick_coord(sx * 32, sx * 32 + 31, 16, 40), pick_coord(sy * 32, sy * 32 + 31, 16, 40),
         pick_coord(sz * 64, sz * 64 + 63, 32, 40));
  endfunction

  // Test: latency_after_miss
  task automatic test_latency_after_miss();
    footprint_word_t warm [$];
    int cold [$];
    int exact_before;
    int probes_before;
    int drains_before;

    $display("[%0d] latency_after_miss: committing volume", cycle);
    commit(VOL_BIG, desc_big);

    // Half the slabs of a 4 x 4 x 4 block resident, the rest left for the probes
    for (int slab = 0; slab < 64; slab++) begin
      int sx;
      int sy;
      int sz;
      sx = slab % 4;
      sy = (slab / 4) % 4;
      sz = slab / 16;
      if ((sx + sy + sz) % 2 == 0) begin
        warm.push_back(make_footprint(VOL_BIG, 0, sx * 32 + 5, sy * 32 + 5, sz * 64 + 5));
      end else begin
        cold.push_back(slab);
      end
    end
    begin_phase("hit stream with single misses", warm);
    check_fill_edge = 1'b1;
    exact_before = exact_checks;
    probes_before = probe_checks.size();
    drains_before = drain_checked;
    for (int round = 0; round < 8; round++) begin
      int slab;
      int pick;
      set_l2(round % 2 == 0 ? 12 : 200, round % 2 == 0 ? 24 : 210);
      for (int i = 0; i < 420; i++) begin
        if (i == 120) begin
          pick = urange(0, cold.size() - 1);
          slab = cold[pick];
          cold.delete(pick);
          send(VOL_BIG, 0, (slab % 4) * 32 + urange(0, 30), ((slab / 4) % 4) * 32 + urange(0, 30), (slab / 16) * 64 + urange(0, 62),
               1'b0, 1'b1);
        end
        send_warm(warm);
      end
      wait_idle();
    end
    wait_idle();
    check_latency = 1'b0;
    for (int i = probes_before; i < probe_checks.size(); i++) begin
      int after;
      after = ((i + 1 < probe_checks.size()) ? probe_checks[i + 1] : exact_checks) - probe_checks[i];
      if (after < 100) begin
        fail($sformatf("only %0d latency checks after miss %0d resolved", after, i - probes_before));
      end
      $display("[%0d] latency_after_miss: miss %0d, then %0d all-hit footprints at latency %0d", cycle, i - probes_before,
               after, HIT_LATENCY);
    end
    if (probe_checks.size() - probes_before != 8) begin
      fail($sformatf("%0d of 8 probe misses returned", probe_checks.size() - probes_before));
    end
    $display("[%0d] latency_after_miss: %0d latency checks, %0d queued results drained one a cycle", cycle,
             exact_checks - exact_before, drain_checked - drains_before);

    // Single-bank misses at every queue position, fp_ready checked while each waits. The queue takes its
    // entries in turn from reset, one for each footprint, so hits ahead of a miss set its position, and four
    // hits follow it into the queue.
    begin
      int spare [$];
      int ready_before;
      int slab;
      ready_before = ready_checks;
      for (slab = 0; slab < 256; slab++) begin
        if (slab % 8 >= 4 || (slab / 8) % 8 >= 4) begin
          spare.push_back(slab);
        end
      end
      check_latency = 1'b1;
      set_l2(12, 24);
      for (int position = 0; position < REPLAY_DEPTH; position++) begin
        for (int bank = 0; bank < 8; bank++) begin
          int pick;
          wait_idle();
          while ((accepted_since_reset + stream.size()) % REPLAY_DEPTH != position) begin
            send_warm(warm);
          end
          pick = urange(0, spare.size() - 1);
          slab = spare[pick];
          spare.delete(pick);
          send(VOL_BIG, 0, (slab % 8) * 32 + (bank % 2) * 16 + urange(0, 14),
               ((slab / 8) % 8) * 32 + ((bank / 2) % 2) * 16 + urange(0, 14), (slab / 64) * 64 + (bank / 4) * 32 + urange(0, 30));
          for (int i = 0; i < 4; i++) begin
            send_warm(warm);
          end
        end
        $display("[%0d] latency_after_miss: single-bank misses at queue position %0d, fp_ready checked on %0d edges", cycle,
                 position, ready_checks - ready_before);
      end
      wait_idle();
      check_latency = 1'b0;
      if (ready_checks - ready_before < 100 * REPLAY_DEPTH) begin
        fail($sformatf("only %0d edges checked for fp_ready while a miss waited", ready_checks - ready_before));
      end
    end
    check_fill_edge = 1'b0;
    if (fill_edge_checks < 8 + 8 * REPLAY_DEPTH) begin
      fail($sformatf("only %0d results checked for the edge after their fill", fill_edge_checks));
    end
    $display("[%0d] latency_after_miss: %0d missing footprints loaded their result 8 edges after the fill header that ended their wait",
             cycle, fill_edge_checks);
  endtask

  // Alternate descriptor of the large volume, other tile shape and page-table base
  function automatic descriptor_word_t big_variant(int index);
    if (index % 2 == 0) begin
      return make_descriptor(5, 5, 4, 4, 5, {7'(40 + index), 28'd0}, 1023, 1023, 511, 4'(rnd()));
    end
    return make_descriptor(4, 4, 5, 5, 6, {7'(40 + index), 28'd64}, 1023, 1023, 511, 4'(rnd()));
  endfunction

  // Acceptances on the edges from 4 before to 4 after a header, 1 for each edge that took a footprint
  function automatic string accept_pattern(longint header);
    string text;
    text = "";
    for (longint edge_index = header - 4; edge_index <= header + 4; edge_index++) begin
      bit seen;
      seen = 1'b0;
      foreach (recent_accepts[i]) begin
        seen |= (recent_accepts[i] == edge_index);
      end
      text = {text, (edge_index == header) ? "[" : "", seen ? "1" : "0", (edge_index == header) ? "]" : ""};
    end
    return text;
  endfunction

  // Wait until footprints have been taken on the last few edges in a row
  task automatic wait_flowing(int run);
    longint start;
    start = cycle;
    while (recent_accepts.size() < run || recent_accepts[recent_accepts.size() - run] != cycle - run + 1) begin
      if (cycle > start + 20000) begin
        fail("input never flowed at full rate");
        return;
      end
      step();
    end
  endtask

  // Mostly hits on a small region of a volume, with some random footprints mixed in
  function automatic void send_region(int volume, int count, int random_percent);
    for (int i = 0; i < count; i++) begin
      if (chance(random_percent)) begin
        send_random();
      end else begin
        send(volume, urange(0, 1), pick_coord(0, 100, 16, 40), pick_coord(0, 100, 16, 40), pick_coord(0, 60, 16, 40));
      end
    end
  endfunction

  // Test: control
  task automatic test_control();
    int delays [4] = '{0, 3, 9, 25};
    string pattern;

    $display("[%0d] control: committing volumes", cycle);
    commit_all();

    // Invalidation in a flowing stream, with new page-table lines behind it
    set_l2(10, 60);
    for (int round = 0; round < 8; round++) begin
      int volume;
      volume = (round % 2 == 0) ? VOL_BIG : VOL_SMALL;
      send_region(volume, 300, 0);
      wait_idle();
      send_region(volume, 400, 15);
      wait_flowing(6 + round % 4);
      invalidate(volume, 1'b1);
      pattern = accept_pattern(op_header_edge);
      send_region(volume, 150, 0);
      wait_idle();
      $display("[%0d] control: invalidate of volume %0d, header at edge %0d, done at edge %0d, acceptances around the header %s",
               cycle, volume, op_header_edge, op_done_edge, pattern);
    end

    // Commit of a cached volume with a new base and tile shape in a flowing stream
    for (int round = 0; round < 4; round++) begin
      send_region(VOL_BIG, 300, 0);
      wait_idle();
      send_region(VOL_BIG, 400, 15);
      wait_flowing(6 + round);
      control(2, VOL_BIG);
      pattern = accept_pattern(op_header_edge);
      control(3, VOL_BIG, big_variant(round));
      send_region(VOL_BIG, 300, 0);
      wait_idle();
      $display("[%0d] control: commit of volume %0d, acceptances around the sweep header %s, new base and tile shape seen after done",
               cycle, VOL_BIG, pattern);
    end
    commit(VOL_BIG, desc_big);

    // Commit while a footprint of the volume waits for re-injection
    set_l2(200, 200);
    for (int i = 0; i < 4; i++) begin
      int delay;
      delay = delays[i];
      send_fresh(0, 1'b1);
      for (int j = 0; j < 3; j++) begin
        send_fresh(0, 1'b0);
      end
      while (stream.size() > 0) begin
        step();
      end
      step(delay);
      commit(VOL_BIG, big_variant(i + 4));
      wait_idle();
      commit(VOL_BIG, desc_big);
      $display("[%0d] control: commit %0d cycles after footprints that wait for a tracker entry, no mixture", cycle, delay);
    end

    // Commit header while missing footprints are still ahead of the tracker
    set_l2(30, 40);
    for (int delay = 1; delay <= 8; delay++) begin
      longint accepted_at;
      longint sweep_edge;
      send_fresh(urange(0, 1), 1'b0);
      send_fresh(urange(0, 1), 1'b1);
      while (stream.size() > 0) begin
        step();
      end
      accepted_at = cycle;
      step(delay - 1);
      control(2, VOL_BIG, '0, 1'b0, 1'b0);
      step();
      if (op_header_edge != accepted_at + delay) begin
        $display("[%0d] control: note, sweep header at edge %0d, %0d after the last footprint", cycle, op_header_edge,
                 op_header_edge - accepted_at);
      end
      while (op_active || ctrl_pending) begin
        step();
      end
      sweep_edge = op_header_edge;
      control(3, VOL_BIG, (delay % 2 == 1) ? big_variant(delay) : desc_big);
      wait_idle();
      $display("[%0d] control: commit sweep %0d cycles after two missing footprints, done after their results", cycle,
               sweep_edge - accepted_at);
    end

    // Sequences that failed in the pipeline model with one rule broken (Protocol models, Checks of the checks)
    set_l2(10, 20);
    for (int delay = 0; delay <= 3; delay++) begin
      replay_drain_pipeline(delay);
    end
    for (int delay = 3; delay <= 7; delay++) begin
      replay_reserved_slot(delay);
    end
  endtask

  // Test: reset
  task automatic test_reset();
    int stride;
    int duration [4];
    int clear_delays [4] = '{1, 60, 180, 298};

    if (!$value$plusargs("stride=%d", stride)) begin
      stride = 32;
    end

    // Resets in mid-traffic, from macros that hold committed volumes and cached lines
    for (int round = 0; round < 6; round++) begin
      $display("[%0d] reset: round %0d, committing volumes", cycle, round);
      commit(VOL_BIG, desc_big);
      commit(VOL_SMALL, desc_small);
      set_l2(10, 200);
      for (int i = 0; i < 400; i++) begin
        send(chance(70) ? VOL_BIG : VOL_SMALL, urange(0, 2), urange(0, 200), urange(0, 200), urange(0, 120));
      end
      step(urange(20, 300));
      rst_drive = 1'b0;
      step(urange(8, 12));
      stream.delete();
      for (int i = 0; i < 60; i++) begin
        send(chance(70) ? VOL_BIG : VOL_SMALL, urange(0, 2), urange(0, 200), urange(0, 200), urange(0, 120), 1'b0, 1'b0,
             (i == 0) ? cycle + 1 : 0);
      end
      rst_drive = 1'b1;
      requests_mark = requests;
      wait_idle();
      if (requests != requests_mark) begin
        fail($sformatf("%0d miss requests for volumes with no descriptor after reset", requests - requests_mark));
      end
      $display("[%0d] reset: in mid-traffic, clear took %0d cycles, 60 footprints to dropped volumes non-resident", cycle,
               last_clear_cycles);

      // Page tables rewritten while the slice was in reset
      foreach (line_owner[addr]) begin
        model.write_line(addr, random_wide());
      end
    end
    commit(VOL_BIG, desc_big);
    for (int i = 0; i < 400; i++) begin
      send(VOL_BIG, urange(0, 2), urange(0, 200), urange(0, 200), urange(0, 120));
    end
    wait_idle();
    $display("[%0d] reset: volume committed again, no stale bank entry", cycle);

    // Reset during the clear
    for (int i = 0; i < 4; i++) begin
      int delay;
      delay = clear_delays[i];
      apply_reset(8);
      step(delay);
      apply_reset(8);
      send(VOL_BIG, 0, 5, 5, 5, 1'b0, 1'b0, cycle + 1);
      wait_idle();
      $display("[%0d] reset: again %0d cycles into the clear, clear took %0d cycles", cycle, delay, last_clear_cycles);
    end

    // Duration of each control operation
    for (int op = 1; op <= 3; op++) begin
      control(op, VOL_SMALL, desc_small);
      duration[op] = int'(op_done_edge - op_header_edge);
    end
    $display("[%0d] reset: invalidate takes %0d cycles, commit sweep %0d, commit write %0d", cycle, duration[1], duration[2],
             duration[3]);

    // Reset on every edge of each control operation
    for (int op = 1; op <= 3; op++) begin
      int tried;
      tried = 0;
      for (int offset = -1; offset <= duration[op] + 2; offset++) begin
        if (stride > 1 && offset > 16 && offset < duration[op] - 16 && offset % stride != 0) begin
          continue;
        end
        if (op == 3) begin
          control(2, VOL_SMALL);
        end
        send(VOL_SMALL, 0, urange(0, 127), urange(0, 127), urange(0, 63));
        send(VOL_UNUSED, 0, 1, 2, 3);
        control(op, VOL_SMALL, desc_small, 1'b0, 1'b0);
        if (offset < 0) begin
          header_in_reset = 1'b1;
          apply_reset(8);
        end else begin
          while (ctrl_pending) begin
            step();
          end
          step(offset);
          apply_reset(8);
        end
        send(VOL_SMALL, 0, urange(0, 127), urange(0, 127), urange(0, 63), 1'b0, 1'b0, cycle + 1);
        wait_idle();
        if (bc_done !== 1'b0) begin
          fail("bc_done not 0 after reset");
        end
        tried++;
      end
      $display("[%0d] reset: %0d resets across %s (every edge%s), slice cleared and ready each time", cycle, tried,
               op == 1 ? "an invalidation" : op == 2 ? "a commit sweep" : "a commit write",
               stride > 1 ? $sformatf(" near the ends, every %0d edges in between", stride) : "");
    end
  endtask

  // Run BIST and wait for its end
  task automatic run_bist(bit [8:0] expected, bit mark_window = 1'b0);
    longint start;
    bist_start_drive = 1'b1;
    step();
    bist_start_drive = 1'b0;
    if (mark_window) begin
      $display("FIGURE bist_start_ns %0.1f", $realtime);
    end
    step(2);
    if (bist_done !== 1'b0) begin
      fail("bist_done not cleared by bist_start");
    end
    start = cycle;
    while (bist_done !== 1'b1) begin
      if (cycle > start + 100000) begin
        fail("BIST did not end within 100000 cycles");
        $display("BENCH FAIL");
        $finish;
      end
      step();
    end
    if (mark_window) begin
      $display("FIGURE bist_end_ns %0.1f", $realtime);
    end
    if (bist_fail !== expected) begin
      fail($sformatf("BIST fail flags %b, expected %b", bist_fail, expected));
    end
    $display("[%0d] bist: March run of %0d cycles, fail flags %b, fault in \"%s\"", cycle, cycle - start, bist_fail,
             tlb_fault_pkg::fault_macro);
  endtask

  function automatic void set_fault(string macro, int bit_index);
    tlb_fault_pkg::fault_macro = macro;
    tlb_fault_pkg::fault_bit = bit_index;
    tlb_fault_pkg::fault_serial++;
  endfunction

  // Test: bist
  task automatic test_bist();
    $display("[%0d] bist: committing volume", cycle);
    commit(VOL_SMALL, desc_small);
    commit(VOL_BIG, desc_big);
    for (int i = 0; i < 300; i++) begin
      send_random();
    end
    wait_idle();

    bist_mode_drive = 1'b1;
    step(4);
    run_bist(9'b0, 1'b1);
    set_fault("g_bank[5]", 37);
    step(2);
    run_bist(9'b001000000);
    set_fault("u_desc", 131);
    step(2);
    run_bist(9'b000000001);
    set_fault("", 0);
    step(2);
    run_bist(9'b0);

    // Leave BIST mode in the middle of a run
    bist_start_drive = 1'b1;
    step();
    bist_start_drive = 1'b0;
    step(700);
    bist_mode_drive = 1'b0;
    clear_limit = 100000;
    step(2);
    wait_ready(20000);
    clear_limit = CLEAR_CYCLES + 1;
    $display("[%0d] bist: left BIST mode during a run, fp_ready back after %0d cycles", cycle, last_clear_cycles);
    bist_mode_drive = 1'b1;
    step(4);
    run_bist(9'b0);
    bist_mode_drive = 1'b0;
    step(2);
    wait_ready(2000);
    $display("[%0d] bist: left BIST mode after the run, clear took %0d cycles", cycle, last_clear_cycles);

    // Descriptors dropped
    requests_mark = requests;
    for (int i = 0; i < 200; i++) begin
      send_random();
    end
    wait_idle();
    if (requests != requests_mark) begin
      fail($sformatf("%0d miss requests after BIST dropped every descriptor", requests - requests_mark));
    end
    $display("[%0d] bist: every descriptor dropped, 200 footprints non-resident", cycle);

    // Traffic after a new commit
    commit_all();
    for (int i = 0; i < 800; i++) begin
      send_random();
    end
    wait_idle();
    $display("[%0d] bist: traffic after a new commit", cycle);
  endtask

  // Run
  initial begin
    longint seed;
    rst_drive = 1'b0;
    rst_n = 1'b0;
    fp_valid = 1'b0;
    fp_data = '0;
    mreq_credit = 1'b0;
    bc_valid = 1'b0;
    bc_op = '0;
    bc_id = '0;
    bc_vol = '0;
    bc_seq = 1'b0;
    bc_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hits";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    void'(rnd());
    model = new();
    make_volumes();
    $display("[0] %s: seed %0d, clock %0.3f ns, replay depth %0d", test_name, seed, period_ns, REPLAY_DEPTH);
    $display("FIGURE run_start_ns %0.3f", $realtime);

    // Reset from an unknown state
    step(2);
    apply_reset(10);
    wait_ready();
    $display("[%0d] %s: out of reset, clear took %0d cycles", cycle, test_name, last_clear_cycles);

    case (test_name)
      "hits": test_hits();
      "misses": test_misses();
      "request_order": test_request_order();
      "latency_after_miss": test_latency_after_miss();
      "control": test_control();
      "reset": test_reset();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    $display("[%0d] %s: %0d results checked, %0d latency checks, %0d miss requests, %0d fills, %0d resets, %0d footprints lost to reset",
             cycle, test_name, results, exact_checks, requests, fill_headers, resets, lost_footprints);
    $display("FIGURE cycles %0d", cycle);

    // End of the run to the picosecond, so that a power window up to here counts every toggle
    $display("FIGURE run_end_ns %0.3f", $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
