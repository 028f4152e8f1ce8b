module fakeram7_64x256 (
  input              clk,
  output reg [255:0] rd_out,
  input              we_in,
  input              ce_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in
);

  reg [255:0] array [0:63];

  // ONE PORT, READ BEFORE WRITE
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        array[addr_in] <= wd_in;
      end
      rd_out <= array[addr_in];
    end
  end

endmodule
