// Miss arbiter and L2 request port
module miss_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [7:0]   mreq_valid,
  input  logic [279:0] mreq_addr,
  input  logic [23:0]  mreq_id,
  output logic [7:0]   mreq_credit,

  // The sequencer's control header waits for the bus
  input  logic         hold_requests,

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
  logic [1:0]  slot_valid_q;
  logic [34:0] slot_addr_q [2];
  logic [5:0]  slot_id_q [2];
  logic        read_slot_q;
  logic        write_slot_q;

  logic        load;
  logic        new_valid;
  logic        take;
  logic [1:0]  slot_valid_next;
  logic        read_slot_next;
  logic [1:0]  head_q;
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

  // Queue requests in two output slots. l2_req_ready arrives late from the L2
  // fabric, so it reaches only the slot valid bits and the read pointer. While
  // a control header waits, no new request is loaded: the fills already asked
  // for end, the header takes the first cycle without one, and requests resume
  // once it is sent.
  assign load = !slot_valid_q[write_slot_q] && !hold_requests;

  always_comb begin
    pop = 8'h00;
    pop[winner] = load && found;
  end

  assign new_valid = load && found;
  assign take = slot_valid_q[read_slot_q] && l2_req_ready;

  always_comb begin
    slot_valid_next = slot_valid_q;
    read_slot_next = read_slot_q;
    if (new_valid) begin
      slot_valid_next[write_slot_q] = 1'b1;
    end
    if (take) begin
      slot_valid_next[read_slot_q] = 1'b0;
      read_slot_next = !read_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      read_slot_q <= 1'b0;
      write_slot_q <= 1'b0;
      head_q <= 2'b00;
      last_q <= 3'd7;
    end else begin
      slot_valid_q <= slot_valid_next;
      read_slot_q <= read_slot_next;
      head_q[0] <= slot_valid_next[0] && !read_slot_next;
      head_q[1] <= slot_valid_next[1] && read_slot_next;
      if (new_valid) begin
        write_slot_q <= !write_slot_q;
        last_q <= winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      slot_addr_q[write_slot_q] <= head_addr[winner];
      slot_id_q[write_slot_q] <= {winner, head_id[winner]};
    end
  end

  // Drive the port from the head slot, 0 while it is empty. A one-hot head
  // flag per slot keeps the output to one gate behind the registers.
  assign l2_req_valid = |head_q;
  assign l2_req_addr = ({35{head_q[0]}} & slot_addr_q[0]) | ({35{head_q[1]}} & slot_addr_q[1]);
  assign l2_req_id = ({6{head_q[0]}} & slot_id_q[0]) | ({6{head_q[1]}} & slot_id_q[1]);

  // Return a credit when the request leaves its buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 8'h00;
    end else begin
      credit_q <= pop;
    end
  end

  assign mreq_credit = credit_q;

endmodule
