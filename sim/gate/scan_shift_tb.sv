`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 32;
  localparam int MAX_SHIFTS = 4096;
  localparam int MARGIN = 100;    // shifts beyond twice the longest chain

  // Both clock ports take the tester's 10 ns shift clock.
  logic        shift_clk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  always #5 shift_clk = ~shift_clk;

  pearlite_dtu dut (
    .rx_clk       (shift_clk),
    .rx_rst_n     (1'b1),
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .rx_tdata     (512'd0),
    .rx_tkeep     (64'd0),
    .rx_tuser     (64'd0),
    .rx_tlast     (1'b0),
    .rx_tvalid    (1'b0),
    .rx_tready    (),
    .host_awid    (),
    .host_awaddr  (),
    .host_awlen   (),
    .host_awsize  (),
    .host_awburst (),
    .host_awvalid (),
    .host_awready (1'b1),
    .host_wdata   (),
    .host_wstrb   (),
    .host_wlast   (),
    .host_wvalid  (),
    .host_wready  (1'b1),
    .host_bid     (4'd0),
    .host_bresp   (2'd0),
    .host_bvalid  (1'b0),
    .host_bready  (),
    .cpl_data     (),
    .cpl_valid    (),
    .cpl_ready    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN TABLE
  // One word per chain from the netlist trace, bit 15 set for an inverting chain and the length below.
  logic [15:0]       chain_words [CHAINS];
  logic [CHAINS-1:0] sent [MAX_SHIFTS];
  logic [CHAINS-1:0] seen [MAX_SHIFTS];

  initial begin
    string chain_file;
    int    seed;
    int    longest;
    int    shifts;
    int    length;
    int    compared;
    int    mismatches;
    int    first_mismatch;
    int    failed;
    bit    inverting;
    bit    table_ok;
    logic  expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_words[c] = 'x;
    end
    $readmemh(chain_file, chain_words);

    table_ok = 1'b1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_words[c]) || chain_words[c][14:0] == 0) begin
        $display("chain %2d  no length in the chain table", c);
        table_ok = 1'b0;
      end else if (chain_words[c][14:0] > longest) begin
        longest = chain_words[c][14:0];
      end
    end
    shifts = 2 * longest + MARGIN;
    if (!table_ok || shifts > MAX_SHIFTS) begin
      $display("SCAN SHIFT FAIL chain table unusable (longest chain %0d)", longest);
      $finish;
    end

    // SHIFT
    // Each cycle a random bit per chain goes in after the falling edge, and scan_out is read just before.
    seed = 20231;
    for (int n = 0; n < shifts; n++) begin
      sent[n] = $random(seed);
    end
    scan_in = sent[0];
    for (int n = 1; n < shifts; n++) begin
      @(negedge shift_clk);
      seen[n] = scan_out;
      scan_in = sent[n];
    end

    // COMPARE
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_words[c][14:0];
      inverting = chain_words[c][15];
      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int n = length; n < shifts; n++) begin
        expected = sent[n - length][c] ^ inverting;
        compared++;
        if (seen[n][c] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = n;
          end
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d  length %3d  %-13s  %4d bits out, pass", c, length,
                 inverting ? "inverting" : "non-inverting", compared);
      end else begin
        failed++;
        $display("chain %2d  length %3d  %-13s  %4d bits out, %0d wrong from shift %0d (read %b, expected %b), FAIL",
                 c, length, inverting ? "inverting" : "non-inverting", compared, mismatches,
                 first_mismatch, seen[first_mismatch][c], sent[first_mismatch - length][c] ^ inverting);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
