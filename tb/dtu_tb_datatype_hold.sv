// A white-box check for tb/run_bench.sh alone: design.json leaves it out, because the sign-off bench
// stays at the ports and also runs on netlists, where the decoder is no longer a module of its own.
//
// The decoder captures a snapshot's datatype lengths and counts once, in DT_CAPTURE, and compares the
// snapshot with them in every CHECK of the packet. The datatype memory keeps its read data on the
// message's entry through the whole packet, because the decoder reads it only in DT_READ and no engine
// read is granted while the decoder runs. The captured fields must therefore equal the read data in
// every later cycle of the packet, which is why capturing them in every cycle changes no port.
module dtu_tb_datatype_hold
  import dtu_pkg::*;
  import dtu_tb_pkg::*;
(
  input logic        core_clk,
  input logic        core_srst_n,
  input logic [2:0]  phase,
  input pkt_type_t   kind,
  input logic [79:0] captured,
  input logic [79:0] read_fields
);

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] DT_CAPTURE = 3'd2;
  localparam logic [2:0] CHECK      = 3'd5;

  bit reset_seen;
  bit captured_now;   // the fields were captured in this packet

  initial begin
    reset_seen = 0;
    captured_now = 0;
  end

  always @(posedge core_clk) begin
    if (captured_now && kind == PKT_SNAPSHOT && phase != IDLE && phase != DT_CAPTURE) begin
      if (phase == CHECK)
        datatype_hold_checks++;
      if (captured != read_fields)
        report_error($sformatf("decoder: the datatype read data moved during a snapshot write, captured %h, now %h",
                               captured, read_fields));
    end
    if (!core_srst_n)
      reset_seen = 1;
    captured_now = reset_seen && core_srst_n && (phase == DT_CAPTURE || (captured_now && phase != IDLE));
  end

endmodule

bind dtu_config_decoder dtu_tb_datatype_hold u_datatype_hold (
  .core_clk    (core_clk),
  .core_srst_n (core_srst_n),
  .phase       (phase),
  .kind        (kind),
  .captured    ({count3, count2, count1, block_length}),
  .read_fields (dt_rdata[79:0])
);
