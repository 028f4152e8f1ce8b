module dtu_tb_scoreboard;
  import dtu_tb_pkg::*;

  // FINAL HOST MEMORY
  function automatic void check_memory();
    logic [511:0] expected_data;
    logic [63:0] expected_mask;
    logic [511:0] actual_data;
    logic [63:0] actual_mask;
    longint unsigned addr;
    int missing;
    int wrong;
    int outside;
    missing = 0;
    wrong = 0;
    outside = 0;
    foreach (expected_memory_mask[line_addr]) begin
      expected_data = expected_memory_data[line_addr];
      expected_mask = expected_memory_mask[line_addr];
      actual_data = host_memory_data.exists(line_addr) ? host_memory_data[line_addr] : '0;
      actual_mask = host_memory_mask.exists(line_addr) ? host_memory_mask[line_addr] : '0;
      for (int h = 0; h < 64; h++) begin
        if (!expected_mask[h])
          continue;
        addr = line_addr + longint'(h);
        if (!actual_mask[h]) begin
          missing++;
          if (missing <= 5)
            report_error($sformatf("host byte %h never written, expected %h", addr, expected_data[8*h +: 8]));
        end else if (actual_data[8*h +: 8] != expected_data[8*h +: 8]) begin
          wrong++;
          if (wrong <= 5)
            report_error($sformatf("host byte %h is %h, expected %h", addr,
                                   actual_data[8*h +: 8], expected_data[8*h +: 8]));
        end
      end
    end
    foreach (host_memory_mask[line_addr]) begin
      actual_mask = host_memory_mask[line_addr];
      expected_mask = expected_memory_mask.exists(line_addr) ? expected_memory_mask[line_addr] : '0;
      for (int h = 0; h < 64; h++) begin
        if (actual_mask[h] && !expected_mask[h]) begin
          outside++;
          if (outside <= 5)
            report_error($sformatf("host byte %h written, but the case expects no write there",
                                   line_addr + longint'(h)));
        end
      end
    end
    if (missing + wrong + outside > 0)
      report_error($sformatf("host memory: %0d bytes missing, %0d wrong, %0d written outside the expected bytes",
                             missing, wrong, outside));
  endfunction

  // COMPLETIONS, ORDER FREE
  function automatic void check_completions();
    logic [127:0] expected [$];
    logic [127:0] received [$];
    int i;
    int j;
    expected = expected_completions;
    received = received_completions;
    expected.sort();
    received.sort();
    i = 0;
    j = 0;
    while (i < expected.size() || j < received.size()) begin
      if (j >= received.size() || (i < expected.size() && expected[i] < received[j])) begin
        report_error($sformatf("completion %h (message %0d, status %0d) never sent",
                               expected[i], expected[i][120:116], expected[i][123:121]));
        i++;
      end else if (i >= expected.size() || received[j] < expected[i]) begin
        report_error($sformatf("completion %h (message %0d, status %0d) not expected",
                               received[j], received[j][120:116], received[j][123:121]));
        j++;
      end else begin
        i++;
        j++;
      end
    end
  endfunction

  // BURST SEQUENCE
  function automatic void check_burst_count();
    if (compare_bursts && have_bursts) begin
      if (aw_count != expected_bursts.size())
        report_error($sformatf("%0d bursts issued, the case has %0d", aw_count, expected_bursts.size()));
      if (w_count != expected_w_data.size())
        report_error($sformatf("%0d W beats issued, the case has %0d", w_count, expected_w_data.size()));
    end
    if (!host_quiet())
      report_error($sformatf("%0d bursts still open at the end of the case", bursts.size()));
  endfunction

  function automatic void check_case();
    check_memory();
    check_completions();
    check_burst_count();
  endfunction

  // STEADY-STATE RATES
  // Events per 1,000 cycles between the events at 10% and 90% of the run, so the start
  // and the drain are left out.
  function automatic int steady_rate(longint event_cycles [$]);
    int low;
    int high;
    longint cycles;
    if (event_cycles.size() < 20)
      return 0;
    low = event_cycles.size() / 10;
    high = event_cycles.size() - 1 - event_cycles.size() / 10;
    cycles = event_cycles[high] - event_cycles[low];
    if (cycles <= 0)
      return 0;
    return int'((longint'(high - low) * 1000) / cycles);
  endfunction

  // Picoseconds per 256-byte packet from the bytes written between 10% and 90% of all.
  function automatic int steady_ps_per_packet();
    longint total;
    longint sum;
    longint low_cycle;
    longint high_cycle;
    longint low_bytes;
    longint high_bytes;
    total = 0;
    foreach (w_beat_bytes[i])
      total += w_beat_bytes[i];
    if (total == 0)
      return 0;
    sum = 0;
    low_cycle = -1;
    high_cycle = -1;
    low_bytes = 0;
    high_bytes = 0;
    foreach (w_beat_bytes[i]) begin
      sum += w_beat_bytes[i];
      if (low_cycle < 0 && sum >= total / 10) begin
        low_cycle = w_beat_cycle[i];
        low_bytes = sum;
      end
      if (high_cycle < 0 && sum >= total - total / 10) begin
        high_cycle = w_beat_cycle[i];
        high_bytes = sum;
      end
    end
    if (high_bytes <= low_bytes)
      return 0;
    return int'(real'(high_cycle - low_cycle) * core_period_ns * 1000.0 * 256.0 / real'(high_bytes - low_bytes));
  endfunction

endmodule
