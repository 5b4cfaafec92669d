// Bharal-TLB unit top level
module bharal_tlb (
  input  logic          clk,
  input  logic          ctl_clk,
  input  logic          tck,
  input  logic          rst_n,
  input  logic          axil_aresetn,
  input  logic          trst_n,

  input  logic [7:0]    fp_valid,
  output logic [7:0]    fp_ready,
  input  logic [511:0]  fp_data,
  output logic [7:0]    res_valid,
  output logic [1695:0] res_data,

  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [34:0]   l2_req_addr,
  output logic [5:0]    l2_req_id,
  input  logic          l2_rsp_valid,
  input  logic [5:0]    l2_rsp_id,
  input  logic [255:0]  l2_rsp_data,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [7:0]    axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [7:0]    axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  input  logic [67:0]   scan_in,
  output logic [67:0]   scan_out
);

  logic         core_reset_sync_n;
  logic         core_reset_q;
  logic         column_reset_q;
  logic         control_reset_sync_n;
  logic         control_reset_q;

  logic         test_mode;
  logic         scan_en;
  logic         bist_request;
  logic         bist_request_sync;
  logic         bist_start_toggle;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done_all;
  logic [71:0]  bist_fail_all;

  logic         command_request;
  logic         command_commit;
  logic [5:0]   command_volume;
  logic [255:0] staged_descriptor;
  logic         command_ack;
  logic         sequencer_busy;
  logic         core_ready;

  logic         header_valid;
  logic [1:0]   header_op;
  logic [5:0]   header_volume;
  logic         header_seq;
  logic [255:0] commit_data;
  logic         header_sent;

  logic [7:0]   bus_valid;
  logic [1:0]   bus_op;
  logic [2:0]   bus_id;
  logic [5:0]   bus_vol;
  logic         bus_seq;
  logic [255:0] bus_data;
  logic [7:0]   credit;

  logic [5:0]   stage1_valid;
  logic [1:0]   stage1_op;
  logic [2:0]   stage1_id;
  logic [5:0]   stage1_vol;
  logic         stage1_seq;
  logic [255:0] stage1_data;
  logic [5:0]   stage1_credit;
  logic         stage1_bist_mode;
  logic         stage1_bist_start;

  logic [3:0]   stage2_valid;
  logic [1:0]   stage2_op;
  logic [2:0]   stage2_id;
  logic [5:0]   stage2_vol;
  logic         stage2_seq;
  logic [255:0] stage2_data;
  logic [3:0]   stage2_credit;
  logic         stage2_bist_mode;
  logic         stage2_bist_start;

  logic [1:0]   stage3_valid;
  logic [1:0]   stage3_op;
  logic [2:0]   stage3_id;
  logic [5:0]   stage3_vol;
  logic         stage3_seq;
  logic [255:0] stage3_data;
  logic [1:0]   stage3_credit;
  logic         stage3_bist_mode;
  logic         stage3_bist_start;

  logic [7:0]   slice_mreq_valid;
  logic [279:0] slice_mreq_addr;
  logic [23:0]  slice_mreq_id;
  logic [7:0]   slice_bc_done;
  logic [7:0]   slice_bist_done;
  logic [71:0]  slice_bist_fail;

  logic [1:0]   return1_mreq_valid;
  logic [69:0]  return1_mreq_addr;
  logic [5:0]   return1_mreq_id;
  logic [1:0]   return1_bc_done;
  logic [1:0]   return1_fp_ready;
  logic [1:0]   return1_bist_done;
  logic [17:0]  return1_bist_fail;

  logic [1:0]   return3_mreq_valid;
  logic [69:0]  return3_mreq_addr;
  logic [5:0]   return3_mreq_id;
  logic [1:0]   return3_bc_done;
  logic [1:0]   return3_fp_ready;
  logic [1:0]   return3_bist_done;
  logic [17:0]  return3_bist_fail;

  logic [7:0]   arbiter_mreq_valid;
  logic [279:0] arbiter_mreq_addr;
  logic [23:0]  arbiter_mreq_id;
  logic [7:0]   sampled_bc_done;
  logic [7:0]   sampled_fp_ready;
  logic [7:0]   sampled_bist_done;
  logic [71:0]  sampled_bist_fail;

  // Synchronize the core reset, then register it in the south strip for the
  // top and slices 0 and 1, and again in the middle of the column for slices
  // 2 to 7. The second register is fed from the first so that synthesis
  // cannot merge the two, and slices 2 to 7 leave reset one cycle later.
  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset_sync_n;
    column_reset_q <= core_reset_q;
  end

  // Synchronize the control port reset
  sync_cell u_control_reset_sync (
    .clk (ctl_clk),
    .d   (axil_aresetn),
    .q   (control_reset_sync_n)
  );

  always_ff @(posedge ctl_clk) begin
    control_reset_q <= control_reset_sync_n;
  end

  // Test access
  jtag_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (bist_done_all),
    .bist_fail         (bist_fail_all)
  );

  bist_control u_bist_control (
    .clk               (clk),
    .rst_n             (core_reset_q),
    .bist_request      (bist_request),
    .bist_start_toggle (bist_start_toggle),
    .sequencer_busy    (sequencer_busy),
    .slice_done        (sampled_bist_done),
    .slice_fail        (sampled_bist_fail),
    .request_sync      (bist_request_sync),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_done         (bist_done_all),
    .bist_fail         (bist_fail_all)
  );

  // Control port and operation sequencer
  control_port u_control_port (
    .ctl_clk           (ctl_clk),
    .rst_n             (control_reset_q),
    .port_reset_n      (axil_aresetn),
    .test_mode         (test_mode),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .command_request   (command_request),
    .command_commit    (command_commit),
    .command_volume    (command_volume),
    .staged_descriptor (staged_descriptor),
    .command_ack       (command_ack),
    .sequencer_busy    (sequencer_busy),
    .core_ready        (core_ready),
    .core_reset        (!core_reset_q)
  );

  op_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_reset_q),
    .test_mode         (test_mode),
    .command_request   (command_request),
    .command_commit    (command_commit),
    .command_volume    (command_volume),
    .staged_descriptor (staged_descriptor),
    .command_ack       (command_ack),
    .busy              (sequencer_busy),
    .core_ready        (core_ready),
    .slice_done        (sampled_bc_done),
    .slice_ready       (sampled_fp_ready),
    .bist_request      (bist_request_sync),
    .bist_mode         (bist_mode),
    .header_valid      (header_valid),
    .header_op         (header_op),
    .header_volume     (header_volume),
    .header_seq        (header_seq),
    .commit_data       (commit_data),
    .header_sent       (header_sent)
  );

  // Broadcast bus and miss arbiter
  broadcast_bus u_broadcast (
    .clk               (clk),
    .rst_n             (core_reset_q),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_data       (l2_rsp_data),
    .header_valid      (header_valid),
    .header_op         (header_op),
    .header_volume     (header_volume),
    .header_seq        (header_seq),
    .commit_data       (commit_data),
    .header_sent       (header_sent),
    .bc_valid          (bus_valid),
    .bc_op             (bus_op),
    .bc_id             (bus_id),
    .bc_vol            (bus_vol),
    .bc_seq            (bus_seq),
    .bc_data           (bus_data)
  );

  miss_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (core_reset_q),
    .test_mode         (test_mode),
    .mreq_valid        (arbiter_mreq_valid),
    .mreq_addr         (arbiter_mreq_addr),
    .mreq_id           (arbiter_mreq_id),
    .mreq_credit       (credit),
    .hold_requests     (header_valid),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id)
  );

  // Channel registers north of slices 1, 3 and 5. A register drives at most
  // two slices, because the slice's south inputs leave the top only about
  // 360 ps of the cycle, some 200 um of wire.
  bus_stage #(
    .SLICES (6)
  ) u_bus_stage1 (
    .clk             (clk),
    .rst_n           (core_reset_q),
    .bc_valid_in     (bus_valid[7:2]),
    .bc_op_in        (bus_op),
    .bc_id_in        (bus_id),
    .bc_vol_in       (bus_vol),
    .bc_seq_in       (bus_seq),
    .bc_data_in      (bus_data),
    .mreq_credit_in  (credit[7:2]),
    .bist_mode_in    (bist_mode),
    .bist_start_in   (bist_start),
    .bc_valid_out    (stage1_valid),
    .bc_op_out       (stage1_op),
    .bc_id_out       (stage1_id),
    .bc_vol_out      (stage1_vol),
    .bc_seq_out      (stage1_seq),
    .bc_data_out     (stage1_data),
    .mreq_credit_out (stage1_credit),
    .bist_mode_out   (stage1_bist_mode),
    .bist_start_out  (stage1_bist_start)
  );

  bus_stage #(
    .SLICES (4)
  ) u_bus_stage2 (
    .clk             (clk),
    .rst_n           (column_reset_q),
    .bc_valid_in     (stage1_valid[5:2]),
    .bc_op_in        (stage1_op),
    .bc_id_in        (stage1_id),
    .bc_vol_in       (stage1_vol),
    .bc_seq_in       (stage1_seq),
    .bc_data_in      (stage1_data),
    .mreq_credit_in  (stage1_credit[5:2]),
    .bist_mode_in    (stage1_bist_mode),
    .bist_start_in   (stage1_bist_start),
    .bc_valid_out    (stage2_valid),
    .bc_op_out       (stage2_op),
    .bc_id_out       (stage2_id),
    .bc_vol_out      (stage2_vol),
    .bc_seq_out      (stage2_seq),
    .bc_data_out     (stage2_data),
    .mreq_credit_out (stage2_credit),
    .bist_mode_out   (stage2_bist_mode),
    .bist_start_out  (stage2_bist_start)
  );

  bus_stage #(
    .SLICES (2)
  ) u_bus_stage3 (
    .clk             (clk),
    .rst_n           (column_reset_q),
    .bc_valid_in     (stage2_valid[3:2]),
    .bc_op_in        (stage2_op),
    .bc_id_in        (stage2_id),
    .bc_vol_in       (stage2_vol),
    .bc_seq_in       (stage2_seq),
    .bc_data_in      (stage2_data),
    .mreq_credit_in  (stage2_credit[3:2]),
    .bist_mode_in    (stage2_bist_mode),
    .bist_start_in   (stage2_bist_start),
    .bc_valid_out    (stage3_valid),
    .bc_op_out       (stage3_op),
    .bc_id_out       (stage3_id),
    .bc_vol_out      (stage3_vol),
    .bc_seq_out      (stage3_seq),
    .bc_data_out     (stage3_data),
    .mreq_credit_out (stage3_credit),
    .bist_mode_out   (stage3_bist_mode),
    .bist_start_out  (stage3_bist_start)
  );

  // Return registers for slices 2 and 3, and for slices 6 and 7 and then 4 to
  // 7. fp_ready leaves a slice on its west edge, so slices 2 and 3 need their
  // own register on the way south.
  return_stage #(
    .SLICES (2)
  ) u_return_stage1 (
    .clk            (clk),
    .rst_n          (column_reset_q),
    .mreq_valid_in  (slice_mreq_valid[3:2]),
    .mreq_addr_in   (slice_mreq_addr[139:70]),
    .mreq_id_in     (slice_mreq_id[11:6]),
    .bc_done_in     (slice_bc_done[3:2]),
    .fp_ready_in    (fp_ready[3:2]),
    .bist_done_in   (slice_bist_done[3:2]),
    .bist_fail_in   (slice_bist_fail[35:18]),
    .mreq_valid_out (return1_mreq_valid),
    .mreq_addr_out  (return1_mreq_addr),
    .mreq_id_out    (return1_mreq_id),
    .bc_done_out    (return1_bc_done),
    .fp_ready_out   (return1_fp_ready),
    .bist_done_out  (return1_bist_done),
    .bist_fail_out  (return1_bist_fail)
  );

  return_stage #(
    .SLICES (2)
  ) u_return_stage3 (
    .clk            (clk),
    .rst_n          (column_reset_q),
    .mreq_valid_in  (slice_mreq_valid[7:6]),
    .mreq_addr_in   (slice_mreq_addr[279:210]),
    .mreq_id_in     (slice_mreq_id[23:18]),
    .bc_done_in     (slice_bc_done[7:6]),
    .fp_ready_in    (fp_ready[7:6]),
    .bist_done_in   (slice_bist_done[7:6]),
    .bist_fail_in   (slice_bist_fail[71:54]),
    .mreq_valid_out (return3_mreq_valid),
    .mreq_addr_out  (return3_mreq_addr),
    .mreq_id_out    (return3_mreq_id),
    .bc_done_out    (return3_bc_done),
    .fp_ready_out   (return3_fp_ready),
    .bist_done_out  (return3_bist_done),
    .bist_fail_out  (return3_bist_fail)
  );

  return_stage #(
    .SLICES (4)
  ) u_return_stage2 (
    .clk            (clk),
    .rst_n          (column_reset_q),
    .mreq_valid_in  ({return3_mreq_valid, slice_mreq_valid[5:4]}),
    .mreq_addr_in   ({return3_mreq_addr, slice_mreq_addr[209:140]}),
    .mreq_id_in     ({return3_mreq_id, slice_mreq_id[17:12]}),
    .bc_done_in     ({return3_bc_done, slice_bc_done[5:4]}),
    .fp_ready_in    ({return3_fp_ready, fp_ready[5:4]}),
    .bist_done_in   ({return3_bist_done, slice_bist_done[5:4]}),
    .bist_fail_in   ({return3_bist_fail, slice_bist_fail[53:36]}),
    .mreq_valid_out (arbiter_mreq_valid[7:4]),
    .mreq_addr_out  (arbiter_mreq_addr[279:140]),
    .mreq_id_out    (arbiter_mreq_id[23:12]),
    .bc_done_out    (sampled_bc_done[7:4]),
    .fp_ready_out   (sampled_fp_ready[7:4]),
    .bist_done_out  (sampled_bist_done[7:4]),
    .bist_fail_out  (sampled_bist_fail[71:36])
  );

  // Slices 0 and 1 connect straight to the south strip
  assign arbiter_mreq_valid[3:0] = {return1_mreq_valid, slice_mreq_valid[1:0]};
  assign arbiter_mreq_addr[139:0] = {return1_mreq_addr, slice_mreq_addr[69:0]};
  assign arbiter_mreq_id[11:0] = {return1_mreq_id, slice_mreq_id[5:0]};
  assign sampled_bc_done[3:0] = {return1_bc_done, slice_bc_done[1:0]};
  assign sampled_fp_ready[3:0] = {return1_fp_ready, fp_ready[1:0]};
  assign sampled_bist_done[3:0] = {return1_bist_done, slice_bist_done[1:0]};
  assign sampled_bist_fail[35:0] = {return1_bist_fail, slice_bist_fail[17:0]};

  // Top chains are stitched after placement
  assign scan_out[67:64] = 4'h0;

  // Slices
  tlb_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_reset_q),
    .fp_valid    (fp_valid[0]),
    .fp_ready    (fp_ready[0]),
    .fp_data     (fp_data[63:0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[211:0]),
    .mreq_valid  (slice_mreq_valid[0]),
    .mreq_credit (credit[0]),
    .mreq_addr   (slice_mreq_addr[34:0]),
    .mreq_id     (slice_mreq_id[2:0]),
    .bc_valid    (bus_valid[0]),
    .bc_op       (bus_op),
    .bc_id       (bus_id),
    .bc_vol      (bus_vol),
    .bc_seq      (bus_seq),
    .bc_data     (bus_data),
    .bc_done     (slice_bc_done[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (slice_bist_done[0]),
    .bist_fail   (slice_bist_fail[8:0])
  );

  tlb_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_reset_q),
    .fp_valid    (fp_valid[1]),
    .fp_ready    (fp_ready[1]),
    .fp_data     (fp_data[127:64]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[423:212]),
    .mreq_valid  (slice_mreq_valid[1]),
    .mreq_credit (credit[1]),
    .mreq_addr   (slice_mreq_addr[69:35]),
    .mreq_id     (slice_mreq_id[5:3]),
    .bc_valid    (bus_valid[1]),
    .bc_op       (bus_op),
    .bc_id       (bus_id),
    .bc_vol      (bus_vol),
    .bc_seq      (bus_seq),
    .bc_data     (bus_data),
    .bc_done     (slice_bc_done[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (slice_bist_done[1]),
    .bist_fail   (slice_bist_fail[17:9])
  );

  tlb_slice u_slice2 (
    .clk         (clk),
    .rst_n       (column_reset_q),
    .fp_valid    (fp_valid[2]),
    .fp_ready    (fp_ready[2]),
    .fp_data     (fp_data[191:128]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[635:424]),
    .mreq_valid  (slice_mreq_valid[2]),
    .mreq_credit (stage1_credit[0]),
    .mreq_addr   (slice_mreq_addr[104:70]),
    .mreq_id     (slice_mreq_id[8:6]),
    .bc_valid    (stage1_valid[0]),
    .bc_op       (stage1_op),
    .bc_id       (stage1_id),
    .bc_vol      (stage1_vol),
    .bc_seq      (stage1_seq),
    .bc_data     (stage1_data),
    .bc_done     (slice_bc_done[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .bist_mode   (stage1_bist_mode),
    .bist_start  (stage1_bist_start),
    .bist_done   (slice_bist_done[2]),
    .bist_fail   (slice_bist_fail[26:18])
  );

  tlb_slice u_slice3 (
    .clk         (clk),
    .rst_n       (column_reset_q),
    .fp_valid    (fp_valid[3]),
    .fp_ready    (fp_ready[3]),
    .fp_data     (fp_data[255:192]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[847:636]),
    .mreq_valid  (slice_mreq_valid[3]),
    .mreq_credit (stage1_credit[1]),
    .mreq_addr   (slice_mreq_addr[139:105]),
    .mreq_id     (slice_mreq_id[11:9]),
    .bc_valid    (stage1_valid[1]),
    .bc_op       (stage1_op),
    .bc_id       (stage1_id),
    .bc_vol      (stage1_vol),
    .bc_seq      (stage1_seq),
    .bc_data     (stage1_data),
    .bc_done     (slice_bc_done[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .bist_mode   (stage1_bist_mode),
    .bist_start  (stage1_bist_start),
    .bist_done   (slice_bist_done[3]),
    .bist_fail   (slice_bist_fail[35:27])
  );

  tlb_slice u_slice4 (
    .clk         (clk),
    .rst_n       (column_reset_q),
    .fp_valid    (fp_valid[4]),
    .fp_ready    (fp_ready[4]),
    .fp_data     (fp_data[319:256]),
    .res_valid   (res_valid[4]),
    .res_data    (res_data[1059:848]),
    .mreq_valid  (slice_mreq_valid[4]),
    .mreq_credit (stage2_credit[0]),
    .mreq_addr   (slice_mreq_addr[174:140]),
    .mreq_id     (slice_mreq_id[14:12]),
    .bc_valid    (stage2_valid[0]),
    .bc_op       (stage2_op),
    .bc_id       (stage2_id),
    .bc_vol      (stage2_vol),
    .bc_seq      (stage2_seq),
    .bc_data     (stage2_data),
    .bc_done     (slice_bc_done[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32]),
    .bist_mode   (stage2_bist_mode),
    .bist_start  (stage2_bist_start),
    .bist_done   (slice_bist_done[4]),
    .bist_fail   (slice_bist_fail[44:36])
  );

  tlb_slice u_slice5 (
    .clk         (clk),
    .rst_n       (column_reset_q),
    .fp_valid    (fp_valid[5]),
    .fp_ready    (fp_ready[5]),
    .fp_data     (fp_data[383:320]),
    .res_valid   (res_valid[5]),
    .res_data    (res_data[1271:1060]),
    .mreq_valid  (slice_mreq_valid[5]),
    .mreq_credit (stage2_credit[1]),
    .mreq_addr   (slice_mreq_addr[209:175]),
    .mreq_id     (slice_mreq_id[17:15]),
    .bc_valid    (stage2_valid[1]),
    .bc_op       (stage2_op),
    .bc_id       (stage2_id),
    .bc_vol      (stage2_vol),
    .bc_seq      (stage2_seq),
    .bc_data     (stage2_data),
    .bc_done     (slice_bc_done[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40]),
    .bist_mode   (stage2_bist_mode),
    .bist_start  (stage2_bist_start),
    .bist_done   (slice_bist_done[5]),
    .bist_fail   (slice_bist_fail[53:45])
  );

  tlb_slice u_slice6 (
    .clk         (clk),
    .rst_n       (column_reset_q),
    .fp_valid    (fp_valid[6]),
    .fp_ready    (fp_ready[6]),
    .fp_data     (fp_data[447:384]),
    .res_valid   (res_valid[6]),
    .res_data    (res_data[1483:1272]),
    .mreq_valid  (slice_mreq_valid[6]),
    .mreq_credit (stage3_credit[0]),
    .mreq_addr   (slice_mreq_addr[244:210]),
    .mreq_id     (slice_mreq_id[20:18]),
    .bc_valid    (stage3_valid[0]),
    .bc_op       (stage3_op),
    .bc_id       (stage3_id),
    .bc_vol      (stage3_vol),
    .bc_seq      (stage3_seq),
    .bc_data     (stage3_data),
    .bc_done     (slice_bc_done[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[55:48]),
    .scan_out    (scan_out[55:48]),
    .bist_mode   (stage3_bist_mode),
    .bist_start  (stage3_bist_start),
    .bist_done   (slice_bist_done[6]),
    .bist_fail   (slice_bist_fail[62:54])
  );

  tlb_slice u_slice7 (
    .clk         (clk),
    .rst_n       (column_reset_q),
    .fp_valid    (fp_valid[7]),
    .fp_ready    (fp_ready[7]),
    .fp_data     (fp_data[511:448]),
    .res_valid   (res_valid[7]),
    .res_data    (res_data[1695:1484]),
    .mreq_valid  (slice_mreq_valid[7]),
    .mreq_credit (stage3_credit[1]),
    .mreq_addr   (slice_mreq_addr[279:245]),
    .mreq_id     (slice_mreq_id[23:21]),
    .bc_valid    (stage3_valid[1]),
    .bc_op       (stage3_op),
    .bc_id       (stage3_id),
    .bc_vol      (stage3_vol),
    .bc_seq      (stage3_seq),
    .bc_data     (stage3_data),
    .bc_done     (slice_bc_done[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:56]),
    .scan_out    (scan_out[63:56]),
    .bist_mode   (stage3_bist_mode),
    .bist_start  (stage3_bist_start),
    .bist_done   (slice_bist_done[7]),
    .bist_fail   (slice_bist_fail[71:63])
  );

endmodule
