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

  logic        load;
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

  // Load the request register when it is empty or L2 takes it
  assign load = !req_valid_q || l2_req_ready;

  always_comb begin
    pop = 8'h00;
    pop[winner] = load && found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_addr_q <= 35'd0;
      req_id_q <= 6'd0;
      last_q <= 3'd7;
    end else if (load && found) begin
      req_valid_q <= 1'b1;
      req_addr_q <= head_addr[winner];
      req_id_q <= {winner, head_id[winner]};
      last_q <= winner;
    end else if (load) begin
      req_valid_q <= 1'b0;
      req_addr_q <= 35'd0;
      req_id_q <= 6'd0;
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
