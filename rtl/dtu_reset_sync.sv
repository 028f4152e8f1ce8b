// Reset synchronizer giving an asynchronously asserted and a fully synchronous reset.
module dtu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic arst_n,
  output logic srst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // SYNCHRONOUS ASSERTION
  // stage2 falls at any moment, so two flops settle it before it reaches synchronous logic.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // Test mode hands both resets to the pin, so scan controls them directly.
  assign arst_n = test_mode ? rst_pin_n : stage2;
  assign srst_n = test_mode ? rst_pin_n : stage4;

endmodule
