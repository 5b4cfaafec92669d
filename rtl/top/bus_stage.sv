// Channel register stage, northbound
module bus_stage #(
  parameter int SLICES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] bc_valid_in,
  input  logic [1:0]        bc_op_in,
  input  logic [2:0]        bc_id_in,
  input  logic [5:0]        bc_vol_in,
  input  logic              bc_seq_in,
  input  logic [255:0]      bc_data_in,
  input  logic [SLICES-1:0] mreq_credit_in,
  input  logic              bist_mode_in,
  input  logic              bist_start_in,
  output logic [SLICES-1:0] bc_valid_out,
  output logic [1:0]        bc_op_out,
  output logic [2:0]        bc_id_out,
  output logic [5:0]        bc_vol_out,
  output logic              bc_seq_out,
  output logic [255:0]      bc_data_out,
  output logic [SLICES-1:0] mreq_credit_out,
  output logic              bist_mode_out,
  output logic              bist_start_out
);

  // The stage's own reset register. It sits in the stage's channel, so that the column-wide
  // reset net has one load for each stage instead of one for each of its registers: in the
  // placed top of 250cef9's flow with stage registers in their channels, that net's buffer tree
  // missed setup by 177 ps (run top-stages-1). Every stage leaves reset one cycle later than before.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Register the header and strobes
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bc_valid_out <= '0;
      bc_op_out <= 2'd0;
      bc_id_out <= 3'd0;
      bc_vol_out <= 6'd0;
      bc_seq_out <= 1'b0;
      mreq_credit_out <= '0;
      bist_mode_out <= 1'b0;
      bist_start_out <= 1'b0;
    end else begin
      bc_valid_out <= bc_valid_in;
      bc_op_out <= bc_op_in;
      bc_id_out <= bc_id_in;
      bc_vol_out <= bc_vol_in;
      bc_seq_out <= bc_seq_in;
      mreq_credit_out <= mreq_credit_in;
      bist_mode_out <= bist_mode_in;
      bist_start_out <= bist_start_in;
    end
  end

  // Delay the data as its header
  always_ff @(posedge clk) begin
    bc_data_out <= bc_data_in;
  end

endmodule
