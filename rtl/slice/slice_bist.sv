// Slice memory BIST engine
module slice_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         active,
  output logic         mem_ce_desc,
  output logic         mem_ce_bank,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_data,
  input  logic [255:0] desc_rdata,
  input  logic [511:0] bank_rdata,
  output logic         bist_done,
  output logic [8:0]   bist_fail,
  output logic         clear_request
);

  // March C- elements (1 and 2 ascend)
  localparam logic [2:0] ELEMENT_W0         = 3'd0;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0         = 3'd5;

  logic       active_q;
  logic       clear_q;
  logic       op_valid_q;
  logic       op_desc_q;
  logic       op_write_q;
  logic       op_data_q;
  logic [7:0] op_addr_q;
  logic [2:0] element_q;
  logic       check_bank_q;
  logic       check_desc_q;
  logic       expect_q;
  logic       finish_q;
  logic       done_q;
  logic [8:0] fail_q;

  logic       descending;
  logic       last_address;
  logic       paired_read;
  logic       last_op;
  logic [2:0] next_element;
  logic [7:0] next_addr;
  logic       next_write;
  logic       next_data;
  logic [7:0] bank_mismatch;
  logic       desc_mismatch;

  // Step through the March sequence
  always_comb begin
    descending = (element_q == ELEMENT_DOWN_R0_W1) || (element_q == ELEMENT_DOWN_R1_W0);
    last_address = descending ? (op_addr_q == 8'h00) : (op_addr_q == 8'hff);
    paired_read = (element_q != ELEMENT_W0) && (element_q != ELEMENT_R0) && !op_write_q;
    last_op = (element_q == ELEMENT_R0) && last_address;
    next_element = element_q;
    next_addr = op_addr_q;
    next_write = 1'b0;
    if (paired_read) begin
      next_write = 1'b1;
    end else if (last_address) begin
      next_element = element_q + 3'd1;
      next_addr = ((next_element == ELEMENT_DOWN_R0_W1) || (next_element == ELEMENT_DOWN_R1_W0)) ? 8'hff : 8'h00;
    end else begin
      next_addr = descending ? op_addr_q - 8'd1 : op_addr_q + 8'd1;
      next_write = (element_q == ELEMENT_W0);
    end
    next_data = next_write ? next_element[0] : !next_element[0];
  end

  // Issue one macro operation per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_desc_q <= 1'b0;
      op_write_q <= 1'b0;
      op_data_q <= 1'b0;
      op_addr_q <= 8'h00;
      element_q <= ELEMENT_W0;
    end else if (bist_mode && bist_start) begin
      op_valid_q <= 1'b1;
      op_desc_q <= 1'b1;
      op_write_q <= 1'b1;
      op_data_q <= 1'b0;
      op_addr_q <= 8'h00;
      element_q <= ELEMENT_W0;
    end else if (!bist_mode || last_op) begin
      op_valid_q <= 1'b0;
      op_desc_q <= 1'b0;
      op_write_q <= 1'b0;
    end else if (op_valid_q) begin
      op_desc_q <= (next_addr[7:6] == 2'b00);
      op_write_q <= next_write;
      op_data_q <= next_data;
      op_addr_q <= next_addr;
      element_q <= next_element;
    end
  end

  // Track ownership and request the clear when BIST mode ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= bist_mode;
      clear_q <= active_q && !bist_mode;
    end
  end

  // Compare read data one cycle after the read
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_mismatch[b] = |(bank_rdata[64*b +: 64] ^ {64{expect_q}});
    end
    desc_mismatch = |(desc_rdata ^ {256{expect_q}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      check_bank_q <= 1'b0;
      check_desc_q <= 1'b0;
      expect_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      check_bank_q <= op_valid_q && !op_write_q;
      check_desc_q <= op_desc_q && !op_write_q;
      expect_q <= op_data_q;
      finish_q <= op_valid_q && bist_mode && last_op;
    end
  end

  // Keep sticky flags until the next start
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      done_q <= 1'b0;
      fail_q <= 9'h000;
    end else begin
      done_q <= done_q || finish_q;
      fail_q[0] <= fail_q[0] || (check_desc_q && desc_mismatch);
      fail_q[8:1] <= fail_q[8:1] | ({8{check_bank_q}} & bank_mismatch);
    end
  end

  assign active = active_q;
  assign clear_request = clear_q;
  assign mem_ce_desc = op_desc_q;
  assign mem_ce_bank = op_valid_q;
  assign mem_we = op_write_q;
  assign mem_addr = op_addr_q;
  assign mem_data = op_data_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
