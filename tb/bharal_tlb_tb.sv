// Bharal-TLB top-level testbench
`timescale 1ns/1ps

module bharal_tlb_tb;

  import tlb_ref_pkg::*;

  localparam int SLICES = 8;
  localparam int REPLAY_DEPTH = 8;
  localparam int HIT_LATENCY = 7;
  localparam int CLEAR_CYCLES = 300;

  // res_valid is low from the eighth clk edge after rst_n falls. The other outputs of a domain
  // are held to the same rule, the edges of the reset's minimum length. A test control write
  // has no stated latency, so it is allowed one tck period and a synchronizer.
  localparam int RESULT_RESET_EDGES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int READY_SKEW = 2;
  localparam int READY_SLACK = 16;
  localparam int MODE_SLACK = 64;
  localparam int QUICK_RESPONSE_EDGES = 8;

  // Leaving BIST waits for the end of a March operation, which has no stated bound
  localparam int BIST_STOP_SLACK = 600;

  // Power window of a March run, from the end of the BIST_START scan. Update-DR came half a tck period
  // earlier, the start reaches the last slices within ten cycles of it, and March C- takes 2,560 cycles
  // (ten operations on each of 256 words), so every macro of every slice runs throughout the window.
  localparam int MARCH_WINDOW_CYCLES = 2500;

  localparam bit [31:0] DEVICE_ID = 32'h1B71_B001;

  localparam bit [7:0] ADDR_COMMIT = 8'h20;
  localparam bit [7:0] ADDR_INVALIDATE = 8'h24;
  localparam bit [7:0] ADDR_STATUS = 8'h28;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam bit [3:0] IR_TEST_CTRL = 4'b0010;
  localparam bit [3:0] IR_BIST_START = 4'b0011;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam bit [1:0] MODE_FUNCTIONAL = 2'b00;
  localparam bit [1:0] MODE_BIST = 2'b11;

  localparam int STATUS_BITS = 73;

  // Top ports
  logic clk;
  logic ctl_clk;
  logic tck;
  logic rst_n;
  logic axil_aresetn;
  logic trst_n;
  logic [7:0] fp_valid;
  logic [7:0] fp_ready;
  logic [511:0] fp_data;
  logic [7:0] res_valid;
  logic [1695:0] res_data;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [34:0] l2_req_addr;
  logic [5:0] l2_req_id;
  logic l2_rsp_valid;
  logic [5:0] l2_rsp_id;
  logic [255:0] l2_rsp_data;
  logic axil_awvalid;
  logic axil_awready;
  logic [7:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [7:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic tms;
  logic tdi;
  logic tdo;
  logic [67:0] scan_in;
  logic [67:0] scan_out;

  bharal_tlb dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .tck          (tck),
    .rst_n        (rst_n),
    .axil_aresetn (axil_aresetn),
    .trst_n       (trst_n),
    .fp_valid     (fp_valid),
    .fp_ready     (fp_ready),
    .fp_data      (fp_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_data  (l2_rsp_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Run state

  string test_name = "";
  int unsigned seed = 1;
  int error_count = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit checking = 1'b0;
  event edge_done;

  tlb_ref_model model = new;

  bit [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_word() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic void finish_run();
    int left;
    left = 0;
    for (int s = 0; s < SLICES; s++) begin
      left += pending[s].size();
    end
    if (left != 0 && error_count == 0) begin
      fail($sformatf("%0d footprints never returned a result", left));
    end
    if (late_result_resets > 1) begin
      $display("[%0d] res_valid was high after edge %0d in %0d core resets", cycle, RESULT_RESET_EDGES, late_result_resets);
    end
    $display("[%0d] %s: %0d results checked, %0d L2 requests, %0d errors", cycle, test_name, results_checked, l2_log.size(), error_count);

    // End of the run to the picosecond, so that a power window up to here counts every toggle
    $display("FIGURE run_end_ns %0.3f", $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("[%0d] MISMATCH %s", cycle, text);
    if (error_count >= 20) begin
      $display("[%0d] too many errors, stopping", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  real period_ns = 0.943;
  real high_ns = 0.471;
  real low_ns = 0.472;

  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;

    // Toggle ctl_clk in the same step as each rising clk edge, so its rising edges align
    forever begin
      #(low_ns);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #3.1;
    forever begin
      #20.0;
      tck = ~tck;
    end
  end

  // ------------------------------------------------------------------
  // Descriptor versions
  //
  // Every COMMIT, INVALIDATE, core reset and BIST entry opens a version. A
  // footprint must see a version no older than the last one settled before it
  // was accepted, and no newer than the last one opened before its result.

  typedef struct {
    int version;
    descriptor_word_t word;
  } history_entry_t;

  history_entry_t history [VOLUMES][$];
  int version_count = 0;
  int settled_version = 0;

  function automatic void open_version();
    version_count++;
  endfunction

  function automatic void settle(int version);
    if (version > settled_version) begin
      settled_version = version;
    end
  endfunction

  function automatic void drop_all_descriptors(string why);
    open_version();
    for (int v = 0; v < VOLUMES; v++) begin
      history_entry_t entry;
      entry.version = version_count;
      entry.word = '0;
      history[v].push_back(entry);
    end
    settle(version_count);
    note($sformatf("descriptors dropped (%s), version %0d", why, version_count));
  endfunction

  function automatic void candidate_words(int unsigned volume, int low, int high, ref descriptor_word_t words [$]);
    descriptor_word_t first;
    first = '0;
    words.delete();
    foreach (history[volume][i]) begin
      if (history[volume][i].version <= low) begin
        first = history[volume][i].word;
      end
    end
    words.push_back(first);
    foreach (history[volume][i]) begin
      if (history[volume][i].version > low && history[volume][i].version <= high) begin
        words.push_back(history[volume][i].word);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Footprint stimulus and scoreboard

  typedef struct {
    footprint_word_t word;
    bit all_hit;
    bit marked;
    longint planned;
  } stimulus_t;

  typedef struct {
    footprint_word_t word;
    longint accept_cycle;
    int version_low;
    bit all_hit;
    bit marked;
    bit obstructed;
  } pending_t;

  stimulus_t stimulus [SLICES][$];
  pending_t pending [SLICES][$];
  int offer_percent [SLICES];
  bit offered [SLICES];
  int offered_index [SLICES];
  bit shuffle_offers = 1'b0;
  bit hold_offers = 1'b0;
  int unsigned next_tag [SLICES];
  int warm_volume [SLICES];

  int results_checked = 0;
  int max_outstanding [SLICES];
  int worst_hit_latency = 0;
  int hit_latency_count = 0;
  int late_hit_count = 0;
  longint marked_result_cycle [SLICES];
  bit drain_watch [SLICES];
  longint drain_from [SLICES];

  bit measuring = 1'b0;
  longint measure_cycles = 0;
  longint measure_results = 0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      offer_percent[s] = 100;
      offered[s] = 1'b0;
      offered_index[s] = 0;
      next_tag[s] = 0;
      warm_volume[s] = 1 + s % 2;
      max_outstanding[s] = 0;
      marked_result_cycle[s] = -1;
      drain_watch[s] = 1'b0;
      drain_from[s] = 0;
    end
  end

  function automatic void push_footprint(int s, footprint_t fp, bit all_hit = 1'b0, bit marked = 1'b0);
    stimulus_t item;
    fp.tag = next_tag[s];
    next_tag[s] = (next_tag[s] + 1) % 4096;
    item.word = pack_footprint(fp);
    item.all_hit = all_hit;
    item.marked = marked;
    item.planned = 0;
    stimulus[s].push_back(item);
  endfunction

  // Offer a footprint from a given edge on, to be accepted on that edge
  function automatic void push_planned(int s, footprint_t fp, longint edge_index);
    push_footprint(s, fp);
    stimulus[s][stimulus[s].size() - 1].planned = edge_index;
  endfunction

  function automatic bit lines_contain(line_address_t lines [$], line_address_t address);
    foreach (lines[i]) begin
      if (lines[i] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // L2 model

  typedef struct {
    bit [5:0] id;
    line_address_t address;
    longint accept_cycle;
    longint due_cycle;
  } l2_request_t;

  typedef struct {
    longint cycle;
    int slice;
    line_address_t address;
    bit [5:0] id;
  } l2_record_t;

  l2_request_t l2_outstanding [$];
  l2_record_t l2_log [$];
  longint l2_responded [SLICES][line_address_t];
  int l2_latency_min = 4;
  int l2_latency_max = 30;
  int l2_ready_percent = 100;
  bit l2_random_order = 1'b0;
  bit l2_hold = 1'b0;
  bit l2_sorted_release = 1'b0;
  bit l2_was_waiting = 1'b0;
  bit [34:0] l2_held_address = '0;
  bit [5:0] l2_held_id = '0;

  // Fills planned on the edge at which a slice samples their header, sent even while L2 holds the rest back
  typedef struct {
    int slice;
    line_address_t address;
    longint header_edge;
  } planned_fill_t;

  planned_fill_t planned_fills [$];

  // The bus head registers the response and then the header, and each channel stage north of slices 1, 3
  // and 5 adds an edge
  function automatic int header_delay(int s);
    return 2 + s / 2;
  endfunction

  function automatic void plan_fill(int s, line_address_t address, longint header_edge);
    planned_fill_t fill;
    fill.slice = s;
    fill.address = address;
    fill.header_edge = header_edge;
    planned_fills.push_back(fill);
  endfunction

  function automatic void l2_configure(int latency_min, int latency_max, int ready_percent, bit random_order);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_ready_percent = ready_percent;
    l2_random_order = random_order;
    note($sformatf("L2 latency %0d to %0d, ready %0d%%, %s order", latency_min, latency_max, ready_percent, random_order ? "random" : "request"));
  endfunction

  function automatic bit address_needed(int s, line_address_t address);
    line_address_t lines [$];
    descriptor_word_t words [$];
    foreach (pending[s][i]) begin
      footprint_t fp;
      fp = unpack_footprint(pending[s][i].word);
      candidate_words(fp.volume, pending[s][i].version_low, version_count, words);
      foreach (words[w]) begin
        model.footprint_lines(words[w], pending[s][i].word, lines);
        if (lines_contain(lines, address)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void l2_accept_request();
    l2_request_t request;
    l2_record_t record;
    int s;
    s = l2_req_id[5:3];

    // Check the ID and the address
    foreach (l2_outstanding[i]) begin
      if (l2_outstanding[i].id == l2_req_id) begin
        fail($sformatf("L2 ID %02h requested while outstanding", l2_req_id));
      end
      if (l2_outstanding[i].id[5:3] == s && l2_outstanding[i].address == l2_req_addr) begin
        fail($sformatf("slice %0d requested line %09h twice", s, l2_req_addr));
      end
    end
    if (!address_needed(s, l2_req_addr)) begin
      fail($sformatf("slice %0d requested line %09h that no outstanding footprint needs", s, l2_req_addr));
    end

    // A footprint that now waits for this line is no longer a hit
    foreach (pending[s][i]) begin
      if (pending[s][i].all_hit) begin
        line_address_t lines [$];
        model.footprint_lines(model.descriptor[unpack_footprint(pending[s][i].word).volume], pending[s][i].word, lines);
        if (lines_contain(lines, l2_req_addr)) begin
          pending[s][i].all_hit = 1'b0;
          note($sformatf("slice %0d: line %09h requested again, footprint tag %03h counted as a miss", s, l2_req_addr, pending[s][i].word[63:52]));
        end
      end
    end

    request.id = l2_req_id;
    request.address = l2_req_addr;
    request.accept_cycle = cycle;
    request.due_cycle = cycle + random_range(l2_latency_min, l2_latency_max);
    l2_outstanding.push_back(request);
    record.cycle = cycle;
    record.slice = s;
    record.address = l2_req_addr;
    record.id = l2_req_id;
    l2_log.push_back(record);
  endfunction

  function automatic int count_requests(int s, line_address_t address, longint since);
    int count;
    count = 0;
    foreach (l2_log[i]) begin
      if (l2_log[i].cycle >= since && l2_log[i].slice == s && l2_log[i].address == address) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_slice_requests(int s, longint since);
    int count;
    count = 0;
    foreach (l2_log[i]) begin
      if (l2_log[i].cycle >= since && (s < 0 || l2_log[i].slice == s)) begin
        count++;
      end
    end
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Control port model

  typedef struct {
    int index;
    bit [7:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    longint accept_cycle;
    bit operation;
    int version;
    bit [1:0] expected;
    int core_serial;
  } write_record_t;

  typedef struct {
    int index;
    bit [7:0] address;
    longint accept_cycle;
  } read_record_t;

  bit [31:0] staging [8];
  write_record_t writes_waiting [$];
  read_record_t reads_waiting [$];
  int writes_accepted = 0;
  int reads_accepted = 0;
  int write_outcome [int];
  bit [1:0] write_response [int];
  longint write_accept_cycle [int];
  longint write_response_cycle [int];
  int read_outcome [int];
  bit [31:0] read_data [int];
  bit [1:0] read_response [int];
  bit write_channel_busy = 1'b0;
  bit read_channel_busy = 1'b0;
  bit b_first_seen = 1'b0;
  bit r_first_seen = 1'b0;
  bit [1:0] b_seen_response = '0;
  bit [31:0] r_seen_data = '0;
  bit [1:0] r_seen_response = '0;
  int cutoff_version = 0;
  int bready_percent = 100;
  int rready_percent = 100;

  typedef struct {
    int volume;
    int version;
    longint accept_cycle;
    longint response_cycle;
  } invalidation_t;

  invalidation_t invalidations [$];

  // Watches on the response of one operation, set before it is issued. A quiet watch needs every slice to
  // have stopped and restarted input before the response. A drain watch needs every footprint accepted
  // before the operation answered and no L2 request outstanding, which holds when no footprint is offered
  // after the operation is accepted.
  bit quiet_watch_next = 1'b0;
  int quiet_watch_index = -1;
  longint ready_low_edge [SLICES];
  int drain_watch_index = -1;

  initial begin
    for (int i = 0; i < 8; i++) begin
      staging[i] = '0;
    end
  end

  function automatic descriptor_word_t staged_word();
    descriptor_word_t word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = staging[i];
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Reset and mode state

  int core_reset_edges = 0;
  int axil_reset_edges = 0;
  int core_reset_serial = 0;
  int axil_reset_serial = 0;
  int tap_reset_serial = 0;
  bit core_blocked = 1'b0;
  bit clear_pending = 1'b0;
  longint clear_start = 0;
  int clear_limit = CLEAR_CYCLES + READY_SLACK;
  bit clear_ready [SLICES];
  longint early_write_cycle = -1;
  bit bist_mode = 1'b0;
  longint bist_mode_cycle = 0;
  int last_clear_length = 0;

  // Changes of fp_ready and res_valid are printed for a while after a reset or a mode change
  longint trace_from = 0;
  longint trace_until = -1;
  bit [7:0] traced_ready = '0;
  bit [7:0] traced_valid = '0;
  bit blocked_ready_reported = 1'b0;
  int late_result_resets = 0;
  bit late_result_counted = 1'b0;
  int reset_active_edge [4] = '{0, 0, 0, 0};
  int previous_reset_edges = 0;
  int edges_since_core_reset = -1;
  bit axil_reset_ended = 1'b0;

  // Edges after a reset's minimum length, seen only when it is held longer
  function automatic bit core_reset_in_force();
    return core_reset_edges > CORE_RESET_CYCLES;
  endfunction

  function automatic bit bist_in_force();
    return bist_mode && (cycle - bist_mode_cycle > MODE_SLACK);
  endfunction

  function automatic void start_clear(string why, int limit = CLEAR_CYCLES + READY_SLACK);
    clear_pending = 1'b1;
    clear_limit = limit;
    core_blocked = 1'b1;
    clear_start = cycle;
    for (int s = 0; s < SLICES; s++) begin
      clear_ready[s] = 1'b0;
    end
    note($sformatf("waiting for the clear after %s", why));
  endfunction

  // Called at the edge of rst_n itself
  function automatic void core_reset_falls();
    core_reset_serial++;
    edges_since_core_reset = 0;
    core_blocked = 1'b1;
    clear_pending = 1'b0;
    drop_all_descriptors("core reset");
    trace_from = cycle;
    trace_until = cycle + 12;
    l2_outstanding.delete();
    l2_rsp_valid = 1'b0;
  endfunction

  function automatic void axil_reset_falls();
    axil_reset_serial++;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
  endfunction

  // The mode takes effect at the update edge, which may lie a little in the past
  function automatic void test_mode_changes(bit [1:0] mode, string why, longint update_cycle);
    if (mode == MODE_BIST && !bist_mode) begin
      bist_mode = 1'b1;
      bist_mode_cycle = update_cycle;
      core_blocked = 1'b1;
      drop_all_descriptors("BIST mode");
      trace_from = update_cycle;
      trace_until = update_cycle + 400;
    end else if (mode != MODE_BIST && bist_mode) begin
      bist_mode = 1'b0;
      start_clear(why, CLEAR_CYCLES + READY_SLACK + BIST_STOP_SLACK);
      clear_start = update_cycle;
      trace_from = update_cycle;
      trace_until = update_cycle + CLEAR_CYCLES + BIST_STOP_SLACK;
    end
  endfunction

  // ------------------------------------------------------------------
  // Monitor: every check samples the values that the edge itself sees

  always @(posedge clk) begin
    bit ctl_edge;
    cycle++;
    ctl_edge = ctl_clk;

    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    axil_reset_ended = 1'b0;
    if (ctl_edge) begin
      if (!axil_aresetn) begin
        axil_reset_edges++;
      end else begin
        axil_reset_ended = (axil_reset_edges > 0);
        axil_reset_edges = 0;
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    if (cycle <= trace_until && (fp_ready != traced_ready || res_valid != traced_valid)) begin
      note($sformatf("  edge %0d: fp_ready %08b res_valid %08b", cycle - trace_from, fp_ready, res_valid));
    end
    traced_ready = fp_ready;
    traced_valid = res_valid;
    if (core_reset_edges == 0 && !bist_mode) begin
      blocked_ready_reported = 1'b0;
      late_result_counted = 1'b0;
    end

    if (checking) begin
      watch_ready();
      check_reset_entry();
      check_footprint_link();
      check_result_link();
      check_l2_port();
      if (ctl_edge) begin
        check_control_port();
      end
      check_clear();
    end

    if (measuring) begin
      measure_cycles++;
      for (int s = 0; s < SLICES; s++) begin
        measure_results += res_valid[s];
      end
    end
    -> edge_done;
  end

  // Last edge with fp_ready low in each slice while a quiet watch is open
  function automatic void watch_ready();
    if (quiet_watch_index < 0) begin
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!fp_ready[s]) begin
        ready_low_edge[s] = cycle;
      end
    end
  endfunction

  // Checks at the first edge of an operation's response
  function automatic void check_watches(write_record_t record);
    if (record.index == quiet_watch_index) begin
      longint last;
      last = -1;
      for (int s = 0; s < SLICES; s++) begin
        if (ready_low_edge[s] < record.accept_cycle) begin
          fail($sformatf("slice %0d: fp_ready never fell between the acceptance of the write to %02h and its response", s, record.address));
        end else if (!fp_ready[s]) begin
          fail($sformatf("slice %0d: write to %02h answered while the slice still holds input stopped", s, record.address));
        end
        if (ready_low_edge[s] > last) begin
          last = ready_low_edge[s];
        end
      end
      note($sformatf("write to %02h answered %0d edges after the last slice restarted input", record.address, cycle - last - 1));
      quiet_watch_index = -1;
    end
    if (record.index == drain_watch_index) begin
      for (int s = 0; s < SLICES; s++) begin
        if (pending[s].size() != 0) begin
          fail($sformatf("slice %0d: write to %02h answered with %0d footprints from before it outstanding", s, record.address,
                         pending[s].size()));
        end
      end
      if (l2_outstanding.size() != 0) begin
        fail($sformatf("write to %02h answered with %0d L2 requests outstanding", record.address, l2_outstanding.size()));
      end
      drain_watch_index = -1;
    end
  endfunction

  // Footprints in flight and footprints taken during the reset are lost
  function automatic void check_reset_entry();
    if (edges_since_core_reset >= 0) begin
      edges_since_core_reset++;
    end
    if (edges_since_core_reset > RESULT_RESET_EDGES && (core_reset_edges > 0 || edges_since_core_reset == RESULT_RESET_EDGES + 1)) begin
      for (int s = 0; s < SLICES; s++) begin
        pending[s].delete();
        drain_watch[s] = 1'b0;
      end
      l2_outstanding.delete();
    end

    // Edges at which each output was last active, printed when rst_n rises
    if (core_reset_edges > 0) begin
      if (res_valid != '0) begin
        reset_active_edge[0] = core_reset_edges;
      end
      if (fp_ready != '0) begin
        reset_active_edge[1] = core_reset_edges;
      end
      if (l2_req_valid) begin
        reset_active_edge[2] = core_reset_edges;
      end
      if (axil_awready) begin
        reset_active_edge[3] = core_reset_edges;
      end
    end else if (previous_reset_edges > 0) begin
      note($sformatf("core reset of %0d edges: res_valid last high at edge %0d, fp_ready at %0d, l2_req_valid at %0d, axil_awready at %0d",
                     previous_reset_edges, reset_active_edge[0], reset_active_edge[1], reset_active_edge[2], reset_active_edge[3]));
      for (int i = 0; i < 4; i++) begin
        reset_active_edge[i] = 0;
      end
    end
    previous_reset_edges = core_reset_edges;

    // The control port forgets what it held once its reset ends
    if (axil_reset_ended) begin
      foreach (writes_waiting[i]) begin
        write_outcome[writes_waiting[i].index] = 2;
        if (writes_waiting[i].operation) begin
          cutoff_version = writes_waiting[i].version;
        end
      end
      writes_waiting.delete();
      foreach (reads_waiting[i]) begin
        read_outcome[reads_waiting[i].index] = 2;
      end
      reads_waiting.delete();
      b_first_seen = 1'b0;
      r_first_seen = 1'b0;
      for (int i = 0; i < 8; i++) begin
        staging[i] = '0;
      end
    end
  endfunction

  function automatic void check_footprint_link();
    for (int s = 0; s < SLICES; s++) begin
      if ((core_reset_in_force() || bist_in_force()) && fp_ready[s] && !blocked_ready_reported) begin
        fail($sformatf("slice %0d: fp_ready high %0d cycles into %s", s, bist_mode ? int'(cycle - bist_mode_cycle) : core_reset_edges,
                       bist_mode ? "BIST mode" : "core reset"));
        blocked_ready_reported = 1'b1;
      end
      if (fp_valid[s] && fp_ready[s]) begin
        pending_t entry;
        footprint_word_t word;
        word = fp_data[64*s +: 64];
        if (!offered[s]) begin
          fail($sformatf("slice %0d: accepted a footprint that was not offered", s));
          continue;
        end
        if (stimulus[s][offered_index[s]].word != word) begin
          fail($sformatf("slice %0d: bench offered %h but drove %h", s, stimulus[s][offered_index[s]].word, word));
        end
        if (stimulus[s][offered_index[s]].planned != 0 && stimulus[s][offered_index[s]].planned != cycle) begin
          fail($sformatf("slice %0d: footprint %s planned for edge %0d accepted on edge %0d", s, footprint_text(word),
                         stimulus[s][offered_index[s]].planned, cycle));
        end
        entry.word = word;
        entry.accept_cycle = cycle;
        entry.version_low = settled_version;
        entry.all_hit = stimulus[s][offered_index[s]].all_hit;
        entry.marked = stimulus[s][offered_index[s]].marked;
        entry.obstructed = 1'b0;
        stimulus[s].delete(offered_index[s]);
        offered[s] = 1'b0;

        // A hit cannot be expected while its line is still on its way
        if (entry.all_hit) begin
          line_address_t lines [$];
          model.footprint_lines(model.descriptor[unpack_footprint(word).volume], word, lines);
          foreach (l2_outstanding[i]) begin
            if (l2_outstanding[i].id[5:3] == s && lines_contain(lines, l2_outstanding[i].address)) begin
              entry.all_hit = 1'b0;
            end
          end
          foreach (lines[i]) begin
            if (l2_responded[s].exists(lines[i]) && cycle - l2_responded[s][lines[i]] < 16) begin
              entry.all_hit = 1'b0;
            end
          end
        end

        pending[s].push_back(entry);
        if (pending[s].size() > max_outstanding[s]) begin
          max_outstanding[s] = pending[s].size();
        end
        if (pending[s].size() > REPLAY_DEPTH + HIT_LATENCY + 1) begin
          fail($sformatf("slice %0d: %0d footprints outstanding, more than the queue and the pipeline hold", s, pending[s].size()));
        end
      end
    end
  endfunction

  function automatic void check_result_link();
    for (int s = 0; s < SLICES; s++) begin
      result_word_t got;
      got = res_data[212*s +: 212];
      if (!res_valid[s]) begin
        if (got != '0) begin
          fail($sformatf("slice %0d: res_data %h while res_valid is low", s, got));
        end
        if (drain_watch[s] && pending[s].size() > 0 && pending[s][0].accept_cycle < drain_from[s]
            && cycle - 1 - pending[s][0].accept_cycle > HIT_LATENCY) begin
          fail($sformatf("slice %0d: no result while the queue drains (tag %03h waiting)", s, pending[s][0].word[63:52]));
        end
        continue;
      end
      if (core_reset_edges > RESULT_RESET_EDGES) begin

        // Count every reset that shows this, but report it once a run
        if (!late_result_counted) begin
          late_result_counted = 1'b1;
          late_result_resets++;
          if (late_result_resets == 1) begin
            fail($sformatf("slice %0d: res_valid high at edge %0d after rst_n fell", s, core_reset_edges));
          end
        end
        continue;
      end
      if (pending[s].size() == 0) begin
        fail($sformatf("slice %0d: result %s with no footprint outstanding", s, result_text(got)));
        continue;
      end
      check_one_result(s, got);
    end
  endfunction

  function automatic void check_one_result(int s, result_word_t got);
    pending_t head;
    footprint_t fp;
    descriptor_word_t words [$];
    result_word_t expected;
    bit matched;
    bit lookup;
    int latency;

    head = pending[s].pop_front();
    fp = unpack_footprint(head.word);
    candidate_words(fp.volume, head.version_low, version_count, words);
    matched = 1'b0;
    lookup = 1'b0;
    expected = '0;
    foreach (words[i]) begin
      descriptor_t d;
      d = unpack_descriptor(words[i]);
      if (d.valid && fp.mip < d.packed_mip) begin
        lookup = 1'b1;
      end
      expected = model.translate_with(words[i], head.word);
      if (expected == got) begin
        matched = 1'b1;
      end
    end
    results_checked++;

    if (got[11:0] != head.word[63:52]) begin
      fail($sformatf("slice %0d: result tag %03h, expected tag %03h (%s)", s, got[11:0], head.word[63:52], footprint_text(head.word)));
    end else if (!matched) begin
      fail($sformatf("slice %0d: %s\n      got      %s\n      expected %s%s", s, footprint_text(head.word), result_text(got), result_text(expected),
                     words.size() > 1 ? $sformatf(" (or one of %0d older states)", words.size() - 1) : ""));
    end

    // Latency from the accepting edge to the edge that loads the result
    latency = int'(cycle - 1 - head.accept_cycle);
    if (latency < HIT_LATENCY) begin
      fail($sformatf("slice %0d: latency %0d below %0d for %s", s, latency, HIT_LATENCY, footprint_text(head.word)));
    end
    if (!head.obstructed && (!lookup || head.all_hit) && latency != HIT_LATENCY) begin
      fail($sformatf("slice %0d: latency %0d for %s %s with nothing waiting ahead", s, latency, lookup ? "all-hit" : "no-lookup", footprint_text(head.word)));
    end
    if (head.all_hit && !head.obstructed && lookup) begin
      hit_latency_count++;
      if (latency > worst_hit_latency) begin
        worst_hit_latency = latency;
      end
    end
    if (head.all_hit && latency > HIT_LATENCY) begin
      late_hit_count++;
    end
    if (latency != HIT_LATENCY) begin
      foreach (pending[s][i]) begin
        pending[s][i].obstructed = 1'b1;
      end
    end
    if (head.marked) begin
      marked_result_cycle[s] = cycle;
    end
  endfunction

  function automatic void check_l2_port();
    if (!l2_req_valid) begin
      if (l2_req_addr != '0 || l2_req_id != '0) begin
        fail($sformatf("l2_req_addr %09h and l2_req_id %02h while l2_req_valid is low", l2_req_addr, l2_req_id));
      end
    end
    if (l2_was_waiting && core_reset_edges == 0) begin
      if (!l2_req_valid) begin
        fail("l2_req_valid fell before l2_req_ready");
      end else if (l2_req_addr != l2_held_address || l2_req_id != l2_held_id) begin
        fail($sformatf("L2 request changed from %09h/%02h to %09h/%02h before l2_req_ready", l2_held_address, l2_held_id, l2_req_addr, l2_req_id));
      end
    end
    if (l2_req_valid && core_reset_in_force()) begin
      fail("l2_req_valid high in core reset");
    end
    if (l2_req_valid && l2_req_ready && core_reset_edges == 0) begin
      l2_accept_request();
    end
    l2_was_waiting = l2_req_valid && !l2_req_ready;
    l2_held_address = l2_req_addr;
    l2_held_id = l2_req_id;
  endfunction

  function automatic void check_control_port();
    bit write_accepted;

    // Control port reset, from the first edge that samples it low
    if (axil_reset_edges > 0) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        fail($sformatf("control port ready or valid at edge %0d of its reset", axil_reset_edges));
      end
      if (axil_bresp != '0 || axil_rresp != '0 || axil_rdata != '0) begin
        fail($sformatf("control port response code or read data not 0 at edge %0d of its reset", axil_reset_edges));
      end
    end

    // Write address and data, where the master drops its valids as soon as its reset falls
    if (axil_awready != axil_wready) begin
      fail("axil_awready and axil_wready differ");
    end
    if ((axil_awready || axil_wready) && !(axil_awvalid && axil_wvalid) && axil_reset_edges == 0) begin
      fail("write channel ready without both valids");
    end
    write_accepted = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
    if (write_accepted) begin
      accept_write();
    end

    // Write response
    if (!axil_bvalid && axil_bresp != '0) begin
      fail($sformatf("axil_bresp %0d while axil_bvalid is low", axil_bresp));
    end
    if (axil_bvalid) begin
      take_write_response();
    end else if (b_first_seen && axil_reset_edges == 0) begin
      fail("axil_bvalid fell before axil_bready");
      b_first_seen = 1'b0;
    end

    // Read address and data
    if (!axil_rvalid && (axil_rdata != '0 || axil_rresp != '0)) begin
      fail($sformatf("axil_rdata %08h and axil_rresp %0d while axil_rvalid is low", axil_rdata, axil_rresp));
    end
    if (axil_arvalid && axil_arready) begin
      read_record_t record;
      record.index = reads_accepted;
      record.address = axil_araddr;
      record.accept_cycle = cycle;
      reads_accepted++;
      read_outcome[record.index] = 0;
      reads_waiting.push_back(record);
    end
    if (axil_rvalid) begin
      take_read_response();
    end else if (r_first_seen && axil_reset_edges == 0) begin
      fail("axil_rvalid fell before axil_rready");
      r_first_seen = 1'b0;
    end
  endfunction

  function automatic void accept_write();
    write_record_t record;
    int word_index;
    record.index = writes_accepted;
    record.address = axil_awaddr;
    record.data = axil_wdata;
    record.strobe = axil_wstrb;
    record.accept_cycle = cycle;
    record.operation = 1'b0;
    record.version = 0;
    record.expected = OKAY;
    record.core_serial = core_reset_serial;
    if (quiet_watch_next && (record.address == ADDR_COMMIT || record.address == ADDR_INVALIDATE)) begin
      quiet_watch_next = 1'b0;
      quiet_watch_index = record.index;
      for (int s = 0; s < SLICES; s++) begin
        ready_low_edge[s] = -1;
      end
    end
    writes_accepted++;
    write_outcome[record.index] = 0;
    write_accept_cycle[record.index] = cycle;

    if (core_reset_in_force()) begin
      fail($sformatf("write to %02h accepted at edge %0d of core reset", record.address, core_reset_edges));
    end else if (core_reset_edges > 0) begin
      note($sformatf("write to %02h accepted at edge %0d of core reset", record.address, core_reset_edges));
    end else if (bist_in_force()) begin
      fail($sformatf("write to %02h accepted in BIST mode", record.address));
    end else if (core_blocked) begin
      early_write_cycle = cycle;
    end

    // The first write after a control port reset shows that a cut-off operation has ended
    if (cutoff_version != 0) begin
      settle(cutoff_version);
      cutoff_version = 0;
    end

    word_index = record.address >> 2;
    if (record.address < 8'h20 && record.address[1:0] == 2'b00) begin
      for (int b = 0; b < 4; b++) begin
        if (record.strobe[b]) begin
          staging[word_index][8*b +: 8] = record.data[8*b +: 8];
        end
      end
    end else if (record.address == ADDR_COMMIT) begin
      history_entry_t entry;
      open_version();
      entry.version = version_count;
      entry.word = staged_word();
      history[record.data[5:0]].push_back(entry);
      model.commit(record.data[5:0], entry.word);
      record.operation = 1'b1;
      record.version = version_count;
      note($sformatf("COMMIT volume %0d accepted, version %0d", record.data[5:0], version_count));
    end else if (record.address == ADDR_INVALIDATE) begin
      invalidation_t inv;
      open_version();
      record.operation = 1'b1;
      record.version = version_count;
      inv.volume = record.data[5:0];
      inv.version = version_count;
      inv.accept_cycle = cycle;
      inv.response_cycle = -1;
      invalidations.push_back(inv);
      note($sformatf("INVALIDATE volume %0d accepted, version %0d", record.data[5:0], version_count));
    end else begin
      record.expected = SLVERR;
    end
    writes_waiting.push_back(record);
  endfunction

  function automatic void take_write_response();
    write_record_t record;
    if (!b_first_seen) begin
      if (writes_waiting.size() == 0) begin
        fail($sformatf("write response %0d with no write outstanding", axil_bresp));
        return;
      end
      record = writes_waiting[0];
      b_first_seen = 1'b1;
      b_seen_response = axil_bresp;
      write_response_cycle[record.index] = cycle;
      check_watches(record);
      if (record.core_serial != core_reset_serial) begin
        if (core_reset_edges > 0 && axil_bresp == SLVERR) begin
          fail($sformatf("SLVERR for the write to %02h that a core reset cut off came during the reset", record.address));
        end
        if (axil_bresp != OKAY && axil_bresp != SLVERR) begin
          fail($sformatf("response %0d to a write that a core reset cut off", axil_bresp));
        end
        note($sformatf("write to %02h cut off by core reset answered with %s", record.address, axil_bresp == OKAY ? "OKAY" : "SLVERR"));
      end else begin
        if (axil_bresp != record.expected) begin
          fail($sformatf("write to %02h answered %0d, expected %0d", record.address, axil_bresp, record.expected));
        end
        if (record.operation && axil_bresp == OKAY) begin
          settle(record.version);
          foreach (invalidations[i]) begin
            if (invalidations[i].version == record.version) begin
              invalidations[i].response_cycle = cycle;
            end
          end
        end
        if (!record.operation && cycle - record.accept_cycle > 2 * QUICK_RESPONSE_EDGES) begin
          fail($sformatf("write to %02h took %0d cycles to answer", record.address, cycle - record.accept_cycle));
        end
      end
    end else if (axil_bresp != b_seen_response) begin
      fail("axil_bresp changed before axil_bready");
    end
    if (axil_bready && writes_waiting.size() > 0) begin
      record = writes_waiting.pop_front();
      write_outcome[record.index] = 1;
      write_response[record.index] = b_seen_response;
      b_first_seen = 1'b0;
    end
  endfunction

  function automatic void take_read_response();
    read_record_t record;
    bit [31:0] expected_data;
    bit [1:0] expected_response;
    bit check_data;
    if (!r_first_seen) begin
      if (reads_waiting.size() == 0) begin
        fail("read data with no read outstanding");
        return;
      end
      record = reads_waiting[0];
      r_first_seen = 1'b1;
      r_seen_data = axil_rdata;
      r_seen_response = axil_rresp;
      check_data = 1'b1;
      expected_response = OKAY;
      expected_data = '0;
      if (record.address < 8'h20 && record.address[1:0] == 2'b00) begin
        expected_data = staging[record.address >> 2];
      end else if (record.address == ADDR_COMMIT || record.address == ADDR_INVALIDATE) begin
        expected_data = '0;
      end else if (record.address == ADDR_STATUS) begin
        check_data = 1'b0;
      end else begin
        expected_response = SLVERR;
      end
      if (axil_rresp != expected_response || (check_data && axil_rdata != expected_data)) begin
        fail($sformatf("read of %02h gave %08h/%0d, expected %08h/%0d", record.address, axil_rdata, axil_rresp, expected_data, expected_response));
      end
      if (cycle - record.accept_cycle > 2 * QUICK_RESPONSE_EDGES) begin
        fail($sformatf("read of %02h took %0d cycles", record.address, cycle - record.accept_cycle));
      end
    end else if (axil_rdata != r_seen_data || axil_rresp != r_seen_response) begin
      fail("read data changed before axil_rready");
    end
    if (axil_rready && reads_waiting.size() > 0) begin
      record = reads_waiting.pop_front();
      read_outcome[record.index] = 1;
      read_data[record.index] = r_seen_data;
      read_response[record.index] = r_seen_response;
      r_first_seen = 1'b0;
    end
  endfunction

  // Clear after a core reset or BIST, then fp_ready rises
  function automatic void check_clear();
    bit all_ready;
    if (!clear_pending) begin
      return;
    end
    all_ready = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (fp_ready[s]) begin
        clear_ready[s] = 1'b1;
      end
      all_ready &= clear_ready[s];
    end
    if (all_ready) begin
      clear_pending = 1'b0;
      core_blocked = 1'b0;
      last_clear_length = int'(cycle - clear_start);
      note($sformatf("fp_ready high in every slice %0d cycles after the clear began", last_clear_length));
      if (early_write_cycle >= 0 && cycle - early_write_cycle > READY_SKEW) begin
        fail($sformatf("a write was accepted %0d cycles before the core was ready", cycle - early_write_cycle));
      end
      early_write_cycle = -1;
    end else if (cycle - clear_start > clear_limit) begin
      fail($sformatf("fp_ready still low %0d cycles after the clear began", cycle - clear_start));
      clear_pending = 1'b0;
      core_blocked = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Drivers: inputs change on the falling clk edge

  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!hold_offers && stimulus[s].size() > 0 && stimulus[s][0].planned <= cycle + 1 && random_percent(offer_percent[s])) begin
        int index;
        index = 0;
        if (shuffle_offers && stimulus[s].size() > 1 && stimulus[s][1].planned == 0 && random_below(4) == 0) begin
          index = 1;
        end
        fp_valid[s] = 1'b1;
        fp_data[64*s +: 64] = stimulus[s][index].word;
        offered[s] = 1'b1;
        offered_index[s] = index;
      end else begin
        fp_valid[s] = 1'b0;
        fp_data[64*s +: 64] = {random_word(), random_word()};
        offered[s] = 1'b0;
      end
    end

    l2_req_ready = random_percent(l2_ready_percent);
    drive_l2_response();

    axil_bready = random_percent(bready_percent);
    axil_rready = random_percent(rready_percent);
  end

  // Pick the request of the next planned fill once its response edge has come
  function automatic int planned_response();
    planned_fill_t fill;
    longint response_edge;
    if (planned_fills.size() == 0) begin
      return -1;
    end
    fill = planned_fills[0];
    response_edge = fill.header_edge - header_delay(fill.slice);
    if (response_edge > cycle + 1) begin
      return -1;
    end
    void'(planned_fills.pop_front());
    if (response_edge != cycle + 1) begin
      fail($sformatf("slice %0d: fill for line %09h planned for header edge %0d sent %0d edges late", fill.slice, fill.address,
                     fill.header_edge, cycle + 1 - response_edge));
    end
    foreach (l2_outstanding[i]) begin
      if (l2_outstanding[i].id[5:3] == fill.slice && l2_outstanding[i].address == fill.address) begin
        return i;
      end
    end
    fail($sformatf("slice %0d: fill for line %09h planned for header edge %0d, but L2 holds no request for it", fill.slice,
                   fill.address, fill.header_edge));
    return -1;
  endfunction

  function automatic void drive_l2_response();
    int chosen;
    chosen = -1;
    if (rst_n) begin
      chosen = planned_response();
    end
    if (chosen < 0 && rst_n && !l2_hold) begin
      foreach (l2_outstanding[i]) begin
        if (l2_outstanding[i].due_cycle <= cycle + 1) begin
          if (chosen < 0) begin
            chosen = i;
          end else if (l2_sorted_release && l2_outstanding[i].id < l2_outstanding[chosen].id) begin
            chosen = i;
          end else if (l2_random_order && random_below(3) == 0) begin
            chosen = i;
          end
        end
      end
    end
    if (chosen >= 0) begin
      l2_rsp_valid = 1'b1;
      l2_rsp_id = l2_outstanding[chosen].id;
      l2_rsp_data = model.read_line(l2_outstanding[chosen].address);
      l2_responded[l2_outstanding[chosen].id[5:3]][l2_outstanding[chosen].address] = cycle + 1;
      l2_outstanding.delete(chosen);
    end else begin
      l2_rsp_valid = 1'b0;
      l2_rsp_id = random_word();
      l2_rsp_data = {8{random_word()}};
    end
  endfunction

  // ------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(edge_done);
  endtask

  // Forked helpers count themselves down when they end
  int helpers = 0;

  task automatic wait_helpers();
    while (helpers != 0) begin
      @(edge_done);
    end
  endtask

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += stimulus[s].size() + pending[s].size();
    end
    return total;
  endfunction

  task automatic wait_idle(string what, int limit);
    longint start;
    start = cycle;
    while (outstanding_total() != 0 || l2_outstanding.size() != 0) begin
      @(edge_done);
      if (cycle - start > limit) begin
        fail($sformatf("%s: still busy after %0d cycles", what, limit));
        for (int s = 0; s < SLICES; s++) begin
          if (stimulus[s].size() + pending[s].size() != 0) begin
            note($sformatf("  slice %0d: %0d to offer, %0d outstanding, fp_ready %0b%s", s, stimulus[s].size(), pending[s].size(), fp_ready[s],
                           pending[s].size() > 0 ? {", oldest ", footprint_text(pending[s][0].word)} : ""));
          end
        end
        note($sformatf("  %0d L2 requests outstanding", l2_outstanding.size()));
        finish_run();
      end
    end
    note($sformatf("%s: done", what));
  endtask

  task automatic wait_ready(int limit);
    longint start;
    start = cycle;
    while (clear_pending || core_blocked || fp_ready != 8'hFF) begin
      @(edge_done);
      if (cycle - start > limit) begin
        fail($sformatf("fp_ready %02h after %0d cycles", fp_ready, limit));
        finish_run();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Control port master

  task automatic axil_write_issue(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output int index, input bit drive_now = 1'b0);
    int serial;
    wait (!write_channel_busy);
    write_channel_busy = 1'b1;
    if (!drive_now) begin
      @(negedge clk);
    end
    serial = axil_reset_serial;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    index = writes_accepted;
    while (writes_accepted == index) begin
      @(edge_done);
      if (axil_reset_serial != serial) begin
        index = -1;
        break;
      end
    end
    @(negedge clk);
    if (axil_reset_serial == serial) begin
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_awaddr = random_word();
      axil_wdata = random_word();
      axil_wstrb = random_word();
    end
    write_channel_busy = 1'b0;
  endtask

  task automatic axil_write_finish(int index, output bit [1:0] response, output bit answered);
    answered = 1'b0;
    response = 2'b11;
    if (index < 0) begin
      return;
    end
    while (write_outcome[index] == 0) begin
      @(edge_done);
    end
    answered = (write_outcome[index] == 1);
    if (answered) begin
      response = write_response[index];
    end
  endtask

  task automatic axil_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response, output bit answered, input bit drive_now = 1'b0);
    int index;
    axil_write_issue(address, data, strobe, index, drive_now);
    axil_write_finish(index, response, answered);
  endtask

  task automatic axil_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response, output bit answered, input bit drive_now = 1'b0);
    int index;
    int serial;
    wait (!read_channel_busy);
    read_channel_busy = 1'b1;
    if (!drive_now) begin
      @(negedge clk);
    end
    serial = axil_reset_serial;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    index = reads_accepted;
    answered = 1'b0;
    data = '0;
    response = 2'b11;
    while (reads_accepted == index) begin
      @(edge_done);
      if (axil_reset_serial != serial) begin
        index = -1;
        break;
      end
    end
    @(negedge clk);
    if (axil_reset_serial == serial) begin
      axil_arvalid = 1'b0;
      axil_araddr = random_word();
    end
    read_channel_busy = 1'b0;
    if (index < 0) begin
      return;
    end
    while (read_outcome[index] == 0) begin
      @(edge_done);
    end
    answered = (read_outcome[index] == 1);
    data = read_data[index];
    response = read_response[index];
  endtask

  task automatic write_expect(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected);
    bit [1:0] response;
    bit answered;
    axil_write(address, data, strobe, response, answered);
    if (!answered) begin
      fail($sformatf("write to %02h got no response", address));
    end else if (response != expected) begin
      fail($sformatf("write to %02h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic read_status(output bit [31:0] data);
    bit [1:0] response;
    bit answered;
    axil_read(ADDR_STATUS, data, response, answered);
    if (!answered || response != OKAY) begin
      fail($sformatf("STATUS read answered %0d", response));
    end
  endtask

  task automatic stage_descriptor(descriptor_word_t word);
    for (int i = 0; i < 8; i++) begin
      write_expect(8'(4 * i), word[32*i +: 32], 4'hF, OKAY);
    end
  endtask

  // Descriptors that the bench has committed, used to build footprints
  descriptor_t volume_shape [VOLUMES];

  task automatic commit_volume(int volume, descriptor_t d);
    stage_descriptor(pack_descriptor(d));
    write_expect(ADDR_COMMIT, volume, 4'hF, OKAY);
    volume_shape[volume] = d;
  endtask

  task automatic invalidate_volume(int volume);
    write_expect(ADDR_INVALIDATE, volume, 4'hF, OKAY);
  endtask

  // ------------------------------------------------------------------
  // JTAG master: TMS and TDI change on the falling tck edge

  // A sequence that trst_n cuts off stops driving at once
  task automatic tap_step(int serial, bit tms_value, bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (serial != tap_reset_serial) begin
      return;
    end
    @(negedge tck);
    if (serial != tap_reset_serial) begin
      return;
    end
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Set while the TAP sits in Run-Test/Idle, clear after a TAP reset leaves it in Test-Logic-Reset
  bit tap_idle = 1'b0;

  task automatic tap_to_idle(int serial);
    bit bit_out;
    if (!tap_idle) begin
      tap_step(serial, 1'b0, 1'b0, bit_out);
      tap_idle = (serial == tap_reset_serial);
    end
  endtask

  // Sequences end in Run-Test/Idle
  task automatic tap_shift_ir(bit [3:0] instruction, output bit [3:0] captured, input int first_serial = -1);
    bit bit_out;
    int serial;
    serial = (first_serial < 0) ? tap_reset_serial : first_serial;
    captured = '0;
    tap_to_idle(serial);
    tap_step(serial, 1'b1, 1'b0, bit_out);
    tap_step(serial, 1'b1, 1'b0, bit_out);
    tap_step(serial, 1'b0, 1'b0, bit_out);
    tap_step(serial, 1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(serial, i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(serial, 1'b1, 1'b0, bit_out);
    tap_step(serial, 1'b0, 1'b0, bit_out);
    if (serial == tap_reset_serial && captured != 4'b0001) begin
      fail($sformatf("instruction register captured %04b, expected 0001", captured));
    end
  endtask

  longint tap_update_cycle = 0;

  task automatic tap_shift_dr(int length, bit [79:0] value, output bit [79:0] captured, output bit completed, input int first_serial = -1);
    bit bit_out;
    int serial;
    serial = (first_serial < 0) ? tap_reset_serial : first_serial;
    captured = '0;
    completed = 1'b0;
    tap_to_idle(serial);
    tap_step(serial, 1'b1, 1'b0, bit_out);
    tap_step(serial, 1'b0, 1'b0, bit_out);
    tap_step(serial, 1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(serial, i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(serial, 1'b1, 1'b0, bit_out);
    if (serial != tap_reset_serial) begin
      return;
    end

    // Update-DR acts on this falling edge
    @(negedge tck);
    if (serial != tap_reset_serial) begin
      return;
    end
    tap_update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
    completed = (serial == tap_reset_serial);
  endtask

  // IDCODE straight from Test-Logic-Reset, where it is already selected
  task automatic jtag_idcode_after_reset(string when);
    bit [79:0] captured;
    bit completed;
    tap_shift_dr(32, '0, captured, completed);
    if (captured[31:0] != DEVICE_ID) begin
      fail($sformatf("IDCODE after TAP reset %08h, expected %08h (%s)", captured[31:0], DEVICE_ID, when));
    end else begin
      note($sformatf("IDCODE after TAP reset %08h (%s)", captured[31:0], when));
    end
  endtask

  // Test control value last written, and the TAP reset it was written after
  bit [1:0] test_ctrl_written = 2'b00;
  int test_ctrl_serial = 0;

  task automatic set_test_mode(bit [1:0] mode);
    bit [79:0] captured;
    bit [3:0] ir;
    bit completed;
    int serial;
    bit [1:0] expected;
    serial = tap_reset_serial;
    expected = (test_ctrl_serial == serial) ? test_ctrl_written : 2'b00;
    tap_shift_ir(IR_TEST_CTRL, ir, serial);
    tap_shift_dr(2, {78'd0, mode}, captured, completed, serial);
    if (!completed) begin
      note("test control write cut off by trst_n");
      return;
    end

    // Check that Capture-DR loaded the value in force
    if (captured[1:0] != expected) begin
      fail($sformatf("TEST_CTRL captured %02b, expected the value in force %02b", captured[1:0], expected));
    end
    test_ctrl_written = mode;
    test_ctrl_serial = serial;
    test_mode_changes(mode, "leaving BIST mode", tap_update_cycle);
    note($sformatf("test control %02b", mode));
  endtask

  task automatic bist_start();
    bit [79:0] captured;
    bit [3:0] ir;
    bit completed;
    tap_shift_ir(IR_BIST_START, ir);
    tap_shift_dr(1, 80'd1, captured, completed);
    note("BIST_START");
  endtask

  task automatic bist_status(output bit [STATUS_BITS-1:0] status);
    bit [79:0] captured;
    bit [3:0] ir;
    bit completed;
    tap_shift_ir(IR_BIST_STATUS, ir);
    tap_shift_dr(STATUS_BITS, '0, captured, completed);
    status = captured[STATUS_BITS-1:0];
  endtask

  task automatic pulse_trst(real length_ns = 40.0);
    trst_n = 1'b0;
    tap_reset_serial++;
    tap_idle = 1'b0;
    if (bist_mode) begin
      test_mode_changes(MODE_FUNCTIONAL, "TAP reset in BIST mode", cycle);
    end
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // Test-Logic-Reset by TMS alone. From Run-Test/Idle the third rising edge reaches it, and the test control
  // register falls back to functional mode on the falling edge after that.
  task automatic tap_logic_reset(string why);
    longint update_cycle;
    int serial;
    serial = tap_reset_serial;
    tap_to_idle(serial);
    update_cycle = cycle;
    for (int i = 0; i < 5; i++) begin
      @(negedge tck);
      if (i == 3) begin
        update_cycle = cycle;
      end
      tms = 1'b1;
      @(posedge tck);
    end
    tap_idle = 1'b0;
    test_ctrl_written = MODE_FUNCTIONAL;
    test_ctrl_serial = serial;
    test_mode_changes(MODE_FUNCTIONAL, why, update_cycle);
    note("TAP in Test-Logic-Reset by TMS");
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum lengths, asserted at a random point of the clk cycle

  task automatic random_phase();
    @(posedge clk);
    #(0.01 + (period_ns - 0.02) * real'(random_below(1000)) / 1000.0);
  endtask

  // Without a random start the reset falls just after the current time, never on a clock edge
  task automatic pulse_core_reset(bit random_start = 1'b1, int cycles = CORE_RESET_CYCLES);
    if (random_start) begin
      random_phase();
    end else begin
      #0.05;
    end
    rst_n = 1'b0;
    core_reset_falls();
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
    start_clear("core reset");
  endtask

  task automatic pulse_axil_reset(bit random_start = 1'b1, int control_cycles = AXIL_RESET_CYCLES);
    if (random_start) begin
      random_phase();
    end else begin
      #0.05;
    end
    axil_aresetn = 1'b0;
    axil_reset_falls();
    #(2.0 * real'(control_cycles) * period_ns);
    axil_aresetn = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Volumes and footprints

  function automatic int unsigned ceil_log2(int unsigned value);
    int unsigned result;
    result = 0;
    while ((1 << result) < value) begin
      result++;
    end
    return result;
  endfunction

  function automatic descriptor_t make_volume(int unsigned tile_w, int unsigned tile_h, int unsigned tile_d,
                                              int unsigned width, int unsigned height, int unsigned depth, line_address_t base);
    descriptor_t d;
    int unsigned slabs;
    d.valid = 1'b1;
    d.tile_w = tile_w;
    d.tile_h = tile_h;
    d.tile_d = tile_d;
    d.last_x = width - 1;
    d.last_y = height - 1;
    d.last_z = depth - 1;
    slabs = (((width + (1 << tile_w) - 1) >> tile_w) + 1) / 2;
    d.cube = ceil_log2(slabs);
    slabs = (((height + (1 << tile_h) - 1) >> tile_h) + 1) / 2;
    if (ceil_log2(slabs) > d.cube) begin
      d.cube = ceil_log2(slabs);
    end
    slabs = (((depth + (1 << tile_d) - 1) >> tile_d) + 1) / 2;
    if (ceil_log2(slabs) > d.cube) begin
      d.cube = ceil_log2(slabs);
    end
    d.packed_mip = d.cube + 1;
    d.base = base;
    d.tail_res = 4'b1011;
    for (int j = 0; j < 4; j++) begin
      d.tail_page[j] = random_word();
    end
    return d;
  endfunction

  function automatic descriptor_t random_volume(line_address_t base);
    descriptor_t d;
    d = make_volume(random_range(4, 6), random_range(4, 6), random_range(4, 6),
                    random_range(1, 4096), random_range(1, 2048), random_range(1, 1024), base);
    d.packed_mip = random_range(0, d.cube + 1);
    d.tail_res = random_word();
    return d;
  endfunction

  function automatic footprint_t footprint(int unsigned volume, int unsigned mip, int unsigned x, int unsigned y, int unsigned z);
    footprint_t fp;
    fp.volume = volume;
    fp.mip = mip;
    fp.x = x;
    fp.y = y;
    fp.z = z;
    fp.tag = 0;
    return fp;
  endfunction

  // Corner of the eight tiles of one slab, so that every bank is read
  function automatic footprint_t slab_inner_corner(int unsigned volume, int unsigned mip, int unsigned sx, int unsigned sy, int unsigned sz);
    descriptor_t d;
    d = volume_shape[volume];
    return footprint(volume, mip, ((2 * sx + 1) << d.tile_w) - 1, ((2 * sy + 1) << d.tile_h) - 1, ((2 * sz + 1) << d.tile_d) - 1);
  endfunction

  // Corner where eight slabs meet
  function automatic footprint_t slab_outer_corner(int unsigned volume, int unsigned mip, int unsigned sx, int unsigned sy, int unsigned sz);
    descriptor_t d;
    d = volume_shape[volume];
    return footprint(volume, mip, ((2 * sx + 2) << d.tile_w) - 1, ((2 * sy + 2) << d.tile_h) - 1, ((2 * sz + 2) << d.tile_d) - 1);
  endfunction

  function automatic int unsigned mip_extent(int unsigned last, int unsigned mip);
    int unsigned width;
    width = (last + 1) >> mip;
    return (width == 0) ? 1 : width;
  endfunction

  function automatic int unsigned random_coordinate(int unsigned extent);
    case (random_below(8))
      0: return extent - 1;
      1: return extent - 2 + random_below(4);
      2: return random_below(16384);
      default: return random_below(extent);
    endcase
  endfunction

  // Any footprint of a committed volume, tails and edges included
  function automatic footprint_t random_footprint(int unsigned volume);
    descriptor_t d;
    int unsigned mip;
    d = volume_shape[volume];
    if (!d.valid) begin
      return footprint(volume, random_below(16), random_below(16384), random_below(16384), random_below(16384));
    end
    mip = random_below(d.packed_mip + 2);
    if (mip > 15) begin
      mip = 15;
    end
    return footprint(volume, mip, random_coordinate(mip_extent(d.last_x, mip)),
                     random_coordinate(mip_extent(d.last_y, mip)), random_coordinate(mip_extent(d.last_z, mip)));
  endfunction

  // ------------------------------------------------------------------
  // Background traffic

  localparam int TRAFFIC_WARM = 0;
  localparam int TRAFFIC_MIXED = 1;
  localparam int TRAFFIC_FRESH = 2;

  bit traffic_on = 1'b0;
  int traffic_mode = TRAFFIC_WARM;
  int traffic_volumes [$];

  function automatic footprint_t warm_footprint(int s);
    int unsigned slab;
    slab = random_below(8);
    return slab_inner_corner(warm_volume[s], 0, slab & 1, (slab >> 1) & 1, (slab >> 2) & 1);
  endfunction

  // Next unused slab of each volume, and each slice's last fresh footprint
  int unsigned fresh_slab [int];
  footprint_t fresh_previous [SLICES];
  bit fresh_started [SLICES] = '{default: 1'b0};

  // One footprint in sixteen goes back to the slice's last slab, which then hits or merges with its miss
  function automatic footprint_t fresh_footprint(int s);
    descriptor_t d;
    int volume;
    int unsigned slab;
    int unsigned across;
    int unsigned down;
    if (fresh_started[s] && random_below(16) == 0) begin
      return fresh_previous[s];
    end
    volume = traffic_volumes[random_below(traffic_volumes.size())];
    if (!fresh_slab.exists(volume)) begin
      fresh_slab[volume] = 0;
    end
    slab = fresh_slab[volume];
    fresh_slab[volume] = slab + 1;
    d = volume_shape[volume];
    across = (d.last_x + 1) >> (d.tile_w + 1);
    down = (d.last_y + 1) >> (d.tile_h + 1);
    fresh_previous[s] = slab_inner_corner(volume, 0, slab % across, (slab / across) % down, slab / (across * down));
    fresh_started[s] = 1'b1;
    return fresh_previous[s];
  endfunction

  function automatic footprint_t traffic_footprint(int s);
    int choice;
    if (traffic_mode == TRAFFIC_WARM || traffic_volumes.size() == 0) begin
      return warm_footprint(s);
    end
    if (traffic_mode == TRAFFIC_FRESH) begin
      return fresh_footprint(s);
    end
    choice = random_below(10);
    if (choice < 4) begin
      return warm_footprint(s);
    end else if (choice < 9) begin
      return random_footprint(traffic_volumes[random_below(traffic_volumes.size())]);
    end
    return random_footprint(48 + random_below(16));
  endfunction

  initial begin
    forever begin
      @(edge_done);
      if (traffic_on) begin
        for (int s = 0; s < SLICES; s++) begin
          while (stimulus[s].size() < 4) begin
            push_footprint(s, traffic_footprint(s));
          end
        end
      end
    end
  end

  task automatic stop_traffic(string what, int limit = 4000);
    traffic_on = 1'b0;
    wait_idle(what, limit);
  endtask

  // ------------------------------------------------------------------
  // Common start

  task automatic power_up();
    fp_valid = '0;
    fp_data = '0;
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_id = '0;
    l2_rsp_data = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    trst_n = 1'b0;
    for (int v = 0; v < VOLUMES; v++) begin
      volume_shape[v] = unpack_descriptor('0);
    end

    // Hold every reset well past its minimum
    #(50.0);
    @(negedge clk);
    checking = 1'b1;
    trst_n = 1'b1;
    axil_aresetn = 1'b1;
    rst_n = 1'b1;
    start_clear("power-up reset");
    wait_ready(CLEAR_CYCLES + 2 * READY_SLACK);

    // Uncommitted volumes right after reset give eight non-resident slots and no miss. Every run
    // covers this, and gate-level runs also start from all ones.
    check_uncommitted("after power-up");
  endtask

  task automatic check_uncommitted(string when);
    longint since;
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 4; i++) begin
        push_footprint(s, footprint(random_below(64), random_below(16), random_below(16384), random_below(16384), random_below(16384)));
      end
    end
    wait_idle($sformatf("uncommitted volumes %s", when), 400);
    if (count_slice_requests(-1, since) != 0) begin
      fail($sformatf("%0d L2 requests for uncommitted volumes %s", count_slice_requests(-1, since), when));
    end
  endtask

  // Footprints of volumes that were committed before a clear give eight non-resident slots and no miss
  task automatic check_dropped(int volumes [$], string when);
    longint since;
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      foreach (volumes[i]) begin
        push_footprint(s, slab_inner_corner(volumes[i], 0, 0, 0, 0));
        push_footprint(s, random_footprint(volumes[i]));
      end
    end
    wait_idle($sformatf("dropped descriptors %s", when), 600);
    if (count_slice_requests(-1, since) != 0) begin
      fail($sformatf("%0d L2 requests after the descriptors were dropped %s", count_slice_requests(-1, since), when));
    end
  endtask

  // ------------------------------------------------------------------
  // Standard volumes
  //
  // Volumes 1 and 2: 512 x 512 x 256 texels of 64 x 32 x 32 tiles, the warm set.
  // Volume 5: 128 x 128 x 64 texels of 32 x 32 x 16 tiles, for the last-texel case.
  // Volume 6: 16,384 x 256 x 256 texels of 16 x 16 x 16 tiles, L = 9, base near the top of memory.
  // Volume 7: 200 x 100 x 50 texels with mixed tiles and an early packed mip.
  // Volume 8: every mip packed.
  // A COMMIT sweeps every bank set and takes several hundred cycles, so each run commits only what it uses.

  int standard_volumes [$] = '{1, 2, 5, 6, 7, 8};

  function automatic descriptor_t standard_volume(int volume);
    descriptor_t d;
    case (volume)
      1, 2: d = make_volume(6, 5, 5, 512, 512, 256, 35'h0_1000_0000 * volume + random_below(1 << 20));
      5: d = make_volume(5, 5, 4, 128, 128, 64, 35'h5_0000_0000 + random_below(1 << 20));
      6: d = make_volume(4, 4, 4, 16384, 256, 256, 35'h7_FC00_0000 + random_below(1 << 16));
      7: begin
        d = make_volume(4, 5, 6, 200, 100, 50, 35'h2_4000_0000 + random_below(1 << 20));
        d.packed_mip = 2;
      end
      default: begin
        d = make_volume(5, 5, 5, 64, 64, 64, 35'h3_0000_0000);
        d.packed_mip = 0;
        d.tail_res = 4'b0110;
      end
    endcase
    return d;
  endfunction

  task automatic commit_volumes(int volumes [$]);
    foreach (volumes[i]) begin
      commit_volume(volumes[i], standard_volume(volumes[i]));
    end
    note($sformatf("%0d volumes committed", volumes.size()));
  endtask

  // Fill each slice's cache with the eight slabs of its warm volume
  task automatic warm_slices();
    for (int s = 0; s < SLICES; s++) begin
      warm_volume[s] = 1 + s % 2;
      for (int slab = 0; slab < 8; slab++) begin
        push_footprint(s, slab_inner_corner(warm_volume[s], 0, slab & 1, (slab >> 1) & 1, (slab >> 2) & 1));
      end
    end
    wait_idle("warming the slabs", 2000);
  endtask

  // Mixed traffic checked against the model
  task automatic traffic_check(string what, int length, int volumes [$]);
    l2_configure(2, 60, 80, 1'b1);
    traffic_volumes = volumes;
    traffic_mode = TRAFFIC_MIXED;
    traffic_on = 1'b1;
    wait_cycles(length);
    stop_traffic(what);
  endtask

  // ------------------------------------------------------------------
  // Run: workload

  task automatic run_workload();
    int steady;
    longint since;
    real translations;
    steady = 1200;
    commit_volumes('{1, 2});
    l2_configure(10, 30, 100, 1'b0);
    warm_slices();

    // Full-rate all-hit traffic in every slice
    note("steady all-hit traffic in every slice");
    since = cycle;
    worst_hit_latency = 0;
    hit_latency_count = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < steady; i++) begin
        push_footprint(s, warm_footprint(s), 1'b1);
      end
    end
    while (pending[0].size() == 0) begin
      @(edge_done);
    end
    wait_cycles(HIT_LATENCY + 16);
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    measure_cycles = 0;
    measure_results = 0;
    measuring = 1'b1;
    wait_cycles(steady - 100);
    measuring = 1'b0;
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    wait_idle("steady traffic", 4000);

    translations = 8.0 * real'(measure_results) / real'(measure_cycles);
    note($sformatf("%0d results in %0d cycles", measure_results, measure_cycles));
    $display("FIGURE translations_per_cycle %0.2f", translations);
    if (hit_latency_count == 0) begin
      fail("no all-hit footprint to measure");
    end else begin
      $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    end
    if (count_slice_requests(-1, since) != 0) begin
      fail($sformatf("all-hit traffic sent %0d L2 requests", count_slice_requests(-1, since)));
    end
    if (translations < 64.0) begin
      fail($sformatf("%0.2f translations per cycle, below 64", translations));
    end
    if (worst_hit_latency > HIT_LATENCY) begin
      fail($sformatf("worst hit latency %0d", worst_hit_latency));
    end
  endtask

  // ------------------------------------------------------------------
  // Run: latency_after_miss

  task automatic run_latency_after_miss();
    longint since;
    commit_volumes('{1, 2});
    l2_configure(10, 30, 100, 1'b0);
    warm_slices();

    // One miss in each slice's hit stream
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 300; i++) begin
        if (i == 40 + 20 * s) begin
          push_footprint(s, slab_inner_corner(warm_volume[s], 0, 2, s % 2, 0), 1'b0, 1'b1);
        end else begin
          push_footprint(s, warm_footprint(s), 1'b1);
        end
      end
      marked_result_cycle[s] = -1;
    end
    l2_configure(120, 120, 100, 1'b0);
    hit_latency_count = 0;
    worst_hit_latency = 0;
    late_hit_count = 0;

    // Watch each slice's queue drain once its miss is out
    while (outstanding_total() != 0) begin
      @(edge_done);
      for (int s = 0; s < SLICES; s++) begin
        if (marked_result_cycle[s] == cycle && !drain_watch[s]) begin
          drain_watch[s] = 1'b1;
          drain_from[s] = cycle;
          note($sformatf("slice %0d: miss returned, %0d queued footprints to drain", s, pending[s].size()));
        end
      end
    end
    wait_idle("hit stream with one miss", 4000);
    for (int s = 0; s < SLICES; s++) begin
      drain_watch[s] = 1'b0;
      if (marked_result_cycle[s] < 0) begin
        fail($sformatf("slice %0d: the miss never returned", s));
      end
    end
    note($sformatf("%0d all-hit footprints with nothing waiting ahead, worst latency %0d, %0d hits behind a miss",
                   hit_latency_count, worst_hit_latency, late_hit_count));
    if (count_slice_requests(-1, since) != SLICES) begin
      note($sformatf("%0d L2 requests, one miss in each slice planned (the rest are conflict evictions)", count_slice_requests(-1, since)));
    end
    if (hit_latency_count < SLICES * 200) begin
      fail("too few all-hit footprints after the misses");
    end
  endtask

  // ------------------------------------------------------------------
  // Run: misses

  task automatic run_misses();
    longint since;
    descriptor_t wide;
    footprint_t fp;
    line_address_t lines [$];
    commit_volumes(standard_volumes);
    wide = volume_shape[6];

    // Merging: six footprints on one missing slab in each slice
    note("phase: merging on one missing slab");
    l2_configure(40, 60, 100, 1'b0);
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 6; i++) begin
        fp = slab_inner_corner(6, 0, 10 + s, 0, 0);
        fp.x -= (i % 3) * 5;
        fp.y -= (i / 3) * 3;
        push_footprint(s, fp);
      end
    end
    wait_idle("merging", 1000);
    for (int s = 0; s < SLICES; s++) begin
      fp = slab_inner_corner(6, 0, 10 + s, 0, 0);
      model.footprint_lines(pack_descriptor(wide), pack_footprint(fp), lines);
      if (count_requests(s, lines[0], since) != 1 || count_slice_requests(s, since) != 1) begin
        fail($sformatf("slice %0d: %0d L2 requests for one slab, expected 1", s, count_slice_requests(s, since)));
      end
    end

    // Re-injection after the tracker fills: eight slabs outstanding, twelve footprints on a ninth,
    // 200-cycle L2, then idle input
    note("phase: full tracker and a ninth slab, 200-cycle L2");
    l2_configure(200, 200, 100, 1'b0);
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      push_footprint(s, slab_outer_corner(6, 0, 40 + 4 * s, 2, 2));
      for (int i = 0; i < 12; i++) begin
        fp = slab_inner_corner(6, 0, 42 + 4 * s, 5, 5);
        fp.x -= i;
        push_footprint(s, fp);
      end
    end
    wait_idle("full tracker", 3000);
    for (int s = 0; s < SLICES; s++) begin
      if (count_slice_requests(s, since) != 9) begin
        fail($sformatf("slice %0d: %0d L2 requests, expected 9 slabs", s, count_slice_requests(s, since)));
      end
    end

    // Queue occupancy bound at full rate with a 200-cycle L2: forty new slabs per slice
    note("phase: full replay queue at full rate, 200-cycle L2");
    for (int s = 0; s < SLICES; s++) begin
      max_outstanding[s] = 0;
      for (int i = 0; i < 40; i++) begin
        push_footprint(s, slab_inner_corner(6, 0, 100 + i, s, 6));
      end
    end
    wait_idle("full queue", 6000);
    for (int s = 0; s < SLICES; s++) begin
      note($sformatf("slice %0d: at most %0d footprints outstanding", s, max_outstanding[s]));
    end

    // Fills back to back with a full tracker and queued unallocated slots
    note("phase: fills back to back, full tracker, unallocated slots queued");
    l2_configure(1, 2, 100, 1'b0);
    warm_slices();
    l2_hold = 1'b1;
    l2_sorted_release = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      push_footprint(s, slab_outer_corner(6, 0, 200 + 4 * s, 0, 0));
      push_footprint(s, slab_outer_corner(6, 0, 202 + 4 * s, 4, 4));
      push_footprint(s, slab_inner_corner(6, 0, 203 + 4 * s, 2, 6));
      for (int i = 0; i < 12; i++) begin
        push_footprint(s, warm_footprint(s));
      end
    end
    wait_cycles(60);
    note($sformatf("releasing %0d held L2 responses back to back", l2_outstanding.size()));
    l2_hold = 1'b0;
    traffic_mode = TRAFFIC_WARM;
    traffic_on = 1'b1;
    wait_cycles(100);
    l2_hold = 1'b1;
    wait_cycles(40);
    note($sformatf("releasing %0d held L2 responses back to back", l2_outstanding.size()));
    l2_hold = 1'b0;
    wait_cycles(100);
    stop_traffic("fills back to back");
    l2_sorted_release = 1'b0;

    // All eight slices miss in one cycle
    note("phase: eight slices miss in one cycle");
    l2_configure(20, 20, 100, 1'b0);
    wait_ready(100);
    hold_offers = 1'b1;
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      push_footprint(s, slab_inner_corner(6, 0, 300 + s, 7, 7));
    end
    @(negedge clk);
    hold_offers = 1'b0;
    wait_cycles(2);
    for (int s = 0; s < SLICES; s++) begin
      if (pending[s].size() != 1 || pending[s][0].accept_cycle != pending[0][0].accept_cycle) begin
        fail($sformatf("slice %0d did not take its footprint in the common cycle", s));
      end
    end
    wait_idle("eight slices missing together", 1000);
    for (int s = 0; s < SLICES; s++) begin
      if (count_slice_requests(s, since) != 1) begin
        fail($sformatf("slice %0d: %0d L2 requests, expected 1", s, count_slice_requests(s, since)));
      end
    end

    // A high mip of a 16,384-wide volume that misses, checked against the line address
    note("phase: high mips of the 16,384-wide volume");
    l2_configure(5, 15, 100, 1'b0);
    for (int mip = 7; mip <= 10; mip++) begin
      since = cycle;
      fp = footprint(6, mip, mip_extent(wide.last_x, mip) - 9, 3, 0);
      push_footprint(2, fp);
      wait_idle($sformatf("wide volume mip %0d", mip), 500);
      model.footprint_lines(pack_descriptor(wide), pack_footprint(fp), lines);
      if (count_slice_requests(2, since) != lines.size()) begin
        fail($sformatf("mip %0d: %0d L2 requests, expected %0d", mip, count_slice_requests(2, since), lines.size()));
      end
      foreach (lines[i]) begin
        if (count_requests(2, lines[i], since) != 1) begin
          fail($sformatf("mip %0d: line %09h not requested", mip, lines[i]));
        end else begin
          note($sformatf("mip %0d: line %09h requested", mip, lines[i]));
        end
      end
    end

    // A footprint at a volume's last texel: x = 127 in a 128-wide volume of 32 x 32 x 16 tiles
    // gives the edge tile's page to the dx = 1 slots
    note("phase: last texel of the 128-wide volume");
    for (int mip = 0; mip < 3; mip++) begin
      push_footprint(1, footprint(5, mip, mip_extent(127, mip) - 1, mip_extent(127, mip) - 1, mip_extent(63, mip) - 1));
      push_footprint(1, footprint(5, mip, mip_extent(127, mip) - 1, 30, 14));
      push_footprint(1, footprint(5, mip, 16383, 16383, 16383));
    end
    wait_idle("last texel", 1000);

    // Merges, fills in flight and re-injection
    note("phase: corner footprints one and two edges apart on fresh slabs");
    merge_pairs();
    note("phase: fills landing on a second footprint of the same slab");
    fill_forwarding();
    note("phase: re-injection order behind a full tracker");
    reinjection_order();
    note("phase: one input cycle for each re-injection");
    reinjection_cycles();

    // Out-of-order responses and L2 back-pressure
    note("phase: out-of-order L2 responses and back-pressure");
    l2_configure(1, 150, 40, 1'b1);
    traffic_volumes = '{5, 6, 7, 8};
    traffic_mode = TRAFFIC_MIXED;
    shuffle_offers = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(800);
    stop_traffic("out-of-order L2", 6000);
    shuffle_offers = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Merges, fill forwarding and re-injection order on fresh slabs of the wide volume
  //
  // Every slice gets the same footprints, because each slice has its own merge, forwarding and replay
  // logic. A group goes only where none of its lines has been requested in this run, so that every slab misses.

  bit used_lines [line_address_t];
  int block_cursor = 0;

  function automatic void note_requested_lines();
    foreach (l2_log[i]) begin
      used_lines[l2_log[i].address] = 1'b1;
    end
  endfunction

  // Last texel of a tile
  function automatic footprint_t tile_corner(int unsigned volume, int unsigned mip, int tx, int ty, int tz);
    descriptor_t d;
    d = volume_shape[volume];
    return footprint(volume, mip, ((tx + 1) << d.tile_w) - 1, ((ty + 1) << d.tile_h) - 1, ((tz + 1) << d.tile_d) - 1);
  endfunction

  // Fresh and unclamped groups only
  function automatic bit claim_group(footprint_t group [$]);
    line_address_t lines [$];
    line_address_t claimed [$];
    foreach (group[i]) begin
      descriptor_t d;
      d = volume_shape[group[i].volume];
      if (group[i].x + 1 >= mip_extent(d.last_x, group[i].mip) || group[i].y + 1 >= mip_extent(d.last_y, group[i].mip)
          || group[i].z + 1 >= mip_extent(d.last_z, group[i].mip)) begin
        return 1'b0;
      end
      model.footprint_lines(model.descriptor[group[i].volume], pack_footprint(group[i]), lines);
      if (lines.size() == 0) begin
        return 1'b0;
      end
      foreach (lines[j]) begin
        if (used_lines.exists(lines[j])) begin
          return 1'b0;
        end
        claimed.push_back(lines[j]);
      end
    end
    foreach (claimed[j]) begin
      used_lines[claimed[j]] = 1'b1;
    end
    return 1'b1;
  endfunction

  // Block corners in turn
  function automatic void next_block(output int sx, output int sy, output int sz);
    sx = 1 + (block_cursor / 25) % 508;
    sy = 1 + (block_cursor / 5) % 5;
    sz = 1 + block_cursor % 5;
    block_cursor++;
  endfunction

  function automatic bit lines_in_order(line_address_t got [$], line_address_t wanted [$]);
    foreach (got[i]) begin
      if (i >= wanted.size() || got[i] != wanted[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic push_everywhere(footprint_t footprints [$]);
    for (int s = 0; s < SLICES; s++) begin
      foreach (footprints[i]) begin
        push_footprint(s, footprints[i]);
      end
    end
  endtask

  // Group taken on consecutive edges
  task automatic check_back_to_back(int count, string what);
    while (outstanding_total() != 0) begin
      bit offered_all;
      offered_all = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        offered_all &= (stimulus[s].size() == 0);
      end
      if (offered_all) begin
        break;
      end
      @(edge_done);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (pending[s].size() != count) begin
        fail($sformatf("slice %0d: %0d of %0d footprints outstanding right after %s", s, pending[s].size(), count, what));
      end else if (pending[s][count - 1].accept_cycle - pending[s][0].accept_cycle != count - 1) begin
        fail($sformatf("slice %0d: %s taken over %0d edges, expected %0d", s, what,
                       pending[s][count - 1].accept_cycle - pending[s][0].accept_cycle + 1, count));
      end
    end
  endtask

  // A corner footprint on eight fresh slabs takes all eight tracker entries at once, and a second corner
  // footprint follows one or two edges later. A shared slab must be requested once, and a slab that differs
  // in one axis or in the mip alone must not take the first footprint's line.
  typedef struct {
    int x;
    int y;
    int z;
    int mip;
  } slab_offset_t;

  task automatic merge_pairs();
    slab_offset_t offsets [$];
    int placed;
    l2_configure(10, 10, 100, 1'b0);
    note_requested_lines();

    // Shared slabs
    for (int ox = -1; ox <= 1; ox++) begin
      for (int oy = -1; oy <= 1; oy++) begin
        for (int oz = -1; oz <= 1; oz++) begin
          offsets.push_back('{ox, oy, oz, 0});
        end
      end
    end

    // Apart in one axis
    for (int axis = 0; axis < 3; axis++) begin
      for (int a = -1; a <= 1; a++) begin
        for (int b = -1; b <= 1; b++) begin
          case (axis)
            0: offsets.push_back('{2, a, b, 0});
            1: offsets.push_back('{b, 2, a, 0});
            default: offsets.push_back('{a, b, 2, 0});
          endcase
        end
      end
    end

    // Apart in the mip alone
    offsets.push_back('{0, 0, 0, 1});
    offsets.push_back('{-1, 1, 0, 1});

    placed = 0;
    for (int spaced = 0; spaced < 2; spaced++) begin
      foreach (offsets[i]) begin
        footprint_t group [$];
        int sx;
        int sy;
        int sz;
        for (int attempt = 0; attempt < 20000; attempt++) begin
          next_block(sx, sy, sz);
          group.delete();
          group.push_back(tile_corner(6, 0, 2 * sx + 1, 2 * sy + 1, 2 * sz + 1));
          group.push_back(tile_corner(6, offsets[i].mip, 2 * (sx + offsets[i].x) + 1, 2 * (sy + offsets[i].y) + 1,
                                      2 * (sz + offsets[i].z) + 1));
          if (claim_group(group)) begin
            break;
          end
          group.delete();
        end
        if (group.size() == 0) begin
          fail($sformatf("no fresh block left for slab offset %0d %0d %0d", offsets[i].x, offsets[i].y, offsets[i].z));
          continue;
        end

        // Uncommitted volume as spacer
        if (spaced != 0) begin
          group.insert(1, footprint(40, 0, 0, 0, 0));
        end
        push_everywhere(group);
        check_back_to_back(group.size(), "a merge pair");
        wait_idle($sformatf("slab offset %0d %0d %0d at mip %0d, %s", offsets[i].x, offsets[i].y, offsets[i].z, offsets[i].mip,
                            spaced != 0 ? "two edges behind" : "one edge behind"), 1000);
        placed++;
      end
    end
    note($sformatf("%0d corner pairs merged or kept apart in every slice", placed));
  endtask

  // A footprint on a slab that misses, and the same footprint again gap edges later. Over the sweep the fill
  // lands while the second is in bank, hit, order or the queue, in every slice whatever its channel delay.
  task automatic fill_forwarding();
    l2_configure(1, 1, 100, 1'b0);
    for (int gap = 1; gap <= 40; gap++) begin
      footprint_t group [$];
      int sx;
      int sy;
      int sz;
      for (int attempt = 0; attempt < 20000; attempt++) begin
        next_block(sx, sy, sz);
        group.delete();
        group.push_back(tile_corner(6, 0, 2 * sx, 2 * sy, 2 * sz));
        group.push_back(group[0]);
        if (claim_group(group)) begin
          break;
        end
        group.delete();
      end
      if (group.size() == 0) begin
        fail("no fresh slab left for fill forwarding");
        break;
      end

      // Second one gap edges later
      for (int s = 0; s < SLICES; s++) begin
        push_footprint(s, group[0]);
      end
      check_back_to_back(1, "the first footprint");
      wait_cycles(gap - 1);
      for (int s = 0; s < SLICES; s++) begin
        push_footprint(s, group[1]);
      end
      wait_idle($sformatf("second footprint %0d edges behind on the same slab", gap), 1000);
    end
  endtask

  // A corner footprint takes all eight tracker entries, and seven footprints behind it each share one of its
  // slabs and add a fresh one. Their fresh slabs must be requested in acceptance order, and a spacer ahead of
  // each later round moves the queue's head by one entry.
  task automatic reinjection_order();
    l2_configure(30, 30, 100, 1'b0);
    for (int round = 0; round < REPLAY_DEPTH; round++) begin
      footprint_t group [$];
      line_address_t expected [$];
      line_address_t requested [$];
      longint since;
      int sx;
      int sy;
      int sz;

      // Corner and seven followers
      for (int attempt = 0; attempt < 20000; attempt++) begin
        next_block(sx, sy, sz);
        group.delete();
        group.push_back(tile_corner(6, 0, 2 * sx + 1, 2 * sy + 1, 2 * sz + 1));
        for (int k = 0; k < 7; k++) begin
          int j;
          j = k / 3;
          case (k % 3)
            0: group.push_back(tile_corner(6, 0, 2 * sx + 3, 2 * (sy + j % 2), 2 * (sz + j / 2)));
            1: group.push_back(tile_corner(6, 0, 2 * (sx + j % 2), 2 * sy + 3, 2 * (sz + j / 2)));
            default: group.push_back(tile_corner(6, 0, 2 * (sx + j % 2), 2 * (sy + j / 2), 2 * sz + 3));
          endcase
        end
        if (claim_group(group)) begin
          break;
        end
        group.delete();
      end
      if (group.size() == 0) begin
        fail("no fresh block left for re-injection order");
        break;
      end

      // Fresh slab of each follower
      for (int k = 1; k < group.size(); k++) begin
        line_address_t own [$];
        line_address_t lines [$];
        model.footprint_lines(model.descriptor[6], pack_footprint(group[0]), own);
        model.footprint_lines(model.descriptor[6], pack_footprint(group[k]), lines);
        foreach (lines[i]) begin
          if (!lines_contain(own, lines[i])) begin
            expected.push_back(lines[i]);
          end
        end
      end

      if (round != 0) begin
        group.insert(0, footprint(40, 0, 0, 0, 0));
      end
      since = cycle;
      push_everywhere(group);
      wait_idle($sformatf("seven footprints behind a full tracker, round %0d", round), 2000);

      // Request order per slice
      for (int s = 0; s < SLICES; s++) begin
        requested.delete();
        foreach (l2_log[i]) begin
          if (l2_log[i].cycle >= since && l2_log[i].slice == s && lines_contain(expected, l2_log[i].address)) begin
            requested.push_back(l2_log[i].address);
          end
        end
        if (requested.size() != expected.size() || !lines_in_order(requested, expected)) begin
          fail($sformatf("slice %0d: slabs of footprints that waited for a tracker entry requested as %p, accepted as %p", s,
                         requested, expected));
        end
      end
      note($sformatf("round %0d: %0d waiting slabs requested in acceptance order in every slice", round, expected.size()));
    end
  endtask

  // One input cycle for each re-injection (Misses and order): a corner footprint takes all eight tracker
  // entries and two footprints on a ninth and a tenth slab wait for an entry, with L2 held. The fills of
  // entry 0, or of entries 0 and 1 two edges apart, free one or two entries. Each freed entry re-injects one
  // waiting footprint, oldest first and one at a time, and each re-injection takes one input cycle. With one
  // entry freed the younger footprint finds the tracker full again. From the first fill header's edge on,
  // fp_ready is then low in the cycle after each header and in one cycle for each re-injection, and with
  // input idle in no other cycle. The second copy enters in at least 8 edges after the first (Protocol
  // models, Rules that the models forced, slice pipeline rule 3), and fp_ready falls with each.
  localparam int REINJECTION_WINDOW = 48;

  task automatic reinjection_cycles();
    for (int s = 0; s < SLICES; s++) begin
      for (int fills = 1; fills <= 2; fills++) begin
        footprint_t group [$];
        line_address_t address [2];
        longint start;
        longint header [2];
        string pattern;
        int lows [$];
        bit bad;
        int sx;
        int sy;
        int sz;
        for (int attempt = 0; attempt < 20000; attempt++) begin
          next_block(sx, sy, sz);
          group.delete();
          group.push_back(slab_outer_corner(6, 0, sx, sy, sz));
          group.push_back(slab_inner_corner(6, 0, sx + 2, sy, sz));
          group.push_back(slab_inner_corner(6, 0, sx + 3, sy, sz));
          if (claim_group(group)) begin
            break;
          end
          group.delete();
        end
        if (group.size() == 0) begin
          fail("no fresh block left for the re-injection cycles");
          return;
        end

        // The corner, the two waiting footprints, then the planned fills alone
        l2_configure(10, 20, 100, 1'b0);
        l2_hold = 1'b1;
        wait_ready(100);
        start = cycle + 2;
        foreach (group[i]) begin
          push_planned(s, group[i], start + i);
        end
        for (int f = 0; f < fills; f++) begin
          wait_request(s, f, start, address[f]);
        end
        header[0] = cycle + 8;
        header[1] = header[0] + 2;
        for (int f = 0; f < fills; f++) begin
          plan_fill(s, address[f], header[f]);
        end
        while (cycle < header[0]) begin
          @(edge_done);
        end
        pattern = "";
        for (int i = 0; i < REINJECTION_WINDOW; i++) begin
          if (i > 0) begin
            @(edge_done);
          end
          pattern = {pattern, traced_ready[s] ? "1" : "0"};
        end

        // Low cycles other than the ones after the headers
        bad = (pattern.substr(0, 1) != "10");
        for (int i = 0; i < REINJECTION_WINDOW; i++) begin
          bit after_header;
          after_header = 1'b0;
          for (int f = 0; f < fills; f++) begin
            after_header |= (i == header[f] - header[0] + 1);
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
          fail($sformatf("slice %0d: fp_ready %s from the first fill header's edge on, with %0d fills: low at %p besides the headers, expected %0d re-injections at least 8 edges apart",
                         s, pattern, fills, lows, fills));
        end else begin
          note($sformatf("slice %0d: fp_ready %s from the first fill header's edge on, with %0d fills", s, pattern, fills));
        end

        // Release the other fills
        l2_hold = 1'b0;
        wait_idle($sformatf("slice %0d: re-injection cycles with %0d fills", s, fills), 1000);
        check_requested_once(s, group, start, "the corner footprint and two waiting footprints");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run model_cases: cases 18, 19 and 20 of the model document in turn
  //
  // Sequences that failed in the pipeline model with one rule broken (Protocol models, Checks of the checks),
  // replayed in each slice in turn on fresh slabs of the wide volume. The model's tracker has two entries,
  // so a corner footprint on eight fresh slabs stands for a footprint that fills it. The model may send a
  // fill one edge after its request, while here the request first crosses the arbiter to L2, so the edges
  // of a sequence count from its fill header.

  // Wait for a slice's first L2 request on a tracker entry
  task automatic wait_request(int s, int entry, longint since, output line_address_t address);
    longint start;
    start = cycle;
    forever begin
      foreach (l2_log[i]) begin
        if (l2_log[i].cycle >= since && l2_log[i].id == 6'(8 * s + entry)) begin
          address = l2_log[i].address;
          return;
        end
      end
      if (cycle - start > 200) begin
        fail($sformatf("slice %0d: no L2 request for tracker entry %0d after 200 cycles", s, entry));
        finish_run();
      end
      @(edge_done);
    end
  endtask

  // A fill header holds fp_ready low in the cycle after its edge, so fp_ready high on the planned edge and
  // low on the next shows the header on that edge. A re-injection lowers it later on.
  task automatic check_header_edge(int s, longint header_edge, int edges);
    string pattern;
    pattern = "";
    while (cycle < header_edge) begin
      @(edge_done);
    end
    for (int i = 0; i < edges; i++) begin
      if (i > 0) begin
        @(edge_done);
      end
      pattern = {pattern, traced_ready[s] ? "1" : "0"};
    end
    if (pattern.substr(0, 1) != "10") begin
      fail($sformatf("slice %0d: fp_ready %s from edge %0d on, expected a fill header on that edge", s, pattern, header_edge));
    end
    note($sformatf("slice %0d: fp_ready %s from the fill header's edge on", s, pattern));
  endtask

  // Check one request for each slab of a group
  function automatic void check_requested_once(int s, footprint_t group [$], longint since, string what);
    line_address_t lines [$];
    foreach (group[i]) begin
      line_address_t own [$];
      model.footprint_lines(model.descriptor[group[i].volume], pack_footprint(group[i]), own);
      foreach (own[j]) begin
        if (!lines_contain(lines, own[j])) begin
          lines.push_back(own[j]);
        end
      end
    end
    if (count_slice_requests(s, since) != lines.size()) begin
      fail($sformatf("slice %0d: %0d L2 requests for the %0d slabs of %s", s, count_slice_requests(s, since), lines.size(), what));
    end
    foreach (lines[i]) begin
      if (count_requests(s, lines[i], since) != 1) begin
        fail($sformatf("slice %0d: line %09h requested %0d times in %s", s, lines[i], count_requests(s, lines[i], since), what));
      end
    end
  endfunction

  // Model case 18: three footprints on the same missing slabs on consecutive edges. The third compares its
  // slabs in bank on the edge on which the first is granted its entries in order, and must take those
  // entries and send no second request. The slabs are one slab, then two beside each other in x.
  task automatic run_merge_two_ahead();
    commit_volumes('{6});
    l2_configure(30, 30, 100, 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      for (int slabs = 1; slabs <= 2; slabs++) begin
        footprint_t group [$];
        longint start;
        int sx;
        int sy;
        int sz;
        for (int attempt = 0; attempt < 20000; attempt++) begin
          next_block(sx, sy, sz);
          group.delete();
          for (int i = 0; i < 3; i++) begin
            group.push_back(slabs == 1 ? slab_inner_corner(6, 0, sx, sy, sz) : tile_corner(6, 0, 2 * sx + 1, 2 * sy, 2 * sz));
          end
          if (claim_group(group)) begin
            break;
          end
          group.delete();
        end
        if (group.size() == 0) begin
          fail("no fresh block left for model case 18");
          return;
        end

        // Offer three edges in a row
        wait_ready(100);
        start = cycle + 2;
        foreach (group[i]) begin
          push_planned(s, group[i], start + i);
        end
        wait_idle($sformatf("slice %0d: model case 18, three footprints on %0d missing slabs on consecutive edges", s, slabs),
                  1000);
        check_requested_once(s, group, start, "three footprints on consecutive edges");
      end
    end
  endtask

  // Model case 19: the corner footprint takes all eight tracker entries. A footprint on a fresh ninth slab
  // is accepted offset edges from the fill header for entry 0, so with offset 0 it reaches order on the edge
  // after the bank write, while the corner's queue entry still waits for the line of entry 0. The freed entry
  // must be held back then, or the ninth slab's slots would take that line in the queue one edge later.
  task automatic run_held_entry();
    int offsets [$];
    offsets = '{-2, -1, 0, 2};
    commit_volumes('{6});
    for (int s = 0; s < SLICES; s++) begin
      foreach (offsets[k]) begin
        footprint_t group [$];
        line_address_t address;
        longint start;
        longint header;
        int sx;
        int sy;
        int sz;
        for (int attempt = 0; attempt < 20000; attempt++) begin
          next_block(sx, sy, sz);
          group.delete();
          group.push_back(slab_outer_corner(6, 0, sx, sy, sz));
          group.push_back(slab_inner_corner(6, 0, sx + 2, sy, sz));
          if (claim_group(group)) begin
            break;
          end
          group.delete();
        end
        if (group.size() == 0) begin
          fail("no fresh block left for model case 19");
          return;
        end

        // Send the corner, then entry 0's fill and the ninth slab
        l2_configure(10, 20, 100, 1'b0);
        l2_hold = 1'b1;
        wait_ready(100);
        start = cycle + 2;
        push_planned(s, group[0], start);
        wait_request(s, 0, start, address);
        header = cycle + 8;
        plan_fill(s, address, header);
        push_planned(s, group[1], header + offsets[k]);
        check_header_edge(s, header, 12);

        // Release the other fills
        wait_cycles(2);
        l2_hold = 1'b0;
        wait_idle($sformatf("slice %0d: model case 19, footprint on a ninth slab %0d edges from the fill header that frees entry 0",
                            s, offsets[k]), 1000);
        check_requested_once(s, group, start, "the corner footprint and the ninth slab");
      end
    end
  endtask

  // Model case 20: a footprint on two fresh slabs waits in the queue for both. A second footprint, on the
  // slab of entry 0 or on both slabs, is accepted offset edges from entry 0's fill header, so with offset 0
  // it is written into the queue on the edge before the line reaches it. A line that reached the queue on
  // the write edge would drive every slot column, and the second footprint on both slabs would show entry
  // 0's line in the slots of the other slab.
  task automatic run_queue_fill();
    commit_volumes('{6});
    for (int s = 0; s < SLICES; s++) begin
      for (int both = 0; both < 2; both++) begin
        for (int offset = -2; offset <= 0; offset++) begin
          footprint_t group [$];
          footprint_t second;
          string where;
          line_address_t address;
          longint start;
          longint header;
          int sx;
          int sy;
          int sz;
          for (int attempt = 0; attempt < 20000; attempt++) begin
            next_block(sx, sy, sz);
            group.delete();
            group.push_back(tile_corner(6, 0, 2 * sx + 1, 2 * sy, 2 * sz));
            if (claim_group(group)) begin
              break;
            end
            group.delete();
          end
          if (group.size() == 0) begin
            fail("no fresh block left for model case 20");
            return;
          end

          // Send the first, then entry 0's fill and the second
          l2_configure(10, 20, 100, 1'b0);
          l2_hold = 1'b1;
          wait_ready(100);
          start = cycle + 2;
          push_planned(s, group[0], start);
          wait_request(s, 0, start, address);
          second = group[0];
          where = "both slabs";
          if (both == 0) begin
            second = (address == line_address(volume_shape[6], 0, sx, sy, sz)) ? slab_inner_corner(6, 0, sx, sy, sz)
                                                                                : slab_inner_corner(6, 0, sx + 1, sy, sz);
            where = "entry 0's slab";
          end
          header = cycle + 8;
          plan_fill(s, address, header);
          push_planned(s, second, header + offset);
          check_header_edge(s, header, 12);

          // Release the other fill
          wait_cycles(2);
          l2_hold = 1'b0;
          wait_idle($sformatf("slice %0d: model case 20, second footprint on %s %0d edges from entry 0's fill header", s, where,
                              offset), 1000);
          check_requested_once(s, group, start, "two footprints on two slabs");
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequences that failed in the message model with one rule broken (Protocol models, Checks of the checks)

  // A COMMIT accepted while every slice holds misses that L2 does not take: each slice has its eight tracker
  // entries allocated and two more slabs waiting for entries. The requests that its credits paid for wait in
  // the arbiter, sent before the sweep header, and the rest wait for credits. The COMMIT ends only after L2
  // takes them all, and each slab is requested once (model cases 13, 15 and 17).
  task automatic commit_over_stalled_misses();
    int index;
    bit [1:0] response;
    bit answered;
    longint since;
    descriptor_t next;
    footprint_t fps [$];
    fps.push_back(slab_outer_corner(6, 0, 120, 1, 1));
    fps.push_back(slab_inner_corner(6, 0, 124, 5, 5));
    fps.push_back(slab_inner_corner(6, 0, 125, 5, 6));
    l2_configure(10, 20, 0, 1'b0);
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      foreach (fps[i]) begin
        fps[i].x += 64 * s;
        push_footprint(s, fps[i]);
        fps[i].x -= 64 * s;
      end
    end
    wait_cycles(40);
    next = standard_volume(6);
    stage_descriptor(pack_descriptor(next));
    drain_watch_index = writes_accepted;
    axil_write_issue(ADDR_COMMIT, 6, 4'hF, index);
    wait_cycles(100);
    if (write_response_cycle.exists(index)) begin
      fail("COMMIT answered while L2 took no request");
    end
    l2_configure(10, 20, 100, 1'b0);
    axil_write_finish(index, response, answered);
    if (!answered || response != OKAY) begin
      fail($sformatf("COMMIT over stalled misses answered %0d", response));
    end
    volume_shape[6] = next;
    for (int s = 0; s < SLICES; s++) begin
      if (count_slice_requests(s, since) != 10) begin
        fail($sformatf("slice %0d: %0d L2 requests for 10 slabs behind a stalled L2", s, count_slice_requests(s, since)));
      end
    end

    // The swept slabs miss again under the new descriptor
    since = cycle;
    for (int s = 0; s < SLICES; s++) begin
      foreach (fps[i]) begin
        fps[i].x += 64 * s;
        push_footprint(s, fps[i]);
        fps[i].x -= 64 * s;
      end
    end
    wait_idle("slabs after the COMMIT", 1000);
    for (int s = 0; s < SLICES; s++) begin
      if (count_slice_requests(s, since) != 10) begin
        fail($sformatf("slice %0d: %0d L2 requests for 10 slabs after the COMMIT swept them", s, count_slice_requests(s, since)));
      end
    end
  endtask

  // An INVALIDATE accepted while every slice takes footprints on new slabs and L2 holds back every fill.
  // Footprints from before the header fill the tracker and the queue, and most of their slabs are requested
  // only after the fills come, long after the header. The INVALIDATE ends only after all of them (model
  // case 14).
  task automatic invalidate_over_held_fills();
    int index;
    bit [1:0] response;
    bit answered;
    l2_configure(10, 20, 100, 1'b0);
    l2_hold = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 24; i++) begin
        push_footprint(s, slab_inner_corner(6, 0, 200 + 24 * s + i, 6, 6));
      end
    end
    wait_cycles(6);
    drain_watch_index = writes_accepted;
    axil_write_issue(ADDR_INVALIDATE, 6, 4'hF, index);

    // Nothing is offered after the acceptance
    hold_offers = 1'b1;
    wait_cycles(2);
    begin
      string taken;
      taken = "";
      for (int s = 0; s < SLICES; s++) begin
        taken = {taken, $sformatf(" %0d", pending[s].size())};
        stimulus[s].delete();
      end
      note($sformatf("footprints taken before the INVALIDATE in slices 0 to 7:%s", taken));
    end
    hold_offers = 1'b0;
    wait_cycles(150);
    if (write_response_cycle.exists(index)) begin
      fail("INVALIDATE answered while L2 held back every fill");
    end
    l2_hold = 1'b0;
    axil_write_finish(index, response, answered);
    if (!answered || response != OKAY) begin
      fail($sformatf("INVALIDATE over held fills answered %0d", response));
    end
    wait_idle("INVALIDATE over held fills", 1000);
  endtask

  // ------------------------------------------------------------------
  // Run: control

  task automatic run_control();
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    int index;
    int first;
    descriptor_t reshaped;
    bit [7:0] unmapped [$];
    unmapped = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC};

    // Registers after reset
    note("phase: registers");
    for (int i = 0; i < 8; i++) begin
      axil_read(8'(4 * i), data, response, answered);
    end
    read_status(data);
    if (data[1:0] != 2'b01) begin
      fail($sformatf("STATUS %08h when idle and ready", data));
    end

    // Staging words with byte strobes
    for (int i = 0; i < 8; i++) begin
      write_expect(8'(4 * i), 32'h0101_0101 * (i + 1), 4'hF, OKAY);
    end
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_expect(8'(4 * (strobe % 8)), random_word(), 4'(strobe), OKAY);
      axil_read(8'(4 * (strobe % 8)), data, response, answered);
    end

    // Errors and read-only registers
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], random_word(), 4'hF, SLVERR);
      axil_read(unmapped[i], data, response, answered);
    end
    axil_read(ADDR_COMMIT, data, response, answered);
    axil_read(ADDR_INVALIDATE, data, response, answered);
    for (int i = 0; i < 8; i++) begin
      axil_read(8'(4 * i), data, response, answered);
    end
    read_status(data);
    if (data[1:0] != 2'b01) begin
      fail($sformatf("STATUS %08h after error responses", data));
    end

    // One write at a time: a staging write waits for the COMMIT's response
    note("phase: a write behind a COMMIT");
    commit_volumes('{1, 2, 5, 6});
    stage_descriptor(pack_descriptor(standard_volume(7)));
    axil_write_issue(ADDR_COMMIT, 7, 4'hF, first);
    read_status(data);
    if (data[1] != 1'b1) begin
      fail($sformatf("STATUS %08h while a COMMIT is busy", data));
    end
    axil_write_issue(8'h00, staging[0], 4'hF, index);
    axil_write_finish(first, response, answered);
    if (!answered || response != OKAY) begin
      fail("COMMIT not answered OKAY");
    end
    if (write_accept_cycle[index] <= write_response_cycle[first]) begin
      fail("a write was accepted before the COMMIT ahead of it was answered");
    end
    axil_write_finish(index, response, answered);
    volume_shape[7] = unpack_descriptor(staged_word());

    // Commit in mid-stream at full rate with footprints accepted in every cycle around it,
    // an INVALIDATE, and a commit that changes the page table and tile shape of a cached volume
    note("phase: operations in mid-stream at full rate");
    l2_configure(10, 40, 100, 1'b0);
    warm_slices();
    traffic_volumes = '{1, 2, 5, 7};
    traffic_mode = TRAFFIC_MIXED;
    traffic_on = 1'b1;
    wait_cycles(50);
    commit_volume(2, standard_volume(2));
    wait_cycles(30);
    check_invalidate(1);
    wait_cycles(30);
    reshaped = make_volume(5, 6, 4, 512, 512, 256, volume_shape[1].base ^ 35'h0_0800_0000);
    commit_volume(1, reshaped);
    wait_cycles(100);
    invalidate_volume(5);
    wait_cycles(50);
    stop_traffic("operations in mid-stream");

    // Commit while a footprint of that volume waits for re-injection
    note("phase: COMMIT while a footprint of the volume waits for a tracker entry");
    l2_configure(200, 200, 100, 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      push_footprint(s, slab_outer_corner(6, 0, 60 + 4 * s, 2, 2));
      push_footprint(s, slab_inner_corner(2, 0, 3, 3, 1));
      push_footprint(s, slab_inner_corner(2, 0, 2, 6, 3));
    end
    wait_cycles(60);
    commit_volume(2, standard_volume(2));
    for (int s = 0; s < SLICES; s++) begin
      push_footprint(s, slab_inner_corner(2, 0, 3, 3, 1));
    end
    wait_idle("COMMIT behind waiting footprints", 2000);

    note("phase: COMMIT while L2 takes no request");
    commit_over_stalled_misses();
    note("phase: INVALIDATE while L2 holds back every fill");
    invalidate_over_held_fills();
  endtask

  // After an INVALIDATE's response, the next footprint on a cached slab of the volume must miss
  task automatic check_invalidate(int volume);
    longint since;
    line_address_t lines [$];
    footprint_t fp;
    since = cycle;
    invalidate_volume(volume);
    fp = slab_inner_corner(volume, 0, 1, 1, 1);
    for (int s = 0; s < SLICES; s++) begin
      push_footprint(s, fp);
    end
    wait_cycles(200);

    // A footprint that missed while the operation ran may have fetched the line again already
    model.footprint_lines(pack_descriptor(volume_shape[volume]), pack_footprint(fp), lines);
    for (int s = 0; s < SLICES; s++) begin
      if (count_requests(s, lines[0], since) == 0) begin
        fail($sformatf("slice %0d: volume %0d not fetched again after its INVALIDATE", s, volume));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run: control_under_load
  //
  // Every slice misses on fresh slabs in every cycle and L2 answers each request on the next edge, so a
  // fill reaches the bus head in every cycle. Each INVALIDATE header must still get its cycle on the bus.

  // An INVALIDATE under this load drains at most eight held footprints per slice, one slab each, through L2 at
  // one request a cycle (under 100 cycles), then sweeps 256 sets at two cycles a set (512 cycles). With the
  // header's wait, the bus stages and the control port crossing it takes about 590 cycles, so the bound leaves
  // margin while a header that never gets the bus still fails long before the watchdog.
  localparam int LOADED_OPERATION_CYCLES = 1000;

  int loaded_volumes [$] = '{11, 12, 13};

  // A response on the L2 port at every edge of the window
  task automatic check_full_load(int length);
    int answered;
    longint since;
    answered = 0;
    since = cycle;
    repeat (length) begin
      @(edge_done);
      answered += l2_rsp_valid;
    end
    note($sformatf("L2 answered at %0d of the last %0d edges, %0d requests taken", answered, length, count_slice_requests(-1, since + 1)));
    if (answered != length) begin
      fail($sformatf("L2 idle at %0d of %0d edges, so the bus is not full of fills", length - answered, length));
    end
  endtask

  task automatic invalidate_under_load(int volume);
    int index;
    longint accepted;
    bit [1:0] response;
    bit answered;
    axil_write_issue(ADDR_INVALIDATE, volume, 4'hF, index);
    accepted = write_accept_cycle[index];
    while (!write_response_cycle.exists(index)) begin
      if (cycle - accepted >= LOADED_OPERATION_CYCLES) begin
        fail($sformatf("INVALIDATE of volume %0d not answered %0d cycles after acceptance, with a fill at every edge",
                       volume, LOADED_OPERATION_CYCLES));
        finish_run();
      end
      @(edge_done);
    end
    note($sformatf("INVALIDATE of volume %0d answered %0d cycles after acceptance", volume, write_response_cycle[index] - accepted));
    axil_write_finish(index, response, answered);
    if (!answered || response != OKAY) begin
      fail($sformatf("INVALIDATE of volume %0d under load answered %0d", volume, response));
    end
  endtask

  task automatic run_control_under_load();
    // Wide volumes of 16 x 16 x 16 tiles, 32,768 slabs each
    foreach (loaded_volumes[i]) begin
      commit_volume(loaded_volumes[i], make_volume(4, 4, 4, 16384, 256, 256, 35'h1_0000_0000 * (i + 1)));
    end
    note($sformatf("%0d volumes committed", loaded_volumes.size()));

    // Full-rate misses, one-cycle L2
    note("phase: every slice misses at full rate");
    l2_configure(1, 1, 100, 1'b0);
    traffic_volumes = loaded_volumes;
    traffic_mode = TRAFFIC_FRESH;
    traffic_on = 1'b1;
    wait_cycles(500);
    check_full_load(1000);

    // Operations while input goes on
    foreach (loaded_volumes[i]) begin
      if (i > 0) begin
        wait_cycles(100);
        check_full_load(200);
      end
      note($sformatf("phase: INVALIDATE of volume %0d under load", loaded_volumes[i]));
      invalidate_under_load(loaded_volumes[i]);
    end
    stop_traffic("misses at full rate");
  endtask

  // ------------------------------------------------------------------
  // Run: resets, each reset alone in mid-traffic and all together

  task automatic start_operation(output int index);
    if (random_below(2) == 0) begin
      axil_write_issue(ADDR_COMMIT, 5, 4'hF, index);
    end else begin
      axil_write_issue(ADDR_INVALIDATE, 1 + random_below(7), 4'hF, index);
    end
  endtask

  // Control port reset with a response waiting
  task automatic axil_reset_responses();
    bit [31:0] data;
    for (int trial = 0; trial < 8; trial++) begin
      bit read_trial;
      bit [7:0] address;
      string kind;
      read_trial = trial[0];
      address = 8'(4 * (trial / 2));
      kind = "write";
      if (read_trial) begin
        kind = "read";
      end

      // Let the response wait, then reset the port for seven ctl_clk cycles
      bready_percent = 0;
      rready_percent = 0;
      helpers += 1;
      fork
        begin
          bit [31:0] read_word;
          bit [1:0] response;
          bit answered;
          if (read_trial) begin
            axil_read(address, read_word, response, answered);
          end else begin
            axil_write(address, random_word(), 4'hF, response, answered);
          end
          if (answered) begin
            fail($sformatf("%s of %02h answered across the port reset", kind, address));
          end
          helpers--;
        end
      join_none
      while (!(read_trial ? axil_rvalid : axil_bvalid)) begin
        @(edge_done);
      end
      wait_cycles(2 + random_below(6));
      note($sformatf("trial %0d: port reset with the %s response of %02h waiting", trial, kind, address));
      pulse_axil_reset(1'b1, 7);
      wait_helpers();
      bready_percent = 100;
      rready_percent = 100;
      wait_cycles(8);
    end

    // The port works after the resets
    write_expect(8'h00, 32'h5A5A_0000, 4'hF, OKAY);
    read_status(data);
    note($sformatf("STATUS %08h after the port resets", data));
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    int used [$];
    used = '{1, 5, 6};
    note("phase: control port resets with a response waiting");
    axil_reset_responses();
    l2_configure(1, 80, 70, 1'b1);
    traffic_volumes = used;
    traffic_mode = TRAFFIC_MIXED;

    for (int round = 0; round < 2; round++) begin

      // Core reset alone, from random traffic and a random point of an operation
      if (round == 0) begin
        note($sformatf("phase %0d: core reset alone", round));
        commit_volumes(used);
        stage_descriptor(pack_descriptor(standard_volume(5)));
        traffic_on = 1'b1;
        wait_cycles(random_range(50, 300));
        helpers += 3;
        fork
          begin
            int operation;
            bit [1:0] operation_response;
            bit operation_answered;
            start_operation(operation);
            axil_write_finish(operation, operation_response, operation_answered);
            if (!operation_answered) begin
              fail("operation cut off by core reset got no response");
            end
            helpers--;
          end
        join_none
        wait_cycles(random_range(0, 120));
        fork
          begin
            pulse_core_reset();
            helpers--;
          end
          begin
            bit [1:0] late_response;
            bit late_answered;

            // Present a write during the reset, which must wait for the core
            wait (!rst_n);
            axil_write(8'h1C, staging[7], 4'hF, late_response, late_answered);
            helpers--;
          end
        join_none
        wait (!rst_n);
        wait (rst_n);

        // Access in the first cycle after the reset ends
        axil_read(ADDR_STATUS, data, response, answered, 1'b1);
        if (data[0] != 1'b0) begin
          fail($sformatf("STATUS %08h right after core reset, core not ready expected", data));
        end
        wait_ready(CLEAR_CYCLES + 2 * READY_SLACK);
        traffic_on = 1'b0;
        wait_idle("traffic after core reset", 600);
        wait_helpers();
        check_dropped(used, "after core reset");
        read_status(data);
        if (data[1:0] != 2'b01) begin
          fail($sformatf("STATUS %08h after the clear", data));
        end
      end

      // Control port reset alone in mid-traffic, with an operation under way
      if (round == 0) begin
        note($sformatf("phase %0d: control port reset alone", round));
        commit_volumes('{1, 6});
        stage_descriptor(pack_descriptor(standard_volume(5)));
        traffic_on = 1'b1;
        wait_cycles(random_range(50, 200));
        helpers += 1;
        fork
          begin
            int operation;
            bit [1:0] operation_response;
            bit operation_answered;
            start_operation(operation);
            axil_write_finish(operation, operation_response, operation_answered);
            if (operation_answered) begin
              note("operation ended before the control port reset");
            end
            helpers--;
          end
        join_none
        wait_cycles(random_range(0, 120));
        pulse_axil_reset();

        // Access in the first cycle after the reset ends
        helpers += 2;
        fork
          begin
            bit [31:0] first_data;
            bit [1:0] first_response;
            bit first_answered;
            axil_read(8'h00, first_data, first_response, first_answered, 1'b1);
            if (!first_answered || first_data != 0) begin
              fail($sformatf("DESC0 %08h after control port reset", first_data));
            end
            helpers--;
          end
          begin
            write_expect(8'h04, 32'h1234_5678, 4'h3, OKAY);
            helpers--;
          end
        join_none
        wait_helpers();
        commit_volume(5, standard_volume(5));
      end else begin
        commit_volumes('{1, 6});
        traffic_on = 1'b1;
        wait_cycles(random_range(50, 200));
      end

      // TAP reset alone in mid-traffic, in the middle of a scan
      if (round == 0) begin
        note($sformatf("phase %0d: TAP reset alone", round));
        helpers += 1;
        fork
          begin
            bit [3:0] ir;
            tap_shift_ir(IR_BYPASS, ir);
            helpers--;
          end
        join_none
        #(real'(random_range(20, 200)));
        pulse_trst();
        jtag_idcode_after_reset("first tck cycle after trst_n");
        wait_helpers();
      end

      // All three together, each at its minimum length in the first round. The second round holds
      // them longer, so that the outputs are also seen quiet within a reset.
      note($sformatf("phase %0d: all resets together", round));
      helpers += 4;
      fork
        begin
          int operation;
          bit [1:0] operation_response;
          bit operation_answered;
          start_operation(operation);
          axil_write_finish(operation, operation_response, operation_answered);
          helpers--;
        end
      join_none
      wait_cycles(random_range(0, 80));
      random_phase();
      fork
        begin
          pulse_core_reset(1'b0, round == 0 ? CORE_RESET_CYCLES : 20);
          helpers--;
        end
        begin
          pulse_axil_reset(1'b0, round == 0 ? AXIL_RESET_CYCLES : 10);
          helpers--;
        end
        begin
          pulse_trst(round == 0 ? 40.0 : 100.0);
          helpers--;
        end
      join_none
      wait (!axil_aresetn);
      fork
        begin
          bit [31:0] first_data;
          bit [1:0] first_response;
          bit first_answered;
          wait (axil_aresetn);
          axil_read(8'h00, first_data, first_response, first_answered, 1'b1);
        end
        begin
          wait (!trst_n);
          wait (trst_n);
          jtag_idcode_after_reset("after all resets");
        end
      join
      wait_ready(CLEAR_CYCLES + 2 * READY_SLACK);
      traffic_on = 1'b0;
      wait_idle("traffic after all resets", 600);
      wait_helpers();
      check_dropped(used, "after all resets");
    end
  endtask

  // ------------------------------------------------------------------
  // Run: reset_ops, each reset alone during a COMMIT and an INVALIDATE
  //
  // Every cycle at the start and at the end of the operation is covered, where it crosses
  // between the clocks, and one point of the bank sweep in between. The operations take
  // about 540 cycles, so every cycle would not fit the bench's time.

  function automatic void sweep_offsets(int length, int span, int middle, ref int offsets [$]);
    offsets.delete();
    for (int i = 0; i < span; i++) begin
      offsets.push_back(i);
    end
    for (int i = 1; i <= middle; i++) begin
      offsets.push_back(span + (length - 2 * span) * i / (middle + 1));
    end
    for (int i = length - span + 1; i <= length + 1; i++) begin
      offsets.push_back(i);
    end
  endfunction

  // The unit is quiet, so the response must also come only after every slice has stopped and restarted input
  // for the operation (model cases 10 and 11)
  task automatic measure_operation(bit commit, output int length);
    int index;
    bit [1:0] response;
    bit answered;
    quiet_watch_next = 1'b1;
    axil_write_issue(commit ? ADDR_COMMIT : ADDR_INVALIDATE, 9, 4'hF, index);
    axil_write_finish(index, response, answered);
    length = int'(write_response_cycle[index] - write_accept_cycle[index]);
    note($sformatf("%s takes %0d cycles from acceptance to response", commit ? "COMMIT" : "INVALIDATE", length));
  endtask

  // Edge on which L2 lets go of the fills that it held back
  longint release_cycle = 0;

  task automatic run_reset_ops();
    int length;
    int index;
    bit [1:0] response;
    bit answered;
    int slverr_count;
    int offsets [$];
    descriptor_t d;

    commit_volumes('{6});
    d = standard_volume(5);
    stage_descriptor(pack_descriptor(d));
    l2_configure(20, 20, 100, 1'b0);

    // Core reset during a COMMIT and an INVALIDATE. The INVALIDATE is measured as the first operation after
    // the last core reset of the COMMIT's round.
    for (int kind = 0; kind < 2; kind++) begin
      measure_operation(kind == 0, length);
      if (kind == 1) begin
        commit_volumes('{6});
      end
      sweep_offsets(length, 2, 1, offsets);
      slverr_count = 0;
      foreach (offsets[i]) begin

        // Slow misses ahead make the operation drain first
        for (int s = 0; s < SLICES; s++) begin
          push_footprint(s, slab_outer_corner(6, 0, 2 * s, 0, 0));
        end
        wait_cycles(8);
        axil_write_issue(kind == 0 ? ADDR_COMMIT : ADDR_INVALIDATE, 9, 4'hF, index);
        wait_cycles(offsets[i]);
        helpers += 2;
        fork
          begin
            pulse_core_reset(1'b0);
            helpers--;
          end
          begin
            bit [1:0] late_response;
            bit late_answered;
            @(negedge clk);
            axil_write(8'h1C, staging[7], 4'hF, late_response, late_answered);
            if (!late_answered) begin
              fail("write presented in core reset got no response");
            end
            helpers--;
          end
        join_none
        axil_write_finish(index, response, answered);
        if (!answered) begin
          fail($sformatf("%s cut off after %0d cycles got no response", kind == 0 ? "COMMIT" : "INVALIDATE", offsets[i]));
        end
        slverr_count += (response == SLVERR);
        wait_helpers();
        wait_ready(CLEAR_CYCLES + 2 * READY_SLACK);
        for (int s = 0; s < SLICES; s++) begin
          stimulus[s].delete();
          push_footprint(s, slab_inner_corner(9, 0, 0, 0, 0));
          push_footprint(s, slab_inner_corner(6, 0, 0, 0, 0));
        end
        wait_idle($sformatf("core reset %0d cycles into the operation", offsets[i]), 400);
      end
      note($sformatf("core reset at %0d points of a %s, %0d answered SLVERR", offsets.size(), kind == 0 ? "COMMIT" : "INVALIDATE", slverr_count));
      if (kind == 1) begin
        commit_volumes('{6});
      end
    end

    // Control port reset during a COMMIT, counted in control cycles
    for (int kind = 0; kind < 1; kind++) begin
      stage_descriptor(pack_descriptor(d));
      measure_operation(kind == 0, length);
      sweep_offsets(length / 2, 2, 0, offsets);
      foreach (offsets[i]) begin
        descriptor_t next;
        for (int s = 0; s < SLICES; s++) begin
          push_footprint(s, slab_outer_corner(6, 0, 20 + 2 * s, 2, 0));
        end
        wait_cycles(10);
        next = d;
        next.base = random_word();
        stage_descriptor(pack_descriptor(next));
        axil_write_issue(kind == 0 ? ADDR_COMMIT : ADDR_INVALIDATE, 9, 4'hF, index);
        while (!ctl_clk) begin
          @(edge_done);
        end
        repeat (offsets[i]) begin
          @(edge_done);
          @(edge_done);
        end
        pulse_axil_reset(1'b0);

        // The cut-off COMMIT writes the word staged when it was accepted, not the staging register that the
        // reset cleared. Staging the next word waits for the operation's end, and footprints then show it
        // (model case 16).
        next.base = random_word();
        stage_descriptor(pack_descriptor(next));
        for (int s = 0; s < SLICES; s++) begin
          push_footprint(s, slab_inner_corner(9, 0, 1, 1, 0));
        end
        wait_idle($sformatf("descriptor of a COMMIT cut off %0d control cycles in", offsets[i]), 400);

        // The next operation must wait for the cut-off one, and its response must not come early
        volume_shape[9] = next;
        write_expect(ADDR_COMMIT, 9, 4'hF, OKAY);
        for (int s = 0; s < SLICES; s++) begin
          push_footprint(s, slab_inner_corner(9, 0, 0, 0, 0));
          push_footprint(s, slab_inner_corner(9, 0, 1, 0, 0));
        end
        wait_idle($sformatf("control port reset %0d control cycles into the operation", offsets[i]), 1200);
      end
      note($sformatf("control port reset at %0d points of a %s", offsets.size(), kind == 0 ? "COMMIT" : "INVALIDATE"));
    end

    // An INVALIDATE accepted and broadcast, then a control port reset: a second INVALIDATE must not be taken
    // before the first has ended in every slice. Each slice holds a miss whose fill L2 keeps back, so the
    // first cannot end until the fills are let go (model case 9).
    note("phase: INVALIDATE cut off by a control port reset while its drain waits for fills");
    l2_hold = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      push_footprint(s, slab_inner_corner(6, 0, 100 + s, 5, 5));
    end
    while (l2_outstanding.size() != SLICES) begin
      @(edge_done);
    end
    axil_write_issue(ADDR_INVALIDATE, 6, 4'hF, index);
    begin
      bit [7:0] stopped;
      stopped = '0;
      while (stopped != 8'hFF) begin
        @(edge_done);
        stopped |= ~fp_ready;
      end
    end
    pulse_axil_reset(1'b0);
    release_cycle = longint'(1) << 62;
    helpers += 1;
    fork
      begin
        int second;
        bit [1:0] second_response;
        bit second_answered;
        axil_write_issue(ADDR_INVALIDATE, 6, 4'hF, second);
        if (write_accept_cycle[second] <= release_cycle) begin
          fail("second INVALIDATE accepted while the first still waited for its fills");
        end
        axil_write_finish(second, second_response, second_answered);
        if (!second_answered || second_response != OKAY) begin
          fail($sformatf("second INVALIDATE answered %0d", second_response));
        end
        note($sformatf("second INVALIDATE accepted %0d cycles after the fills were let go", write_accept_cycle[second] - release_cycle));
        helpers--;
      end
    join_none
    wait_cycles(200);
    release_cycle = cycle;
    l2_hold = 1'b0;
    wait_helpers();
    wait_idle("INVALIDATE cut off by a control port reset", 1200);
  endtask

  // ------------------------------------------------------------------
  // Runs: bist, bist_fault, bist_trst

  task automatic run_march(output bit [STATUS_BITS-1:0] status, input bit mark_window = 1'b0);
    bist_start();
    if (mark_window) begin
      $display("FIGURE bist_start_ns %0.1f", $realtime);
    end
    wait_cycles(MARCH_WINDOW_CYCLES);
    if (mark_window) begin
      $display("FIGURE bist_end_ns %0.1f", $realtime);
    end
    wait_cycles(2600 - MARCH_WINDOW_CYCLES);
    for (int poll = 0; poll < 6; poll++) begin
      bist_status(status);
      if (status[0]) begin
        note($sformatf("BIST done, fail flags %h", status[STATUS_BITS-1:1]));
        return;
      end
      wait_cycles(1000);
    end
    fail("BIST never reported done");
  endtask

  task automatic check_bist_flags(bit [STATUS_BITS-1:0] status, int faulty);
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < 9; m++) begin
        int flag;
        flag = 1 + 9 * s + m;
        if (status[flag] != (flag == faulty)) begin
          fail($sformatf("BIST flag of slice %0d macro %0d is %0b", s, m, status[flag]));
        end
      end
    end
  endtask

  task automatic enter_bist();
    bit [31:0] data;
    set_test_mode(MODE_BIST);
    while (!bist_in_force()) begin
      @(edge_done);
    end
    read_status(data);
    if (data[0] != 1'b0) begin
      fail($sformatf("STATUS %08h in BIST mode", data));
    end
  endtask

  task automatic leave_bist(string why, int volumes [$]);
    set_test_mode(MODE_FUNCTIONAL);
    wait_ready(CLEAR_CYCLES + 2 * READY_SLACK + BIST_STOP_SLACK);
    check_dropped(volumes, why);
  endtask

  // Capture-DR acts on the third rising tck edge of the DR scan, so the TAP first idles long enough for
  // rst_n to fall before_ns ahead of that edge.
  task automatic bist_status_in_reset(real before_ns, int cycles, int length, output bit [STATUS_BITS-1:0] status);
    bit [79:0] captured;
    bit [3:0] ir;
    bit completed;
    bit bit_out;
    int idle_steps;
    tap_shift_ir(IR_BIST_STATUS, ir);
    idle_steps = (before_ns > 90.0) ? int'($ceil((before_ns - 90.0) / 40.0)) : 0;

    // Timed core reset
    helpers += 1;
    fork
      begin
        real capture_ns;
        @(negedge tck);
        capture_ns = $realtime + 40.0 * idle_steps + 100.0;
        #(capture_ns - before_ns - 0.05 - $realtime);
        pulse_core_reset(1'b0, cycles);
        helpers--;
      end
    join_none
    repeat (idle_steps) begin
      tap_step(tap_reset_serial, 1'b0, 1'b0, bit_out);
    end
    tap_shift_dr(length, '0, captured, completed);
    status = captured[STATUS_BITS-1:0];
    wait_helpers();
    wait_ready(CLEAR_CYCLES + 2 * READY_SLACK);
  endtask

  // With done the run's flags exactly, without it none
  function automatic void check_flags_in_reset(bit [STATUS_BITS-1:0] status, int faulty, string when);
    for (int flag = 1; flag < STATUS_BITS; flag++) begin
      if (status[flag] != (status[0] && flag == faulty)) begin
        fail($sformatf("BIST status %h %s has fail flag %0d at %0b", status, when, flag, status[flag]));
      end
    end
    note($sformatf("BIST status %h %s", status, when));
  endfunction

  task automatic check_status_cleared(string when);
    bit [STATUS_BITS-1:0] status;
    bist_status(status);
    if (status != '0) begin
      fail($sformatf("BIST status %h %s", status, when));
    end else begin
      note($sformatf("BIST status clear %s", when));
    end
  endtask

  task automatic run_bist();
    bit [STATUS_BITS-1:0] status;
    bit [79:0] captured;
    bit [3:0] ir;
    bit completed;
    int used [$];
    used = '{1};

    commit_volumes(used);
    traffic_check("traffic before BIST", 100, used);

    // TAP reset, IDCODE, BIST status before any run, and bypass
    pulse_trst();
    jtag_idcode_after_reset("after trst_n");
    bist_status(status);
    if (status != '0) begin
      fail($sformatf("BIST status %h before any BIST run", status));
    end
    tap_shift_ir(IR_BYPASS, ir);
    tap_shift_dr(8, 80'hA5, captured, completed);
    if (captured[7:0] != 8'h4A) begin
      fail($sformatf("bypass shifted out %02h, expected 4A", captured[7:0]));
    end

    // March on every macro, with a write waiting for the clear
    enter_bist();
    helpers += 1;
    fork
      begin
        bit [1:0] late_response;
        bit late_answered;
        axil_write(8'h08, 32'hCAFE_0008, 4'hF, late_response, late_answered);
        helpers--;
      end
    join_none
    run_march(status, 1'b1);
    check_bist_flags(status, -1);
    leave_bist("after BIST", used);
    wait_helpers();

    // Descriptors are committed again and traffic flows
    commit_volumes(used);
    traffic_check("traffic after BIST", 300, used);

    // Done is still set from the run. Leaving reset, the BIST controller runs one cycle ahead of the return
    // registers of slices 2 to 7, so the capture lands in the two cycles after it leaves reset.
    note("phase: BIST status across core resets");
    bist_status_in_reset(12.5 * period_ns, CORE_RESET_CYCLES, STATUS_BITS, status);
    check_flags_in_reset(status, -1, "captured as the core left reset");

    // Done cleared in a long reset
    bist_status_in_reset(150.0, 180, 1, status);
    if (status[0]) begin
      fail("BIST done captured while a core reset held the BIST controller");
    end
    check_status_cleared("after core resets");
  endtask

  task automatic run_bist_fault();
    bit [STATUS_BITS-1:0] status;
    string macros [$];
    int flags [$];
    macros = '{"u_slice3.g_bank[5]"};
    flags = '{1 + 9 * 3 + 6};

    // One faulty macro, bank 5 of slice 3, whose flag is macro 6 of that slice
    enter_bist();
    foreach (macros[i]) begin
      tlb_fault_pkg::fault_macro = macros[i];
      tlb_fault_pkg::fault_bit = 3 + i * 7;
      tlb_fault_pkg::fault_serial++;
      note($sformatf("fault in %s, data bit %0d", macros[i], 3 + i * 7));
      run_march(status);
      check_bist_flags(status, flags[i]);
    end

    tlb_fault_pkg::fault_macro = "";
    tlb_fault_pkg::fault_serial++;
    leave_bist("after BIST with faults", '{1});
    commit_volumes('{1});
    traffic_check("traffic after BIST", 300, '{1});

    // Status captured as a core reset of the minimum length takes effect, within the TAP's two synchronizer edges
    note("phase: BIST status as a core reset takes effect");
    bist_status_in_reset(10.0 * period_ns, CORE_RESET_CYCLES, STATUS_BITS, status);
    check_flags_in_reset(status, flags[0], "captured as a core reset took effect");
    check_status_cleared("after the core reset");
  endtask

  task automatic run_bist_trst();
    int points [$];
    int used [$];
    points = '{30, 900};
    used = '{1};
    commit_volumes(used);

    // TAP reset at several points of a March run
    foreach (points[i]) begin
      enter_bist();
      bist_start();
      wait_cycles(points[i]);
      #(real'(random_below(40000)) / 1000.0);
      note($sformatf("trst_n %0d cycles into the March run", points[i]));
      pulse_trst();
      wait_ready(CLEAR_CYCLES + 2 * READY_SLACK + BIST_STOP_SLACK);
      check_no_unknown("after trst_n in BIST");
      check_dropped(used, "after trst_n in BIST");
    end

    // TAP reset while the test control register is written
    helpers += 1;
    fork
      begin
        set_test_mode(MODE_BIST);
        helpers--;
      end
    join_none
    #(200.0);
    pulse_trst();
    wait_helpers();
    jtag_idcode_after_reset("after trst_n during the mode write");
    wait_ready(CLEAR_CYCLES + 2 * READY_SLACK + BIST_STOP_SLACK);
    check_no_unknown("after the mode write was cut off");

    // Test-Logic-Reset by TMS
    note("phase: Test-Logic-Reset by TMS in BIST mode");
    enter_bist();
    tap_logic_reset("Test-Logic-Reset by TMS in BIST mode");
    wait_ready(CLEAR_CYCLES + 2 * READY_SLACK + BIST_STOP_SLACK);
    jtag_idcode_after_reset("after Test-Logic-Reset by TMS");
    set_test_mode(MODE_FUNCTIONAL);
    check_dropped(used, "after Test-Logic-Reset in BIST");

    commit_volumes(used);
    traffic_check("traffic after BIST and TAP resets", 400, used);
  endtask

  // Two-state simulators never see X, so this matters on four-state runs
  function automatic void check_no_unknown(string when);
    if ($isunknown({fp_ready, res_valid, l2_req_valid, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
      fail($sformatf("unknown control output %s", when));
    end
  endfunction

  // ------------------------------------------------------------------
  // Run: random

  task automatic run_random();
    bit [31:0] data;
    bit [1:0] response;
    bit answered;
    commit_volumes('{1, 2, 5, 6});
    for (int v = 9; v < 11; v++) begin
      commit_volume(v, random_volume(random_word() ^ (35'(random_word()) << 3)));
    end
    traffic_volumes = '{1, 2, 5, 6, 9, 10};
    traffic_mode = TRAFFIC_MIXED;
    warm_slices();
    traffic_on = 1'b1;

    for (int step = 0; step < 12; step++) begin
      int choice;
      shuffle_offers = random_below(2);
      for (int s = 0; s < SLICES; s++) begin
        offer_percent[s] = random_percent(50) ? 100 : random_range(10, 100);
      end
      l2_configure(random_range(1, 20), random_range(20, 200), random_range(30, 100), random_below(2));
      bready_percent = random_range(30, 100);
      rready_percent = random_range(30, 100);
      choice = random_below(10);
      if (choice < 2) begin
        int v;
        v = traffic_volumes[random_below(traffic_volumes.size())];
        commit_volume(v, v >= 9 ? random_volume(random_word()) : standard_volume(v));
      end else if (choice < 4) begin
        invalidate_volume(traffic_volumes[random_below(traffic_volumes.size())]);
      end else if (choice < 6) begin
        axil_read(8'(4 * random_below(12)), data, response, answered);
      end
      wait_cycles(random_range(50, 250));
    end
    for (int s = 0; s < SLICES; s++) begin
      offer_percent[s] = 100;
    end
    bready_percent = 100;
    rready_percent = 100;
    stop_traffic("random traffic", 8000);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h0123_4567_89AB_CDEF ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random_word());
    $display("[0] run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    $display("FIGURE run_start_ns %0.3f", $realtime);

    case (test_name)
      "workload": watchdog_cycles = 30000;
      "latency_after_miss": watchdog_cycles = 30000;
      "misses": watchdog_cycles = 60000;
      "control": watchdog_cycles = 60000;
      "resets": watchdog_cycles = 80000;
      "reset_ops": watchdog_cycles = 400000;
      "bist": watchdog_cycles = 60000;
      "bist_fault": watchdog_cycles = 80000;
      "bist_trst": watchdog_cycles = 120000;
      "model_cases": watchdog_cycles = 90000;
      "control_under_load": watchdog_cycles = 20000;
      default: watchdog_cycles = 80000;
    endcase

    power_up();
    case (test_name)
      "workload": run_workload();
      "latency_after_miss": run_latency_after_miss();
      "misses": run_misses();
      "control": run_control();
      "resets": run_resets();
      "reset_ops": run_reset_ops();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "bist_trst": run_bist_trst();
      "random": run_random();
      "control_under_load": run_control_under_load();
      "model_cases": begin
        run_merge_two_ahead();
        run_held_entry();
        run_queue_fill();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
