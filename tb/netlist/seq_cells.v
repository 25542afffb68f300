`timescale 1ns/10ps

// SCAN FLOPS
// The kit models update QN in the active region, so in a zero-delay netlist a flop behind a clock buffer can
// catch data already launched by the same edge. These models update QN with a nonblocking assignment instead.
module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_SL (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// SYNCHRONIZER FLOPS
// Synchronizer stages other than the last stay plain flops off the scan chains; the routing stage may size them up.
module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx1_ASAP7_75t_SL (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_SL (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

// CLOCK GATES
// Synthesis maps every gate to the x2 cell. The clock tree stage splits the gates into x4 or x8 copies.
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
