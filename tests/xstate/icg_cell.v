module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  // An unknown enable gives no pulse. A pulse on X would let the flops behind the gate take their reset
  // through the simulator's optimism, and hide a gate that is off during reset.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
