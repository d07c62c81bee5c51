// Behavioural ICGx1_ASAP7_75t_L for Icarus, which cannot read the kit's cell models
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  // An unknown enable passes no edge. Icarus would take a rise to an unknown clock as an edge, and the registers behind the gate would load as if the enable were known.
  assign GCLK = CLK & (enable_latch === 1'b1);

  // A bench can count unknown enables by defining ICG_UNKNOWN_ENABLE as a task of its own
`ifdef ICG_UNKNOWN_ENABLE
  always @(posedge CLK)
    if (enable_latch !== 1'b0 && enable_latch !== 1'b1)
      `ICG_UNKNOWN_ENABLE;
`endif
endmodule

// The SLVT clock gate has the same function; the clock-tree stage swaps some gates to it for speed.
module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
