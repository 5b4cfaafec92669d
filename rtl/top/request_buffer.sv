// Miss request buffer for one slice
module request_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [34:0] push_addr,
  input  logic [2:0]  push_id,
  input  logic        pop,
  output logic        not_empty,
  output logic [34:0] head_addr,
  output logic [2:0]  head_id
);

  logic [34:0] entry_addr [4];
  logic [2:0]  entry_id [4];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;

  // Store a request; the slice's four credits keep the buffer from overflowing
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [34:0] addr_q;
    logic [2:0]  id_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr_q == 2'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= push_addr;
      id_q <= push_id;
    end

    assign entry_addr[e] = addr_q;
    assign entry_id[e] = id_q;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  assign not_empty = (count_q != 3'd0);
  assign head_addr = entry_addr[read_ptr_q];
  assign head_id = entry_id[read_ptr_q];

endmodule
