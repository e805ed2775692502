// sequential cells of the kit without its UDP tables, which Verilator does not read
module DFFHQNx1_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFLQNx1_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_L (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQx4_ASAP7_75t_L (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule

module SDFHx1_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx1_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx2_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx3_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx4_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
endmodule

module DHLx1_ASAP7_75t_L (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_L (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_L (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_L (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_L (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_L (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

// the enable latch is open while CLK is low, so a gated clock stays low for the
// whole cycle and the tree below a closed gate does not toggle
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
