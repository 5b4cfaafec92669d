// BIST mode and status control
module bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_request,
  input  logic        bist_start_toggle,
  input  logic        sequencer_busy,
  input  logic [7:0]  slice_done,
  input  logic [71:0] slice_fail,
  output logic        request_sync,
  output logic        bist_mode,
  output logic        bist_start,
  output logic        bist_done,
  output logic [71:0] bist_fail
);

  logic        toggle_sync;
  logic        toggle_seen_q;
  logic        mode_q;
  logic        start_q;
  logic        done_q;
  logic [71:0] fail_q;

  // Bring the TAP requests into the core domain
  sync_cell u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  sync_cell u_toggle_sync (
    .clk (clk),
    .d   (bist_start_toggle),
    .q   (toggle_sync)
  );

  // Enter BIST mode only between control operations, leave it at once.
  // An operation in flight would otherwise meet the BIST engines in the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= request_sync && (mode_q || !sequencer_busy);
    end
  end

  // Turn the start toggle into one pulse in BIST mode.
  // Reset takes the current toggle, so a core reset never starts a run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen_q <= toggle_sync;
      start_q <= 1'b0;
    end else if (toggle_sync != toggle_seen_q && mode_q) begin
      toggle_seen_q <= toggle_sync;
      start_q <= 1'b1;
    end else if (toggle_sync != toggle_seen_q && !request_sync) begin
      toggle_seen_q <= toggle_sync;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
    end
  end

  // Collect done and fail flags of all slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= &slice_done;
    end
  end

  // Keep the flags of the last run until the next start
  // A core reset clears done alone. The TAP sees done fall two tck edges late and captures
  // the flags behind it, so they must not change before then.
  always_ff @(posedge clk) begin
    if (start_q) begin
      fail_q <= 72'h0;
    end else if (rst_n && &slice_done) begin
      fail_q <= slice_fail;
    end
  end

  assign bist_mode = mode_q;
  assign bist_start = start_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
