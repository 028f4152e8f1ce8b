module pearlite_dtu_tb;
  import dtu_tb_pkg::*;

  localparam longint RX_FIRST_EDGE_PS = 500;
  localparam longint CORE_FIRST_EDGE_PS = 300;
  localparam int     EDGE_MARGIN_PS = 12;
  localparam int     CORE_RESET_GRACE = 4;    // rx cycles in which beats may still be taken after a core reset
  localparam int     QUIET_CYCLES = 200;
  localparam real    WATCHDOG_NS = 3000000.0;
  localparam int     FULL_BUFFER_BEATS = 127; // data beats taken while the host holds the first W beat

  // CLOCKS AND RESETS
  logic   rx_clk;
  logic   core_clk;
  logic   rx_rst_n;
  logic   core_rst_n;
  longint rx_cycle;
  longint core_cycle;
  longint core_period_ps;
  longint rx_rise_ps;       // time of the last rising rx_clk edge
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
  logic [31:0]  scan_out;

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
    .scan_in      (32'd0),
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
    rx_rise_ps = RX_FIRST_EDGE_PS;
    #(real'(RX_FIRST_EDGE_PS) * 1.0ps);
    forever begin
      rx_rise_ps = longint'($rtoi(now_ns() * 1000.0 + 0.5));
      rx_clk = 1'b1;
      #(rx_period_ns / 2.0 * 1.0ns);
      rx_clk = 1'b0;
      #(rx_period_ns / 2.0 * 1.0ns);
    end
  end

  initial begin
    real high_ns;
    real low_ns;
    core_clk = 1'b0;
    core_cycle = 0;
    #(real'(CORE_FIRST_EDGE_PS) * 1.0ps);
    high_ns = real'(core_period_ps / 2) / 1000.0;
    low_ns = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns * 1.0ns);
      core_clk = 1'b0;
      #(low_ns * 1.0ns);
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
      now_ps = longint'($rtoi(now_ns() * 1000.0 + 0.5));
      if (!near_edge(now_ps, rx_rise_ps, longint'($rtoi(rx_period_ns * 1000.0 + 0.5)))
          && !near_edge(now_ps, CORE_FIRST_EDGE_PS, core_period_ps))
        break;
      #7ps;
    end
  endtask

  task automatic random_phase(real period_ns);
    #(real'(random_range(0, 999)) * period_ns * 1.0ps);
    step_clear_of_edges();
  endtask

  // Both resets low together for at least four cycles of each clock, released apart at
  // random phases. The driver is started before the release, so the first beat is shown
  // in the first rx cycle after reset.
  task automatic power_up_reset();
    resetting = 1;
    u_stream.stop();
    if (now_ns() > 0.2)
      random_phase(rx_period_ns);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(6.0 * rx_period_ns * 1.0ns);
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
          #(4.0 * rx_period_ns * 1.0ns);
          rx_rst_n = 1'b1;
        end
      end
      begin
        if (core) begin
          #(4.0 * core_period_ns * 1.0ns);
          core_rst_n = 1'b1;
        end
      end
    join
    resetting = 0;
  endtask

  // PASSES
  // A run is a list of passes over cases. Every pass goes through one task, so that the
  // large checking functions are compiled once.
  typedef enum int {
    MEASURE_NONE,
    MEASURE_INGRESS,
    MEASURE_WRITE,
    MEASURE_UNALIGNED,
    MEASURE_STALL_COVERAGE,
    MEASURE_RESPONSE_ROWS,
    MEASURE_LONG_STALL,
    MEASURE_BUFFER_FILL
  } measure_t;

  typedef struct packed {
    logic [3:0]  rx_stall;
    logic [3:0]  aw_stall;
    logic [3:0]  w_stall;
    logic [3:0]  b_stall;
    logic [3:0]  cpl_stall;
    logic [3:0]  response_mode;
    logic [15:0] latency;
    logic [15:0] latency_max;
    logic [15:0] batch;
    logic        rotate_errors;
    logic        compare;
    logic        reset_rx;        // resets spread over the traffic
    logic        reset_core;
    logic [7:0]  reset_count;
    logic        phase;           // one reset timed from the first beat of a packet
    logic        phase_config;    // of the last configuration packet before it, not the data packet
    logic [7:0]  phase_delay;
    logic        second_rx;       // and a second one during the flush
    logic        second_core;
    logic [7:0]  second_delay;
    logic [1:0]  second_quarter;  // and quarters of an rx cycle
    logic [11:0] rx_period_ps;    // 0 for the specified 1,000 ps
    logic [3:0]  measure;
  } pass_t;

  pass_t pass_list [$];
  string pass_case [$];
  string pass_label [$];
  int    ingress_figure;
  int    write_figure;
  int    unaligned_figure;
  bit    unaligned_measured;

  function automatic pass_t quiet_pass();
    pass_t pass;
    pass = '0;
    pass.rx_stall = 4'(STALL_NONE);
    pass.aw_stall = 4'(STALL_NONE);
    pass.w_stall = 4'(STALL_NONE);
    pass.b_stall = 4'(STALL_NONE);
    pass.cpl_stall = 4'(STALL_NONE);
    pass.response_mode = 4'(RESPONSE_RANDOM);
    pass.latency = 1;
    pass.latency_max = 12;
    pass.batch = 8;
    pass.compare = 1;
    pass.measure = 4'(MEASURE_NONE);
    return pass;
  endfunction

  function automatic void add_pass(string name, string label, pass_t pass);
    pass_list.push_back(pass);
    pass_case.push_back(name);
    pass_label.push_back(label);
  endfunction

  function automatic void apply_pass(pass_t pass);
    rx_stall = stall_mode_t'(int'(pass.rx_stall));
    aw_stall = stall_mode_t'(int'(pass.aw_stall));
    w_stall = stall_mode_t'(int'(pass.w_stall));
    b_stall = stall_mode_t'(int'(pass.b_stall));
    cpl_stall = stall_mode_t'(int'(pass.cpl_stall));
    response_mode = response_mode_t'(int'(pass.response_mode));
    response_latency = int'(pass.latency);
    response_latency_max = int'(pass.latency_max);
    response_batch = int'(pass.batch);
    rotate_error_kinds = pass.rotate_errors;
    compare_bursts = pass.compare;
  endfunction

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

  // The first data packet of the second half of the stream, or the configuration packet
  // closest before it.
  function automatic int phase_target(bit configuration);
    int data;
    data = int'(packets.size()) / 2;
    for (int p = int'(packets.size()) / 2; p < packets.size(); p++) begin
      if (packets[p].sop && packets[p].kind == KIND_DATA) begin
        data = p;
        break;
      end
    end
    if (configuration) begin
      for (int p = data - 1; p >= 0; p--) begin
        if (packets[p].sop && packets[p].kind != KIND_DATA)
          return p;
      end
    end
    return data;
  endfunction

  // Beats of the configuration packets ahead of the first data packet.
  function automatic int opening_beats();
    int beats;
    beats = 0;
    foreach (packets[p]) begin
      if (packets[p].sop && packets[p].kind == KIND_DATA)
        break;
      beats += int'(packets[p].beats);
    end
    return beats;
  endfunction

  task automatic run_one(string name, string what, pass_t pass);
    int errors_before;
    int target;
    longint beat_target;
    longint burst_target;
    int completion_target;
    longint w_mark;
    int trigger;
    errors_before = errors;
    rx_period_ns = pass.rx_period_ps == 0 ? 1.0 : real'(pass.rx_period_ps) / 1000.0;
    apply_pass(pass);
    load_case(name);
    if (errors > errors_before) begin
      report_error({what, ": the case could not be read"});
      return;
    end
    power_up_reset();

    // RESETS IN TRAFFIC
    // The resets are timed in turn by the stream, by the bursts issued and by completions,
    // so that some land during configuration, some with bursts and responses in flight and
    // some after messages have completed.
    if (pass.reset_rx || pass.reset_core) begin
      for (int i = 0; i < int'(pass.reset_count); i++) begin
        beat_target = longint'(stream_beats) * (i + 1) / (longint'(pass.reset_count) + 1) + random_range(0, 8);
        burst_target = longint'(expected_bursts.size()) * (i + 1) / (longint'(pass.reset_count) + 1) + random_range(1, 6);
        if (burst_target < aw_count + 2)
          burst_target = aw_count + random_range(2, 12);
        completion_target = received_completions.size() + 1;
        w_mark = w_count;
        trigger = i == 3 ? 1 : i % 3;
        forever begin
          @(posedge core_clk);
          if (u_stream.done() && received_completions.size() >= expected_completions.size())
            break;
          if (trigger == 0 && u_stream.accepted_beats >= beat_target)
            break;
          if (trigger == 1 && aw_count >= burst_target)
            break;
          if (trigger == 2 && received_completions.size() >= completion_target && w_count > w_mark)
            break;
          if (trigger == 2 && received_completions.size() < completion_target)
            w_mark = w_count;
        end
        if (u_stream.done() && received_completions.size() >= expected_completions.size())
          break;
        repeat (random_range(0, 12))
          @(posedge core_clk);
        random_phase(rx_period_ns);
        $display("RESET %s%s at %0.3f ns: %0d beats taken, %0d AW, %0d W, %0d B, %0d completions",
                 pass.reset_rx ? "rx " : "", pass.reset_core ? "core" : "", now_ns(),
                 u_stream.accepted_beats, aw_count, w_count, b_count, received_completions.size());
        pulse_resets(pass.reset_rx, pass.reset_core);
      end
    end

    // RESET AT A GIVEN CYCLE OF A TRANSFER
    if (pass.phase) begin
      target = phase_target(pass.phase_config);
      while (!u_stream.started[target] && !u_stream.done())
        @(posedge rx_clk);
      repeat (int'(pass.phase_delay))
        @(posedge rx_clk);
      random_phase(rx_period_ns);
      fork
        begin
          pulse_resets(pass.reset_rx, pass.reset_core);
        end
        begin
          if (pass.second_rx || pass.second_core) begin
            #(((real'(pass.second_delay) + real'(pass.second_quarter) / 4.0) * rx_period_ns + 0.25) * 1.0ns);
            pulse_resets(pass.second_rx, pass.second_core);
          end
        end
      join
    end

    wait_for_end(what);
    u_scoreboard.check_case();
    $display("PASS RESULT %s: %0d resets, %0d beats taken, %0d AW, %0d W, %0d B, %0d completions, %0d errors so far",
             what, u_stream.resets_seen, u_stream.accepted_beats, aw_count, w_count, b_count,
             received_completions.size(), errors);

    // MEASUREMENTS
    case (measure_t'(int'(pass.measure)))
      MEASURE_INGRESS: ingress_figure = u_scoreboard.steady_rate(accepted_beat_cycle);
      MEASURE_WRITE: write_figure = u_scoreboard.steady_rate(w_beat_cycle);
      MEASURE_UNALIGNED: begin
        unaligned_figure = u_scoreboard.steady_ps_per_packet();
        unaligned_measured = 1;
      end
      MEASURE_STALL_COVERAGE: begin
        $display("STALL COVERAGE W beat positions 0-7: %0d %0d %0d %0d %0d %0d %0d %0d, AW %0d, completions %0d",
                 u_host.w_stall_hits[0], u_host.w_stall_hits[1], u_host.w_stall_hits[2], u_host.w_stall_hits[3],
                 u_host.w_stall_hits[4], u_host.w_stall_hits[5], u_host.w_stall_hits[6], u_host.w_stall_hits[7],
                 u_host.aw_stall_hits, u_completion.stall_hits);
        if (u_host.w_stall_hits[0] == 0 || u_host.w_stall_hits[1] == 0
            || u_host.aw_stall_hits == 0 || u_completion.stall_hits == 0)
          report_error("the one-cycle stalls missed a port or the first two W beat positions");
      end
      MEASURE_RESPONSE_ROWS: begin
        if (u_response.longest_row < 2)
          report_error("no back-to-back write responses were given");
      end
      MEASURE_LONG_STALL: begin
        $display("LONG STALLS %0d, %0d stream beats taken by the end of the first", u_host.long_stalls,
                 u_host.first_stall_beats);
        // The case opens with 50 beats: configuration, one written packet and 24 dropped ones. All
        // of them must be taken while the host still holds the written packet's first W beat.
        if (u_host.long_stalls == 0 || u_host.first_stall_beats < 50)
          report_error("the opening packets of the case were not all taken during the first long W stall");
      end
      MEASURE_BUFFER_FILL: begin
        $display("BUFFER FILL %0d data beats taken by the end of the first long W stall",
                 u_host.first_stall_beats - opening_beats());
        // No data beat leaves the block during the stall, so the stream must run on until the
        // 128-beat payload buffer is nearly full. A stop a few beats short means a wrong count.
        if (u_host.long_stalls == 0 || u_host.first_stall_beats - opening_beats() < FULL_BUFFER_BEATS)
          report_error($sformatf("the stream stopped after %0d data beats behind a W stall, short of a nearly full payload buffer",
                                 u_host.first_stall_beats - opening_beats()));
      end
      default: ;
    endcase
  endtask

  // RUNS
  function automatic void plan_run();
    pass_t pass;
    case (test_name)
      "workload": begin
        pass = quiet_pass();
        pass.response_mode = 4'(RESPONSE_FIXED);
        pass.latency = 8;
        pass.measure = 4'(MEASURE_INGRESS);
        add_pass("workload_ingress", "workload ingress", pass);
        pass.measure = 4'(MEASURE_WRITE);
        add_pass("workload_write", "workload write", pass);
      end
      "stalls": begin
        // First, while the counts start from reset: 4 KiB packets, so the payload buffer fills
        // before the header FIFO
        pass = quiet_pass();
        pass.w_stall = 4'(STALL_LONG);
        pass.measure = 4'(MEASURE_BUFFER_FILL);
        add_pass("workload_write", "payload buffer filled behind long W stalls", pass);
        pass = quiet_pass();
        pass.rx_stall = 4'(STALL_SINGLE);
        pass.aw_stall = 4'(STALL_SINGLE);
        pass.w_stall = 4'(STALL_SINGLE);
        pass.b_stall = 4'(STALL_SINGLE);
        pass.cpl_stall = 4'(STALL_SINGLE);
        pass.response_mode = 4'(RESPONSE_FIXED);
        pass.latency = 1;
        pass.measure = 4'(MEASURE_STALL_COVERAGE);
        add_pass("datatypes", "one-cycle stalls", pass);
        pass.rx_stall = 4'(STALL_RANDOM);
        pass.aw_stall = 4'(STALL_RANDOM);
        pass.w_stall = 4'(STALL_RANDOM);
        pass.b_stall = 4'(STALL_RANDOM);
        pass.cpl_stall = 4'(STALL_RANDOM);
        pass.response_mode = 4'(RESPONSE_RANDOM);
        pass.latency = 0;
        pass.latency_max = 20;
        pass.measure = 4'(MEASURE_NONE);
        add_pass("datatypes", "random stalls", pass);
      end
      "resets_rx", "resets_core", "resets_both": begin
        pass = quiet_pass();
        pass.compare = 0;
        pass.reset_rx = test_name != "resets_core";
        pass.reset_core = test_name != "resets_rx";
        pass.reset_count = 4;
        add_pass("resets", {test_name, " pass 1"}, pass);
        pass.aw_stall = 4'(STALL_RANDOM);
        pass.w_stall = 4'(STALL_RANDOM);
        pass.b_stall = 4'(STALL_RANDOM);
        pass.cpl_stall = 4'(STALL_RANDOM);
        pass.rx_stall = 4'(STALL_RANDOM);
        add_pass("resets", {test_name, " pass 2 with stalls"}, pass);
      end
      "reset_phases": begin
        pass = quiet_pass();
        pass.compare = 0;
        pass.phase = 1;
        for (int delay = 0; delay < 16; delay++) begin
          pass.phase_delay = 8'(delay);
          pass.reset_rx = 1;
          pass.reset_core = 0;
          add_pass("reset_phases", $sformatf("rx reset %0d cycles in", delay), pass);
          pass.reset_rx = 0;
          pass.reset_core = 1;
          add_pass("reset_phases", $sformatf("core reset %0d cycles in", delay), pass);
          pass.reset_rx = 1;
          pass.reset_core = 1;
          add_pass("reset_phases", $sformatf("both resets %0d cycles in", delay), pass);
        end
        for (int delay = 0; delay < 12; delay++) begin
          pass.phase_config = 1;
          pass.phase_delay = 8'(delay);
          pass.reset_rx = 1;
          pass.reset_core = 0;
          add_pass("reset_phases", $sformatf("rx reset %0d cycles into a snapshot write", delay), pass);
          pass.reset_rx = 0;
          pass.reset_core = 1;
          add_pass("reset_phases", $sformatf("core reset %0d cycles into a snapshot write", delay), pass);
        end
        pass.phase_config = 0;
        pass.phase_delay = 2;
        for (int delay = 0; delay < 16; delay++) begin
          pass.second_delay = 8'(delay);
          pass.reset_rx = 1;
          pass.reset_core = 0;
          pass.second_rx = 0;
          pass.second_core = 1;
          add_pass("reset_phases", $sformatf("rx reset, core reset %0d cycles later", delay), pass);
          pass.reset_rx = 0;
          pass.reset_core = 1;
          pass.second_rx = 1;
          pass.second_core = 0;
          add_pass("reset_phases", $sformatf("core reset, rx reset %0d cycles later", delay), pass);
        end

        // A core reset in quarter-cycle steps over the flush of a first reset, with rx_clk slowed to
        // 1.6 ns. The clocks are asynchronous, and with the slower rx side the flush's done level is
        // still on its way back when the second reset ends, so the core must wait for it to fall.
        pass.second_rx = 0;
        pass.second_core = 1;
        pass.rx_period_ps = 12'd1600;
        for (int step = 0; step < 64; step++) begin
          pass.second_delay = 8'(step / 4);
          pass.second_quarter = 2'(step % 4);
          pass.reset_rx = 1;
          pass.reset_core = 0;
          add_pass("reset_phases", $sformatf("rx_clk 1.6 ns: rx reset, core reset %0d.%0d cycles later",
                                             step / 4, 25 * (step % 4)), pass);
          pass.reset_rx = 0;
          pass.reset_core = 1;
          add_pass("reset_phases", $sformatf("rx_clk 1.6 ns: core reset, core reset %0d.%0d cycles later",
                                             step / 4, 25 * (step % 4)), pass);
        end

        // The same with rx_clk at 2.2 ns, from 2 to 8 rx cycles. Here the done level of the first flush
        // can still be high when the core leaves the second reset, so the core must wait for it to fall
        // before its next command. The protocol checker times rx_tready against the flush bound.
        pass.rx_period_ps = 12'd2200;
        for (int step = 8; step < 32; step++) begin
          pass.second_delay = 8'(step / 4);
          pass.second_quarter = 2'(step % 4);
          pass.reset_rx = 1;
          pass.reset_core = 0;
          add_pass("reset_phases", $sformatf("rx_clk 2.2 ns: rx reset, core reset %0d.%0d cycles later",
                                             step / 4, 25 * (step % 4)), pass);
          pass.reset_rx = 0;
          pass.reset_core = 1;
          add_pass("reset_phases", $sformatf("rx_clk 2.2 ns: core reset, core reset %0d.%0d cycles later",
                                             step / 4, 25 * (step % 4)), pass);
        end
      end
      "responses": begin
        pass = quiet_pass();
        pass.response_mode = 4'(RESPONSE_FIXED);
        pass.latency = 1;
        add_pass("responses", "responses after one cycle", pass);
        pass.response_mode = 4'(RESPONSE_BATCH);
        pass.batch = 16;
        pass.measure = 4'(MEASURE_RESPONSE_ROWS);
        add_pass("responses", "responses back to back", pass);
        pass.response_mode = 4'(RESPONSE_RANDOM);
        pass.latency = 0;
        pass.latency_max = 30;
        pass.b_stall = 4'(STALL_RANDOM);
        pass.measure = 4'(MEASURE_NONE);
        add_pass("responses", "responses at random", pass);
        pass = quiet_pass();
        pass.w_stall = 4'(STALL_LONG);
        pass.measure = 4'(MEASURE_LONG_STALL);
        add_pass("responses", "host_wready held low for long stretches", pass);
      end
      "unaligned_rate": begin
        pass = quiet_pass();
        pass.response_mode = 4'(RESPONSE_FIXED);
        pass.latency = 8;
        pass.measure = 4'(MEASURE_UNALIGNED);
        add_pass("unaligned_rate", "unaligned rate", pass);
      end
      "host_errors": begin
        pass = quiet_pass();
        pass.rotate_errors = 1;
        add_pass("host_errors", "host errors", pass);
      end
      "datatypes": begin
        // Beats of a packet come far apart, so the aligner must wait for each one in the buffer.
        pass = quiet_pass();
        pass.rx_stall = 4'(STALL_SLOW);
        add_pass("datatypes", "datatypes, slow stream", pass);
        add_pass("datatypes", "datatypes", quiet_pass());
      end
      "malformed": begin
        add_pass("malformed", "malformed", quiet_pass());
        pass = quiet_pass();
        pass.cpl_stall = 4'(STALL_RANDOM);
        add_pass("message_ids", "every message ID, completions stalled", pass);
      end
      "ordering": begin
        add_pass(test_name, test_name, quiet_pass());
      end
      default: report_error({"unknown test ", test_name});
    endcase
  endfunction

  task automatic finish_run();
    $display("FLUSH BOUND %0d core resets timed, least margin %0.3f ns, %0d not timed",
             u_checker.flush_checks, real'(u_checker.flush_slack_ps) / 1000.0, u_checker.flush_unchecked);
    if (u_checker.flush_checks == 0)
      report_error("no core reset was timed against the flush bound");
    if (datatype_hold_checks > 0)
      $display("DATATYPE HOLD %0d snapshot checks against the captured datatype", datatype_hold_checks);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // TEST SELECTION
  initial begin
    real period;
    longint seed;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    resetting = 0;
    ingress_figure = 0;
    write_figure = 0;
    unaligned_figure = 0;
    unaligned_measured = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    core_period_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
    core_period_ns = real'(core_period_ps) / 1000.0;
    seed_random(longint'(seed));
    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, core_period_ns, rx_period_ns);
    #100ps;

    plan_run();
    foreach (pass_list[i])
      run_one(pass_case[i], pass_label[i], pass_list[i]);

    if (test_name == "workload") begin
      $display("FIGURE ingress_beats_per_kcycle %0d", ingress_figure);
      $display("FIGURE write_beats_per_kcycle %0d", write_figure);
    end
    if (unaligned_measured) begin
      $display("FIGURE unaligned_write_ps_per_packet %0d", unaligned_figure);
      // 400 Gb/s line rate: a 512-byte packet every 10.24 ns
      if (unaligned_figure == 0 || unaligned_figure > 10240)
        report_error($sformatf("512-byte packets into an unaligned buffer take %0d ps each, over the 10240 ps of the line rate",
                               unaligned_figure));
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS * 1.0ns);
    report_error("watchdog: the run did not end");
    finish_run();
  end

endmodule
