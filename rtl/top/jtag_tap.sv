// JTAG test access port
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        scan_en,
  output logic        bist_request,
  output logic        bist_start_toggle,
  input  logic        bist_done,
  input  logic [71:0] bist_fail
);

  // Controller states, IEEE 1149.1 encoding
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_TEST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_START  = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [31:0] DEVICE_ID      = 32'h1B71B001;
  localparam logic [1:0]  MODE_SHIFT     = 2'b01;
  localparam logic [1:0]  MODE_CAPTURE   = 2'b10;
  localparam logic [1:0]  MODE_BIST      = 2'b11;

  logic [3:0]  state_q;
  logic [3:0]  state_next;

  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] idcode_shift_q;
  logic [1:0]  ctrl_shift_q;
  logic        start_shift_q;
  logic [72:0] status_shift_q;
  logic        bypass_q;
  logic [1:0]  test_ctrl_q;
  logic        test_mode_q;
  logic        scan_en_q;
  logic        bist_mode_q;
  logic        start_toggle_q;
  logic        tdo_q;
  logic        done_sync;
  logic        dr_out;

  // Advance the controller on TMS
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Update the instruction on the falling edge, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Bring BIST done into the TCK domain
  sync_cell u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // Capture and shift the selected data register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift_q <= 32'h0;
      ctrl_shift_q <= 2'b00;
      start_shift_q <= 1'b0;
      status_shift_q <= 73'h0;
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:      idcode_shift_q <= DEVICE_ID;
        IR_TEST_CTRL:   ctrl_shift_q <= test_ctrl_q;
        IR_BIST_START:  start_shift_q <= 1'b0;
        IR_BIST_STATUS: status_shift_q <= {bist_fail & {72{done_sync}}, done_sync};
        default:        bypass_q <= 1'b0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:      idcode_shift_q <= {tdi, idcode_shift_q[31:1]};
        IR_TEST_CTRL:   ctrl_shift_q <= {tdi, ctrl_shift_q[1]};
        IR_BIST_START:  start_shift_q <= tdi;
        IR_BIST_STATUS: status_shift_q <= {tdi, status_shift_q[72:1]};
        default:        bypass_q <= tdi;
      endcase
    end
  end

  // Update the test control register and the start toggle on the falling edge
  // The test controls have flops of their own, decoded from the shifted value. A decode of
  // test_ctrl_q would pulse on a change between 00 and 11, which BIST makes with clk running.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_ctrl_q <= 2'b00;
      test_mode_q <= 1'b0;
      scan_en_q <= 1'b0;
      bist_mode_q <= 1'b0;
      start_toggle_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      test_ctrl_q <= 2'b00;
      test_mode_q <= 1'b0;
      scan_en_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (ir_q == IR_TEST_CTRL) begin
        test_ctrl_q <= ctrl_shift_q;
        test_mode_q <= (ctrl_shift_q == MODE_SHIFT) || (ctrl_shift_q == MODE_CAPTURE);
        scan_en_q <= (ctrl_shift_q == MODE_SHIFT);
        bist_mode_q <= (ctrl_shift_q == MODE_BIST);
      end
      if (ir_q == IR_BIST_START && start_shift_q && test_ctrl_q == MODE_BIST) begin
        start_toggle_q <= !start_toggle_q;
      end
    end
  end

  // Drive TDO on the falling edge
  always_comb begin
    case (ir_q)
      IR_IDCODE:      dr_out = idcode_shift_q[0];
      IR_TEST_CTRL:   dr_out = ctrl_shift_q[0];
      IR_BIST_START:  dr_out = start_shift_q;
      IR_BIST_STATUS: dr_out = status_shift_q[0];
      default:        dr_out = bypass_q;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;
  assign test_mode = test_mode_q;
  assign scan_en = scan_en_q;
  assign bist_request = bist_mode_q;
  assign bist_start_toggle = start_toggle_q;

endmodule
