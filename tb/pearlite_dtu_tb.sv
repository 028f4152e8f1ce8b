module pearlite_dtu_tb;
  import dtu_tb_pkg::*;

  localparam longint RX_FIRST_EDGE_PS = 500;
  localparam longint CORE_FIRST_EDGE_PS = 300;
  localparam int     EDGE_MARGIN_PS = 12;
  localparam int     CORE_RESET_GRACE = 6;    // rx cycles in which beats may still be taken after a core reset
  localparam int     QUIET_CYCLES = 200;
  localparam real    WATCHDOG_NS = 3000000.0;

  // CLOCKS AND RESETS
  logic   rx_clk;
  logic   core_clk;
  logic   rx_rst_n;
  logic   core_rst_n;
  longint rx_cycle;
  longint core_cycle;
  longint core_period_ps;
  bit     resetting;

  // PORTS OF THE BLOCK
  logic [511:0] rx_tdata;
  logic [63:0]  rx_tkeep;
  logic [63:0]  rx_tuser;
  logic         rx_tlast;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [3:0]   host_awid;
  logic [63:0]  host_awaddr;
  logic [7:0]   host_awlen;
  logic [2:0]   host_awsize;
  logic [1:0]   host_awburst;
  logic         host_awvalid;
  logic         host_awready;
  logic [511:0] host_wdata;
  logic [63:0]  host_wstrb;
  logic         host_wlast;
  logic         host_wvalid;
  logic         host_wready;
  logic [3:0]   host_bid;
  logic [1:0]   host_bresp;
  logic         host_bvalid;
  logic         host_bready;
  logic [127:0] cpl_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [23:0]  scan_out;

  pearlite_dtu dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tuser     (rx_tuser),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .host_awid    (host_awid),
    .host_awaddr  (host_awaddr),
    .host_awlen   (host_awlen),
    .host_awsize  (host_awsize),
    .host_awburst (host_awburst),
    .host_awvalid (host_awvalid),
    .host_awready (host_awready),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_wlast   (host_wlast),
    .host_wvalid  (host_wvalid),
    .host_wready  (host_wready),
    .host_bid     (host_bid),
    .host_bresp   (host_bresp),
    .host_bvalid  (host_bvalid),
    .host_bready  (host_bready),
    .cpl_data     (cpl_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  dtu_tb_stream_driver u_stream (
    .rx_clk    (rx_clk),
    .rx_cycle  (rx_cycle),
    .rx_tdata  (rx_tdata),
    .rx_tkeep  (rx_tkeep),
    .rx_tuser  (rx_tuser),
    .rx_tlast  (rx_tlast),
    .rx_tvalid (rx_tvalid),
    .rx_tready (rx_tready)
  );

  dtu_tb_axi_slave u_host (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_cycle   (core_cycle),
    .host_awid    (host_awid),
    .host_awaddr  (host_awaddr),
    .host_awlen   (host_awlen),
    .host_awsize  (host_awsize),
    .host_awburst (host_awburst),
    .host_awvalid (host_awvalid),
    .host_awready (host_awready),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_wlast   (host_wlast),
    .host_wvalid  (host_wvalid),
    .host_wready  (host_wready)
  );

  dtu_tb_response_model u_response (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_cycle  (core_cycle),
    .host_bid    (host_bid),
    .host_bresp  (host_bresp),
    .host_bvalid (host_bvalid),
    .host_bready (host_bready)
  );

  dtu_tb_completion_sink u_completion (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_cycle (core_cycle),
    .cpl_data   (cpl_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready)
  );

  dtu_tb_scoreboard u_scoreboard ();

  dtu_tb_protocol_checker u_checker (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tuser     (rx_tuser),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .host_awid    (host_awid),
    .host_awaddr  (host_awaddr),
    .host_awlen   (host_awlen),
    .host_awsize  (host_awsize),
    .host_awburst (host_awburst),
    .host_awvalid (host_awvalid),
    .host_awready (host_awready),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_wlast   (host_wlast),
    .host_wvalid  (host_wvalid),
    .host_wready  (host_wready),
    .host_bid     (host_bid),
    .host_bresp   (host_bresp),
    .host_bvalid  (host_bvalid),
    .host_bready  (host_bready),
    .cpl_data     (cpl_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready)
  );

  // CLOCK GENERATION
  // Edges fall on whole picoseconds so that reset edges can be kept clear of them.
  initial begin
    rx_clk = 1'b0;
    rx_cycle = 0;
    #(real'(RX_FIRST_EDGE_PS) / 1000.0);
    forever begin
      rx_clk = 1'b1;
      #(rx_period_ns / 2.0);
      rx_clk = 1'b0;
      #(rx_period_ns / 2.0);
    end
  end

  initial begin
    real high_ns;
    real low_ns;
    core_clk = 1'b0;
    core_cycle = 0;
    #(real'(CORE_FIRST_EDGE_PS) / 1000.0);
    high_ns = real'(core_period_ps / 2) / 1000.0;
    low_ns = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  always @(posedge rx_clk)
    rx_cycle <= rx_cycle + 1;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // RESETS
  function automatic bit near_edge(longint now_ps, longint first_ps, longint period_ps);
    longint phase;
    if (now_ps < first_ps)
      return 0;
    phase = (now_ps - first_ps) % period_ps;
    return phase < EDGE_MARGIN_PS || phase > period_ps - EDGE_MARGIN_PS;
  endfunction

  task automatic step_clear_of_edges();
    longint now_ps;
    forever begin
      now_ps = longint'($realtime * 1000.0 + 0.5);
      if (!near_edge(now_ps, RX_FIRST_EDGE_PS, longint'(rx_period_ns * 1000.0 + 0.5))
          && !near_edge(now_ps, CORE_FIRST_EDGE_PS, core_period_ps))
        break;
      #0.007;
    end
  endtask

  task automatic random_phase(real period_ns);
    #(real'(random_range(0, 999)) * period_ns / 1000.0);
    step_clear_of_edges();
  endtask

  // Both resets low together for at least four cycles of each clock, released apart at
  // random phases. The driver is started before the release, so the first beat is shown
  // in the first rx cycle after reset.
  task automatic power_up_reset();
    resetting = 1;
    u_stream.stop();
    if ($realtime > 0.2)
      random_phase(rx_period_ns);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(6.0 * rx_period_ns);
    u_stream.start();
    random_phase(rx_period_ns);
    rx_rst_n = 1'b1;
    random_phase(core_period_ns);
    core_rst_n = 1'b1;
    resetting = 0;
  endtask

  // Each reset at its minimum length, four cycles of its own clock.
  task automatic pulse_resets(bit rx, bit core);
    resetting = 1;
    step_clear_of_edges();
    if (rx)
      rx_rst_n = 1'b0;
    if (core)
      core_rst_n = 1'b0;
    u_stream.note_reset(core ? CORE_RESET_GRACE : 0);
    fork
      begin
        if (rx) begin
          #(4.0 * rx_period_ns);
          rx_rst_n = 1'b1;
        end
      end
      begin
        if (core) begin
          #(4.0 * core_period_ns);
          core_rst_n = 1'b1;
        end
      end
    join
    resetting = 0;
  endtask

  // CASES
  task automatic set_quiet_ports();
    rx_stall = STALL_NONE;
    aw_stall = STALL_NONE;
    w_stall = STALL_NONE;
    b_stall = STALL_NONE;
    cpl_stall = STALL_NONE;
    response_mode = RESPONSE_RANDOM;
    response_latency = 1;
    response_latency_max = 12;
    rotate_error_kinds = 0;
  endtask

  task automatic wait_for_end(string what);
    longint start;
    longint limit;
    start = core_cycle;
    limit = 20000 + 40 * longint'(stream_beats);
    forever begin
      @(posedge core_clk);
      if (!resetting && u_stream.done()
          && received_completions.size() >= expected_completions.size()
          && host_quiet() && core_cycle - last_host_activity > QUIET_CYCLES)
        break;
      if (core_cycle - start > limit) begin
        report_error($sformatf("%s: no end after %0d core cycles: %0d of %0d completions, stream %s, %0d bursts open, %0d AW, %0d W, %0d B",
                               what, limit, received_completions.size(), expected_completions.size(),
                               u_stream.done() ? "sent" : "not sent", bursts.size(), aw_count, w_count, b_count));
        break;
      end
    end
  endtask

  task automatic run_pass(string name, string what);
    int errors_before;
    errors_before = errors;
    load_case(name);
    if (errors > errors_before) begin
      report_error({what, ": the case could not be read"});
      finish_run();
    end
    power_up_reset();
    wait_for_end(what);
    u_scoreboard.check_case();
    $display("PASS RESULT %s: %0d beats sent, %0d AW, %0d W, %0d B, %0d completions, %0d errors so far",
             what, u_stream.accepted_beats, aw_count, w_count, b_count, received_completions.size(), errors);
  endtask

  // Resets in mid-traffic, spread over the stream at random points.
  task automatic run_with_resets(string name, string what, bit rx, bit core, int count);
    longint target;
    int errors_before;
    errors_before = errors;
    load_case(name);
    if (errors > errors_before) begin
      report_error({what, ": the case could not be read"});
      finish_run();
    end
    power_up_reset();
    for (int i = 0; i < count; i++) begin
      target = longint'(stream_beats) * (i + 1) / (count + 1) + random_range(0, 8);
      while (u_stream.accepted_beats < target && !u_stream.done())
        @(posedge rx_clk);
      if (u_stream.done())
        break;
      repeat (random_range(0, 20))
        @(posedge core_clk);
      random_phase(rx_period_ns);
      pulse_resets(rx, core);
    end
    wait_for_end(what);
    u_scoreboard.check_case();
    $display("PASS RESULT %s: %0d resets, %0d beats sent, %0d AW, %0d W, %0d B, %0d completions, %0d errors so far",
             what, u_stream.resets_seen, u_stream.accepted_beats, aw_count, w_count, b_count,
             received_completions.size(), errors);
  endtask

  // A reset asserted a given number of rx cycles after the first beat of one data packet
  // is taken, and optionally a second reset of the other domain during the flush.
  task automatic run_reset_phase(string name, string what, bit rx, bit core, int delay,
                                 bit second_rx, bit second_core, int second_delay);
    int target;
    int errors_before;
    errors_before = errors;
    load_case(name);
    if (errors > errors_before) begin
      report_error({what, ": the case could not be read"});
      finish_run();
    end
    target = -1;
    for (int p = int'(packets.size()) / 2; p < packets.size(); p++) begin
      if (packets[p].sop && packets[p].kind == KIND_DATA) begin
        target = p;
        break;
      end
    end
    if (target < 0)
      target = int'(packets.size()) / 2;
    power_up_reset();
    while (!u_stream.started[target] && !u_stream.done())
      @(posedge rx_clk);
    repeat (delay)
      @(posedge rx_clk);
    random_phase(rx_period_ns);
    if (second_rx || second_core) begin
      fork
        pulse_resets(rx, core);
        begin
          #(real'(second_delay) * rx_period_ns + 0.25);
          pulse_resets(second_rx, second_core);
        end
      join
    end else begin
      pulse_resets(rx, core);
    end
    wait_for_end(what);
    u_scoreboard.check_case();
  endtask

  // RUNS
  task automatic run_workload();
    int ingress;
    int write;
    set_quiet_ports();
    response_mode = RESPONSE_FIXED;
    response_latency = 8;
    run_pass("workload_ingress", "workload ingress");
    ingress = u_scoreboard.steady_rate(accepted_beat_cycle);
    run_pass("workload_write", "workload write");
    write = u_scoreboard.steady_rate(w_beat_cycle);
    $display("FIGURE ingress_beats_per_kcycle %0d", ingress);
    $display("FIGURE write_beats_per_kcycle %0d", write);
  endtask

  task automatic run_stalls();
    set_quiet_ports();
    rx_stall = STALL_SINGLE;
    aw_stall = STALL_SINGLE;
    w_stall = STALL_SINGLE;
    b_stall = STALL_SINGLE;
    cpl_stall = STALL_SINGLE;
    response_mode = RESPONSE_FIXED;
    response_latency = 1;
    run_pass("datatypes", "one-cycle stalls");
    $display("STALL COVERAGE W beat positions 0-7: %0d %0d %0d %0d %0d %0d %0d %0d, AW %0d, completions %0d, longest response run %0d",
             u_host.w_stall_hits[0], u_host.w_stall_hits[1], u_host.w_stall_hits[2], u_host.w_stall_hits[3],
             u_host.w_stall_hits[4], u_host.w_stall_hits[5], u_host.w_stall_hits[6], u_host.w_stall_hits[7],
             u_host.aw_stall_hits, u_completion.stall_hits, u_response.longest_row);
    if (u_host.w_stall_hits[0] == 0 || u_host.aw_stall_hits == 0 || u_completion.stall_hits == 0)
      report_error("the one-cycle stalls missed a port");
    foreach (expected_bursts[i]) begin
      if (expected_bursts[i].awlen >= 1 && u_host.w_stall_hits[1] == 0) begin
        report_error("no one-cycle stall on the second beat of a burst");
        break;
      end
    end

    rx_stall = STALL_RANDOM;
    aw_stall = STALL_RANDOM;
    w_stall = STALL_RANDOM;
    b_stall = STALL_RANDOM;
    cpl_stall = STALL_RANDOM;
    response_mode = RESPONSE_RANDOM;
    response_latency = 0;
    response_latency_max = 20;
    run_pass("datatypes", "random stalls");
  endtask

  task automatic run_resets(bit rx, bit core, string what);
    set_quiet_ports();
    compare_bursts = 0;
    run_with_resets("resets", {what, " pass 1"}, rx, core, 3);
    run_with_resets("resets", {what, " pass 2"}, rx, core, 3);
  endtask

  task automatic run_reset_phases();
    set_quiet_ports();
    compare_bursts = 0;
    for (int delay = 0; delay < 16; delay++) begin
      run_reset_phase("reset_phases", $sformatf("rx reset %0d cycles in", delay), 1, 0, delay, 0, 0, 0);
      run_reset_phase("reset_phases", $sformatf("core reset %0d cycles in", delay), 0, 1, delay, 0, 0, 0);
      run_reset_phase("reset_phases", $sformatf("both resets %0d cycles in", delay), 1, 1, delay, 0, 0, 0);
    end
    for (int delay = 0; delay < 16; delay++) begin
      run_reset_phase("reset_phases", $sformatf("rx reset, core reset %0d cycles later", delay), 1, 0, 2, 0, 1, delay);
      run_reset_phase("reset_phases", $sformatf("core reset, rx reset %0d cycles later", delay), 0, 1, 2, 1, 0, delay);
    end
    $display("PASS RESULT reset phases: %0d errors", errors);
  endtask

  task automatic run_responses();
    set_quiet_ports();
    response_mode = RESPONSE_FIXED;
    response_latency = 1;
    run_pass("responses", "responses after one cycle");
    response_mode = RESPONSE_BATCH;
    response_batch = 16;
    run_pass("responses", "responses back to back");
    if (u_response.longest_row < 2)
      report_error("no back-to-back write responses were given");
    response_mode = RESPONSE_RANDOM;
    response_latency = 0;
    response_latency_max = 30;
    b_stall = STALL_RANDOM;
    run_pass("responses", "responses at random");
  endtask

  task automatic run_unaligned_rate();
    int ps_per_packet;
    set_quiet_ports();
    response_mode = RESPONSE_FIXED;
    response_latency = 8;
    run_pass("unaligned_rate", "unaligned rate");
    ps_per_packet = u_scoreboard.steady_ps_per_packet();
    $display("FIGURE unaligned_write_ps_per_packet %0d", ps_per_packet);
    // 400 Gb/s line rate: a 256-byte packet every 5.12 ns
    if (ps_per_packet == 0 || ps_per_packet > 5120)
      report_error($sformatf("256-byte packets into an unaligned buffer take %0d ps each, over the 5120 ps of the line rate",
                             ps_per_packet));
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // TEST SELECTION
  initial begin
    real period;
    longint seed;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    resetting = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    core_period_ns = real'(core_period_ps) / 1000.0;
    seed_random(longint'(seed));
    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, core_period_ns, rx_period_ns);
    #0.1;

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "resets_rx": run_resets(1, 0, "rx resets");
      "resets_core": run_resets(0, 1, "core resets");
      "resets_both": run_resets(1, 1, "rx and core resets");
      "reset_phases": run_reset_phases();
      "ordering": begin
        set_quiet_ports();
        run_pass("ordering", "ordering");
      end
      "malformed": begin
        set_quiet_ports();
        run_pass("malformed", "malformed");
      end
      "responses": run_responses();
      "datatypes": begin
        set_quiet_ports();
        run_pass("datatypes", "datatypes");
      end
      "unaligned_rate": run_unaligned_rate();
      "host_errors": begin
        set_quiet_ports();
        rotate_error_kinds = 1;
        run_pass("host_errors", "host errors");
      end
      default: report_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    report_error("watchdog: the run did not end");
    finish_run();
  end

endmodule
