// Broadcast bus head
module broadcast_bus (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l2_rsp_valid,
  input  logic [5:0]   l2_rsp_id,
  input  logic [255:0] l2_rsp_data,

  input  logic         header_valid,
  input  logic [1:0]   header_op,
  input  logic [5:0]   header_volume,
  input  logic         header_seq,
  input  logic [255:0] commit_data,
  output logic         header_sent,

  output logic [7:0]   bc_valid,
  output logic [1:0]   bc_op,
  output logic [2:0]   bc_id,
  output logic [5:0]   bc_vol,
  output logic         bc_seq,
  output logic [255:0] bc_data
);

  logic [7:0]   valid_q;
  logic [1:0]   op_q;
  logic [2:0]   id_q;
  logic [5:0]   volume_q;
  logic         seq_q;
  logic [255:0] delay_q [4];
  logic [255:0] data_q;

  logic         response_valid_q;
  logic [5:0]   response_id_q;
  logic [255:0] response_data_q;

  logic         control;
  logic [7:0]   fill_target;

  // Register the L2 response at the pins, since its valid selects all 256 data bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      response_id_q <= 6'd0;
    end else begin
      response_valid_q <= l2_rsp_valid;
      response_id_q <= l2_rsp_id;
    end
  end

  always_ff @(posedge clk) begin
    response_data_q <= l2_rsp_data;
  end

  // Give a fill the bus ahead of a control header
  assign control = header_valid && !response_valid_q;
  assign header_sent = control;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fill_target[s] = response_valid_q && (response_id_q[5:3] == s[2:0]);
    end
  end

  // Register the header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 8'h00;
      op_q <= 2'd0;
      id_q <= 3'd0;
      volume_q <= 6'd0;
      seq_q <= 1'b0;
    end else begin
      valid_q <= fill_target | {8{control}};
      op_q <= control ? header_op : 2'd0;
      id_q <= response_valid_q ? response_id_q[2:0] : 3'd0;
      volume_q <= control ? header_volume : 6'd0;
      seq_q <= control && header_seq;
    end
  end

  // Delay the data so it leaves four cycles behind its header
  always_ff @(posedge clk) begin
    delay_q[0] <= response_valid_q ? response_data_q : commit_data;
    delay_q[1] <= delay_q[0];
    delay_q[2] <= delay_q[1];
    delay_q[3] <= delay_q[2];
    data_q <= delay_q[3];
  end

  assign bc_valid = valid_q;
  assign bc_op = op_q;
  assign bc_id = id_q;
  assign bc_vol = volume_q;
  assign bc_seq = seq_q;
  assign bc_data = data_q;

endmodule
