// Integrated clock gate cell wrapper.
module dtu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
