// Channel register stage, southbound
module return_stage #(
  parameter int SLICES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [SLICES-1:0]    mreq_valid_in,
  input  logic [35*SLICES-1:0] mreq_addr_in,
  input  logic [3*SLICES-1:0]  mreq_id_in,
  input  logic [SLICES-1:0]    bc_done_in,
  input  logic [SLICES-1:0]    fp_ready_in,
  input  logic [SLICES-1:0]    bist_done_in,
  input  logic [9*SLICES-1:0]  bist_fail_in,
  output logic [SLICES-1:0]    mreq_valid_out,
  output logic [35*SLICES-1:0] mreq_addr_out,
  output logic [3*SLICES-1:0]  mreq_id_out,
  output logic [SLICES-1:0]    bc_done_out,
  output logic [SLICES-1:0]    fp_ready_out,
  output logic [SLICES-1:0]    bist_done_out,
  output logic [9*SLICES-1:0]  bist_fail_out
);

  // The stage's own reset register. It sits in the stage's channel, so that the column-wide
  // reset net has one load for each stage instead of one for each of its registers: in the
  // placed top of 250cef9's flow with stage registers in their channels, that net's buffer tree
  // missed setup by 177 ps (run top-stages-1). Every stage leaves reset one cycle later than before.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Register the flags
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mreq_valid_out <= '0;
      bc_done_out <= '0;
      fp_ready_out <= '0;
      bist_done_out <= '0;
      bist_fail_out <= '0;
    end else begin
      mreq_valid_out <= mreq_valid_in;
      bc_done_out <= bc_done_in;
      fp_ready_out <= fp_ready_in;
      bist_done_out <= bist_done_in;
      bist_fail_out <= bist_fail_in;
    end
  end

  // Register the request words, qualified by their valid bits
  always_ff @(posedge clk) begin
    mreq_addr_out <= mreq_addr_in;
    mreq_id_out <= mreq_id_in;
  end

endmodule
