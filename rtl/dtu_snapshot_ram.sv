// Snapshot store of four single-port macros, one per snapshot position within a group.
module dtu_snapshot_ram (
  input  logic              clk,
  input  logic [3:0]        chip_enable,
  input  logic [3:0]        write_enable,
  input  logic [3:0][7:0]   addr,
  input  logic [3:0][127:0] write_data,
  output logic [3:0][127:0] read_data
);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    fakeram_256x128 u_ram (
      .clk     (clk),
      .ce_in   (chip_enable[m]),
      .we_in   (write_enable[m]),
      .addr_in (addr[m]),
      .wd_in   (write_data[m]),
      .rd_out  (read_data[m])
    );
  end

endmodule
