// Datatype store of two single-port macros side by side, low half in the first.
module dtu_datatype_ram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   addr,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    fakeram7_64x256 u_ram (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (addr),
      .wd_in   (write_data[256*m +: 256]),
      .rd_out  (read_data[256*m +: 256])
    );
  end

endmodule
