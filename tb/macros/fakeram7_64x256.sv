// Descriptor macro model
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];
  logic [255:0] stuck_mask = '0;

  int seen_serial = 0;

  // Look up the fault after the bench changes it
  always @(posedge clk) begin
    if (seen_serial != tlb_fault_pkg::fault_serial) begin
      seen_serial <= tlb_fault_pkg::fault_serial;
      stuck_mask <= tlb_fault_pkg::is_faulty($sformatf("%m")) ? (256'd1 << tlb_fault_pkg::fault_bit) : '0;
    end
  end

  // Read the old word during a write, unknown after a cycle with ce low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] & ~stuck_mask;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
