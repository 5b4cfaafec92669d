// ASAP7 sequential cells for gate-level runs

// The kit's models update their outputs through UDPs in the active region, so with a zero-delay
// clock tree a flop deep in the tree samples its neighbour's new value. These models update in the
// nonblocking region instead, like the RTL, and keep the kit's pin names. The library script
// renames them for the L and SL flavours.

// Plain flops
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(negedge CLK) Q <= D;
endmodule

// Set and reset flop. SETN wins when both are low, as in the kit's altos_dff_sr_0.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// Scan flops
module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Latches, DHL open while CLK is high and DLL while it is low
module DHLx1_ASAP7_75t_R (output reg Q, input D, CLK);
  always @* if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, CLK);
  always @* if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, CLK);
  always @* if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, CLK);
  always @* if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, CLK);
  always @* if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, CLK);
  always @* if (!CLK) Q = D;
endmodule

// Clock gates, the latch open while CLK is low
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open_q;
  always @* if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
