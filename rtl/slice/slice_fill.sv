// Fill and descriptor write data path
module slice_fill
  import tlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        bc_valid,
  input  logic [1:0]                  bc_op,
  input  logic [ID_BITS-1:0]          bc_id,
  input  logic [VOL_BITS-1:0]         bc_vol,
  input  logic [LINE_BITS-1:0]        bc_data,

  output logic [ID_BITS-1:0]          query_id,
  input  logic [KEY_BITS-1:0]         query_key,

  output logic                        fill_now,
  output logic [ID_BITS-1:0]          fill_id,
  output logic [SET_BITS-1:0]         fill_index,
  output logic [BANK_TAG_BITS-1:0]    fill_tag,
  output logic [BANKS*SLOT_BITS-1:0]  fill_line,

  output logic                        queue_fill_now,
  output logic [ID_BITS-1:0]          queue_fill_id,
  output logic [BANKS*SLOT_BITS-1:0]  queue_fill_line,

  output logic                        write_now,
  output logic [DESC_ADDR_BITS-1:0]   write_addr,
  output logic [DESC_BITS-1:0]        write_data
);

  localparam int DELAY = 4;

  logic [DELAY-1:0]    header_valid;
  logic [DELAY-1:0]    header_write;
  logic [VOL_BITS-1:0] header_code [DELAY];
  logic [VOL_BITS-1:0] now_code;
  logic [LINE_BITS-1:0] data;

  // Delay fill and descriptor write headers until their data arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= '0;
      header_write <= '0;
    end else begin
      header_valid <= {header_valid[DELAY-2:0], bc_valid & (bc_op == OP_FILL || bc_op == OP_WRITE)};
      header_write <= {header_write[DELAY-2:0], bc_op == OP_WRITE};
    end
  end

  always_ff @(posedge clk) begin
    header_code[0] <= (bc_op == OP_WRITE) ? bc_vol : VOL_BITS'(bc_id);
    for (int i = 1; i < DELAY; i++) begin
      header_code[i] <= header_code[i-1];
    end
  end

  // Look up the slab's set and tag one cycle ahead of the bank write
  assign query_id = header_code[DELAY-1][ID_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_now <= 1'b0;
      write_now <= 1'b0;
    end else begin
      fill_now <= header_valid[DELAY-1] & ~header_write[DELAY-1];
      write_now <= header_valid[DELAY-1] & header_write[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    now_code <= header_code[DELAY-1];
    fill_index <= set_index(query_key);
    fill_tag <= bank_tag(query_key);
  end

  // Capture the line only when a header expects it, so other slices' fills do not toggle it
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (header_valid[DELAY-1]),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= bc_data;
  end

  assign fill_id = now_code[ID_BITS-1:0];
  assign write_addr = now_code;
  assign write_data = data;

  // Report a page that is not resident as page 0
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic resident;
      resident = data[LINE_ENTRY_BITS * b + PAGE_BITS];
      fill_line[SLOT_BITS * b +: SLOT_BITS] = {resident, resident ? data[LINE_ENTRY_BITS * b +: PAGE_BITS] : {PAGE_BITS{1'b0}}};
    end
  end

  // Keep the line two more cycles for the replay queue, which takes it while the header's bubble passes the order stage
  localparam int LATE = 2;

  logic [LATE-1:0]                     late_valid;
  logic [ID_BITS-1:0]                  late_id [LATE];
  logic [(LATE+1)*BANKS*SLOT_BITS-1:0] late_lines;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[LATE-2:0], fill_now};
    end
  end

  always_ff @(posedge clk) begin
    late_id[0] <= fill_id;
    for (int i = 1; i < LATE; i++) begin
      late_id[i] <= late_id[i-1];
    end
  end

  logic [LATE-1:0] stage_valid;

  assign stage_valid = {late_valid[LATE-2:0], fill_now};
  assign late_lines[BANKS*SLOT_BITS-1:0] = fill_line;

  for (genvar i = 0; i < LATE; i++) begin : g_late
    logic                       late_clk;
    logic [BANKS*SLOT_BITS-1:0] line_q;

    clock_gate u_late_gate (
      .clk         (clk),
      .enable      (stage_valid[i]),
      .test_enable (test_mode),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
      line_q <= late_lines[BANKS * SLOT_BITS * i +: BANKS * SLOT_BITS];
    end

    assign late_lines[BANKS * SLOT_BITS * (i + 1) +: BANKS * SLOT_BITS] = line_q;
  end

  assign queue_fill_now = late_valid[LATE-1];
  assign queue_fill_id = late_id[LATE-1];
  assign queue_fill_line = late_lines[BANKS * SLOT_BITS * LATE +: BANKS * SLOT_BITS];

endmodule
