// Zero-delay model of the kit's integrated clock gate with test enable, which has no Liberty function.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable_latched;

  // The latch is open while the clock is low and holds its value through the high phase.
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
