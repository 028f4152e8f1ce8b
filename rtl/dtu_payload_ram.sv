// Payload beat store of eight two-clock register-file macros, written on rx and read on core.
module dtu_payload_ram (
  input  logic         wclk,
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [511:0] write_data,
  input  logic         rclk,
  input  logic         read_enable,
  input  logic [6:0]   read_addr,
  output logic [511:0] read_data
);

  for (genvar m = 0; m < 8; m++) begin : g_macro
    fakeregfile_128x64 u_ram (
      .wclk      (wclk),
      .wen_in    (write_enable),
      .waddr_in  (write_addr),
      .wdata_in  (write_data[64*m +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rclk),
      .ren_in    (read_enable),
      .raddr_in  (read_addr),
      .rdata_out (read_data[64*m +: 64])
    );
  end

endmodule
