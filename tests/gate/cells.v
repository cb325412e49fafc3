// The kit's models of these cells are built on UDP tables and on the delayed signals of
// their timing checks, which Verilator leaves undriven. These zero-delay models stand in
// for every drive strength and Vt of each family, and the cell library script renames
// them to the netlist's masters.

// flops
module DFFHQN (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFLQN (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK)
    QN <= ~D;
endmodule

module SDFH (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFL (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// latches
module DHL (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @*
    if (CLK)
      Q = D;
endmodule

module DLL (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @*
    if (!CLK)
      Q = D;
endmodule

// clock gate
module ICG (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// physical cells without pins
module TAPCELL;
endmodule

module FILLER;
endmodule

module DECAP;
endmodule
