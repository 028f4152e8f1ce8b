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

  // FLUSH TIME AFTER A CORE RESET
  localparam int KEPT_EDGES = 512;

  longint rx_edges [$];
  longint core_edges [$];
  bit     rx_edges_dropped;
  bit     core_edges_dropped;
  longint core_fall_ps;
  longint core_rise_ps;
  longint rx_rise_ps;
  longint ready_rise_ps;
  bit     flush_timed;       // a core reset has ended and its flush time is not yet judged
  bit     ready_risen;
  int     flush_checks;
  int     flush_unchecked;
  longint flush_slack_ps;    // least margin to the bound over the checks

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
    core_fall_ps = 0;
    core_rise_ps = 0;
    rx_rise_ps = 0;
    ready_rise_ps = 0;
    flush_timed = 0;
    ready_risen = 0;
    flush_checks = 0;
    flush_unchecked = 0;
    flush_slack_ps = 1000000;
    rx_edges_dropped = 0;
    core_edges_dropped = 0;
  end

  function automatic longint now_ps();
    return longint'($rtoi($realtime / 1.0ps + 0.5));
  endfunction

  // The k-th edge of a clock strictly after a time: -1 while it is still to come, -2 where the time
  // is older than the edges kept. An edge at the same time as the event is not counted, which gives
  // the later of the two orders that the simulator may take.
  function automatic longint edge_after(bit rx, longint time_ps, int k);
    int size;
    int first;
    longint edge_ps;
    size = rx ? rx_edges.size() : core_edges.size();
    if (size == 0)
      return -1;
    if ((rx ? rx_edges_dropped : core_edges_dropped) && time_ps < (rx ? rx_edges[0] : core_edges[0]))
      return -2;
    first = -1;
    for (int i = size - 1; i >= 0; i--) begin
      edge_ps = rx ? rx_edges[i] : core_edges[i];
      if (edge_ps <= time_ps)
        break;
      first = i;
    end
    if (first < 0 || first + k - 1 >= size)
      return -1;
    return rx ? rx_edges[first + k - 1] : core_edges[first + k - 1];
  endfunction

  // Time by which rx_tready must have risen after a core reset, by the steps of the flush handshake
  // that the specification gives under Flush handshake, or -1 while an edge it needs is still to come.
  // The command rises on the sixth core edge after the pin rises, or later where the reset caught the
  // done level high: the command is forced low on the third core edge after the pin falls, done
  // follows it on the third rx edge and the core sees it on the third core edge after that.
  function automatic longint flush_deadline(output bit valid);
    longint command_early;
    longint command_late;
    longint command_low;
    longint done_low;
    longint done_wait;
    longint done_high;
    longint clear_floor;
    valid = 1;
    command_early = edge_after(0, core_rise_ps, 6);
    if (command_early < 0)
      return -1;
    command_late = command_early;
    command_low = edge_after(0, core_fall_ps, 3);
    if (command_low == -1)
      return -1;
    if (command_low >= 0) begin
      done_low = edge_after(1, command_low, 3);
      if (done_low < 0)
        return -1;
      done_wait = edge_after(0, done_low, 3);
      if (done_wait < 0)
        return -1;
      if (done_wait > command_late)
        command_late = done_wait;
    end

    // The rx side takes the command as its clear only once both of its reset views are released, four
    // rx edges after each pin. A command seen earlier leaves the request set and another round follows,
    // which the bound does not cover, so such a reset is not timed.
    done_high = edge_after(1, command_early, 3);
    if (done_high < 0)
      return -1;
    clear_floor = edge_after(1, core_rise_ps, 5);
    if (clear_floor < 0)
      return -1;
    if (done_high < clear_floor)
      valid = 0;
    clear_floor = edge_after(1, rx_rise_ps, 5);
    if (clear_floor == -1)
      return -1;
    if (clear_floor >= 0 && done_high < clear_floor)
      valid = 0;

    done_high = edge_after(1, command_late, 3);
    if (done_high < 0)
      return -1;
    command_low = edge_after(0, done_high, 3);
    if (command_low < 0)
      return -1;
    done_low = edge_after(1, command_low, 3);
    if (done_low < 0)
      return -1;
    return edge_after(1, done_low, 5);
  endfunction

  always @(posedge rx_tready) begin
    if (flush_timed && !ready_risen) begin
      ready_rise_ps = now_ps();
      ready_risen = 1;
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_ps = now_ps();
    flush_timed = 0;
  end

  always @(posedge core_rst_n) begin
    core_rise_ps = now_ps();
    flush_timed = 1;
    ready_risen = 0;
  end

  always @(negedge rx_rst_n) begin
    if (flush_timed) begin
      flush_unchecked++;
      flush_timed = 0;
    end
  end

  always @(posedge rx_rst_n)
    rx_rise_ps = now_ps();

  always @(posedge core_clk) begin
    core_edges.push_back(now_ps());
    if (core_edges.size() > KEPT_EDGES) begin
      void'(core_edges.pop_front());
      core_edges_dropped = 1;
    end
  end

  always @(posedge rx_clk) begin
    longint deadline;
    bit valid;
    rx_edges.push_back(now_ps());
    if (rx_edges.size() > KEPT_EDGES) begin
      void'(rx_edges.pop_front());
      rx_edges_dropped = 1;
    end
    if (flush_timed && rx_rst_n) begin
      deadline = flush_deadline(valid);
      if (deadline >= 0 && !valid) begin
        flush_unchecked++;
        flush_timed = 0;
      end else if (deadline >= 0 && deadline < now_ps()) begin
        flush_checks++;
        if (!ready_risen || ready_rise_ps > deadline)
          report_error($sformatf("rx_tready was still low at %0.3f ns, the flush bound after the core reset that ended at %0.3f ns",
                                 real'(deadline) / 1000.0, real'(core_rise_ps) / 1000.0));
        else if (deadline - ready_rise_ps < flush_slack_ps)
          flush_slack_ps = deadline - ready_rise_ps;
        flush_timed = 0;
      end
    end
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
