`timescale 1ps / 100fs

module xprop_tb;
  localparam real CORE_PERIOD_PS = 943.0;
  localparam real RX_PERIOD_PS = 1000.0;
  localparam int  POWER_UP_CYCLES = 3;    // clocks run before the resets are applied
  localparam int  RESET_CYCLES = 4;       // minimum reset length, in each domain's own cycles
  localparam int  CHECK_CYCLES = 500;     // cycles checked after the later release
  localparam int  OUTPUTS = 5;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;

  always #(CORE_PERIOD_PS / 2.0) core_clk = ~core_clk;
  always #(RX_PERIOD_PS / 2.0) rx_clk = ~rx_clk;

  // CONTROL OUTPUTS
  logic rx_tready;
  logic host_awvalid;
  logic host_wvalid;
  logic host_bready;
  logic cpl_valid;

  // Idle inputs: no valid, every ready high, data zero.
  pearlite_dtu dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_tdata     (512'd0),
    .rx_tkeep     (64'd0),
    .rx_tuser     (64'd0),
    .rx_tlast     (1'b0),
    .rx_tvalid    (1'b0),
    .rx_tready    (rx_tready),
    .host_awid    (),
    .host_awaddr  (),
    .host_awlen   (),
    .host_awsize  (),
    .host_awburst (),
    .host_awvalid (host_awvalid),
    .host_awready (1'b1),
    .host_wdata   (),
    .host_wstrb   (),
    .host_wlast   (),
    .host_wvalid  (host_wvalid),
    .host_wready  (1'b1),
    .host_bid     (4'd0),
    .host_bresp   (2'd0),
    .host_bvalid  (1'b0),
    .host_bready  (host_bready),
    .cpl_data     (),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (32'd0),
    .scan_out     ()
  );

  // RESET SEQUENCE
  // Each pin falls just after an edge of its own clock and rises just before the fifth edge.
  bit core_released;
  bit rx_released;

  initial begin
    repeat (POWER_UP_CYCLES) @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD_PS) core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (POWER_UP_CYCLES) @(posedge rx_clk);
    #1 rx_rst_n = 1'b0;
    #(RESET_CYCLES * RX_PERIOD_PS) rx_rst_n = 1'b1;
    rx_released = 1'b1;
  end

  // CHECKS
  // Each output is read at the falling edge of its own clock, from the later release on.
  string names [OUTPUTS] = '{"rx_tready", "host_awvalid", "host_wvalid", "host_bready", "cpl_valid"};
  int    unknown_cycles [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    first_high [OUTPUTS];
  int    rx_cycle = 0;
  int    core_cycle = 0;

  task automatic sample(input int index, input logic value, input int cycle);
    if ($isunknown(value)) begin
      unknown_cycles[index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
      end
    end else if (value && first_high[index] < 0) begin
      first_high[index] = cycle;
    end
  endtask

  always @(negedge rx_clk) begin
    if (core_released && rx_released && rx_cycle < CHECK_CYCLES) begin
      sample(0, rx_tready, rx_cycle);
      rx_cycle++;
    end
  end

  always @(negedge core_clk) begin
    if (core_released && rx_released && core_cycle < CHECK_CYCLES) begin
      sample(1, host_awvalid, core_cycle);
      sample(2, host_wvalid, core_cycle);
      sample(3, host_bready, core_cycle);
      sample(4, cpl_valid, core_cycle);
      core_cycle++;
    end
  end

  initial begin
    int failed;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
      first_high[i] = -1;
    end
    wait (rx_cycle == CHECK_CYCLES && core_cycle == CHECK_CYCLES);

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0 && first_high[i] < 0) begin
        $display("%-12s  known in all %0d cycles after release, never high", names[i], CHECK_CYCLES);
      end else if (unknown_cycles[i] == 0) begin
        $display("%-12s  known in all %0d cycles after release, first high in cycle %0d", names[i],
                 CHECK_CYCLES, first_high[i]);
      end else begin
        failed++;
        $display("%-12s  X or Z in %0d of %0d cycles after release, first in cycle %0d, FAIL", names[i],
                 unknown_cycles[i], CHECK_CYCLES, first_unknown[i]);
      end
    end
    if (failed == 0) begin
      $display("XPROP PASS %0d control outputs known for %0d cycles after reset", OUTPUTS, CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
