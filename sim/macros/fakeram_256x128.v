module fakeram_256x128 (
  input              clk,
  output reg [127:0] rd_out,
  input              we_in,
  input              ce_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in
);

  reg [127:0] array [0:255];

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
