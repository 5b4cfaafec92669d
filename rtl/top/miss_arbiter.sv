// Miss arbiter and L2 request port
module miss_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [7:0]   mreq_valid,
  input  logic [279:0] mreq_addr,
  input  logic [23:0]  mreq_id,
  output logic [7:0]   mreq_credit,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [34:0]  l2_req_addr,
  output logic [5:0]   l2_req_id
);

  logic [7:0]  not_empty;
  logic [34:0] head_addr [8];
  logic [2:0]  head_id [8];
  logic [7:0]  pop;
  logic [7:0]  credit_q;
  logic [2:0]  last_q;
  logic        req_valid_q;
  logic [34:0] req_addr_q;
  logic [5:0]  req_id_q;

  logic        skid_valid_q;
  logic [34:0] skid_addr_q;
  logic [5:0]  skid_id_q;

  logic        load;
  logic        new_valid;
  logic [34:0] new_addr;
  logic [5:0]  new_id;
  logic        take;
  logic        found;
  logic [2:0]  winner;
  logic [2:0]  candidate;

  // One buffer per slice
  for (genvar s = 0; s < 8; s++) begin : g_buffer
    request_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode   (test_mode),
      .push      (mreq_valid[s]),
      .push_addr (mreq_addr[35*s +: 35]),
      .push_id   (mreq_id[3*s +: 3]),
      .pop       (pop[s]),
      .not_empty (not_empty[s]),
      .head_addr (head_addr[s]),
      .head_id   (head_id[s])
    );
  end

  // Pick the next slice after the last winner
  always_comb begin
    found = 1'b0;
    winner = 3'd0;
    for (int step = 1; step <= 8; step++) begin
      candidate = last_q + step[2:0];
      if (!found && not_empty[candidate]) begin
        found = 1'b1;
        winner = candidate;
      end
    end
  end

  // Pick a new request only while the skid register is free. l2_req_ready
  // arrives late from the L2 fabric and must reach no arbitration logic.
  assign load = !skid_valid_q;

  always_comb begin
    pop = 8'h00;
    pop[winner] = load && found;
  end

  assign new_valid = load && found;
  assign new_addr = head_addr[winner];
  assign new_id = {winner, head_id[winner]};
  assign take = req_valid_q && l2_req_ready;

  // Move requests through the output and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_addr_q <= 35'd0;
      req_id_q <= 6'd0;
      skid_valid_q <= 1'b0;
      skid_addr_q <= 35'd0;
      skid_id_q <= 6'd0;
      last_q <= 3'd7;
    end else begin
      if (new_valid) begin
        last_q <= winner;
      end
      if (!req_valid_q || take) begin
        if (skid_valid_q) begin
          req_valid_q <= 1'b1;
          req_addr_q <= skid_addr_q;
          req_id_q <= skid_id_q;
          skid_valid_q <= 1'b0;
          skid_addr_q <= 35'd0;
          skid_id_q <= 6'd0;
        end else begin
          req_valid_q <= new_valid;
          req_addr_q <= new_valid ? new_addr : 35'd0;
          req_id_q <= new_valid ? new_id : 6'd0;
        end
      end else if (new_valid) begin
        skid_valid_q <= 1'b1;
        skid_addr_q <= new_addr;
        skid_id_q <= new_id;
      end
    end
  end

  // Return a credit when the request leaves its buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 8'h00;
    end else begin
      credit_q <= pop;
    end
  end

  assign mreq_credit = credit_q;
  assign l2_req_valid = req_valid_q;
  assign l2_req_addr = req_addr_q;
  assign l2_req_id = req_id_q;

endmodule
