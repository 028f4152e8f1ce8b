module fakeregfile_32x46 (
  input             rclk,
  input             wclk,
  output reg [45:0] rdata_out,
  input             wen_in,
  input             ren_in,
  input      [4:0]  raddr_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] array [0:31];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (wdata_in & wmask_in) | (array[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= array[raddr_in];
    end
  end

endmodule
