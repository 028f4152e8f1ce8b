// Message context store of three register-file macros side by side on the core clock.
module dtu_context_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [4:0]   write_addr,
  input  logic [137:0] write_data,
  input  logic         read_enable,
  input  logic [4:0]   read_addr,
  output logic [137:0] read_data
);

  for (genvar m = 0; m < 3; m++) begin : g_macro
    fakeregfile_32x46 u_ram (
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_addr),
      .wdata_in  (write_data[46*m +: 46]),
      .wmask_in  ({46{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_addr),
      .rdata_out (read_data[46*m +: 46])
    );
  end

endmodule
