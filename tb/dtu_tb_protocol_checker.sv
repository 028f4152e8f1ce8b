module dtu_tb_protocol_checker (
  input logic         rx_clk,
  input logic         rx_rst_n,
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [511:0] rx_tdata,
  input logic [63:0]  rx_tkeep,
  input logic [63:0]  rx_tuser,
  input logic         rx_tlast,
  input logic         rx_tvalid,
  input logic         rx_tready,
  input logic [3:0]   host_awid,
  input logic [63:0]  host_awaddr,
  input logic [7:0]   host_awlen,
  input logic [2:0]   host_awsize,
  input logic [1:0]   host_awburst,
  input logic         host_awvalid,
  input logic         host_awready,
  input logic [511:0] host_wdata,
  input logic [63:0]  host_wstrb,
  input logic         host_wlast,
  input logic         host_wvalid,
  input logic         host_wready,
  input logic [3:0]   host_bid,
  input logic [1:0]   host_bresp,
  input logic         host_bvalid,
  input logic         host_bready,
  input logic [127:0] cpl_data,
  input logic         cpl_valid,
  input logic         cpl_ready
);
  import dtu_tb_pkg::*;

  // Reset releases through a two-flop synchronizer, so the first two edges after the pin
  // rises still count as reset.
  localparam int RELEASE_EDGES = 2;
  localparam int BREADY_EDGES = 8;

  int  rx_high_edges;
  int  core_high_edges;
  int  core_low_rx_edges;
  bit  rx_reset_before;
  bit  core_reset_before_rx;
  bit  core_reset_before;
  bit  bready_reported;

  bit           rx_waiting;
  logic [640:0] rx_held;
  bit           aw_waiting;
  logic [80:0]  aw_held;
  bit           w_waiting;
  logic [576:0] w_held;
  bit           b_waiting;
  logic [5:0]   b_held;
  bit           cpl_waiting;
  logic [127:0] cpl_held;

  int  rx_handshakes_in_reset;
  int  core_handshakes_in_reset;

  initial begin
    rx_high_edges = 0;
    core_high_edges = 0;
    core_low_rx_edges = 0;
    rx_reset_before = 1;
    core_reset_before_rx = 1;
    core_reset_before = 1;
    bready_reported = 0;
    rx_waiting = 0;
    rx_held = '0;
    aw_waiting = 0;
    aw_held = '0;
    w_waiting = 0;
    w_held = '0;
    b_waiting = 0;
    b_held = '0;
    cpl_waiting = 0;
    cpl_held = '0;
    rx_handshakes_in_reset = 0;
    core_handshakes_in_reset = 0;
  end

  // RX PORT
  always @(posedge rx_clk) begin
    bit in_reset;
    bit exempt;
    logic [640:0] now;
    in_reset = !rx_rst_n || rx_high_edges < RELEASE_EDGES;
    core_low_rx_edges = core_rst_n ? 0 : core_low_rx_edges + 1;
    if (rx_tvalid && rx_tready && in_reset) begin
      rx_handshakes_in_reset++;
      report_error("rx beat taken while the rx domain is in reset");
    end
    if (rx_tvalid && rx_tready && core_low_rx_edges > 4)
      report_error("rx beat taken while the core domain has been in reset for over four rx cycles");

    exempt = !rx_rst_n || !core_rst_n || rx_reset_before || core_reset_before_rx;
    now = {rx_tdata, rx_tkeep, rx_tuser, rx_tlast};
    if (rx_waiting && !exempt && (!rx_tvalid || now != rx_held))
      report_error("rx_tvalid or its data changed before rx_tready");
    rx_waiting = rx_tvalid && !rx_tready;
    rx_held = now;

    rx_high_edges = rx_rst_n ? rx_high_edges + 1 : 0;
    if (rx_high_edges > 1000)
      rx_high_edges = 1000;
    rx_reset_before = !rx_rst_n;
    core_reset_before_rx = !core_rst_n;
  end

  // CORE PORTS
  always @(posedge core_clk) begin
    bit in_reset;
    bit exempt;
    logic [80:0] aw_now;
    logic [576:0] w_now;
    logic [5:0] b_now;
    in_reset = !core_rst_n || core_high_edges < RELEASE_EDGES;
    if (in_reset) begin
      if (host_awvalid && host_awready)
        report_error("AW taken while the core domain is in reset");
      if (host_wvalid && host_wready)
        report_error("W beat taken while the core domain is in reset");
      if (host_bvalid && host_bready)
        report_error("B response taken while the core domain is in reset");
      if (cpl_valid && cpl_ready)
        report_error("completion taken while the core domain is in reset");
      if ((host_awvalid && host_awready) || (host_wvalid && host_wready)
          || (host_bvalid && host_bready) || (cpl_valid && cpl_ready))
        core_handshakes_in_reset++;
    end

    if (core_rst_n && core_high_edges >= BREADY_EDGES && !host_bready && !bready_reported) begin
      report_error("host_bready is low while the core domain is out of reset");
      bready_reported = 1;
    end

    exempt = !core_rst_n || core_reset_before;
    aw_now = {host_awid, host_awaddr, host_awlen, host_awsize, host_awburst};
    if (aw_waiting && !exempt && (!host_awvalid || aw_now != aw_held))
      report_error("host_awvalid or the address changed before host_awready");
    aw_waiting = host_awvalid && !host_awready;
    aw_held = aw_now;

    w_now = {host_wdata, host_wstrb, host_wlast};
    if (w_waiting && !exempt && (!host_wvalid || w_now != w_held))
      report_error("host_wvalid or the write data changed before host_wready");
    w_waiting = host_wvalid && !host_wready;
    w_held = w_now;

    b_now = {host_bid, host_bresp};
    if (b_waiting && !exempt && (!host_bvalid || b_now != b_held))
      report_error("host_bvalid or the response changed before host_bready");
    b_waiting = host_bvalid && !host_bready;
    b_held = b_now;

    if (cpl_waiting && !exempt && (!cpl_valid || cpl_data != cpl_held))
      report_error("cpl_valid or cpl_data changed before cpl_ready");
    cpl_waiting = cpl_valid && !cpl_ready;
    cpl_held = cpl_data;

    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
    if (core_high_edges > 1000)
      core_high_edges = 1000;
    if (!core_rst_n)
      bready_reported = 0;
    core_reset_before = !core_rst_n;
  end

endmodule
