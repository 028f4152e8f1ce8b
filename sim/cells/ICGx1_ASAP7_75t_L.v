module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
