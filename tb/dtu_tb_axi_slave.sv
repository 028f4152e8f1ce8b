module dtu_tb_axi_slave (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  longint       core_cycle,
  input  logic [3:0]   host_awid,
  input  logic [63:0]  host_awaddr,
  input  logic [7:0]   host_awlen,
  input  logic [2:0]   host_awsize,
  input  logic [1:0]   host_awburst,
  input  logic         host_awvalid,
  output logic         host_awready,
  input  logic [511:0] host_wdata,
  input  logic [63:0]  host_wstrb,
  input  logic         host_wlast,
  input  logic         host_wvalid,
  output logic         host_wready
);
  import dtu_tb_pkg::*;

  localparam int LONG_STALL_CYCLES = 600;
  localparam int LONG_OPEN_CYCLES = 200;    // ready high between long stalls

  bit  aw_stalled;
  int  aw_long_stall;
  bit  w_stalled;
  int  w_long_stall;
  int  w_port_position;   // W beats taken since the last wlast
  int  w_target;          // position that gets the one-cycle stall
  bit  w_target_valid;
  int  w_sweep;
  int  w_stall_hits [64];
  int  aw_stall_hits;
  int  w_open_left;
  int  long_stalls;
  longint first_stall_beats;       // stream beats taken by the end of the first long stall

  initial begin
    host_awready = 1'b0;
    host_wready = 1'b0;
    aw_stalled = 0;
    aw_long_stall = 0;
    w_stalled = 0;
    w_long_stall = 0;
    w_port_position = 0;
    w_target = 0;
    w_target_valid = 0;
    w_sweep = 0;
    aw_stall_hits = 0;
    w_open_left = 0;
    long_stalls = 0;
    first_stall_beats = 0;
    foreach (w_stall_hits[i])
      w_stall_hits[i] = 0;
  end

  function automatic int count_ones(logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic bit contiguous(logic [63:0] value);
    logic [63:0] shifted;
    if (value == 0)
      return 1;
    shifted = value;
    while (!shifted[0])
      shifted = shifted >> 1;
    return (shifted & (shifted + 64'd1)) == 0;
  endfunction

  // ADDRESS CHANNEL
  function automatic void take_aw();
    longint unsigned first;
    longint unsigned last;
    expected_burst_t expected;
    burst_t burst;
    first = host_awaddr;
    last = (host_awaddr & ~64'd63) + 64 * (longint'(host_awlen) + 1) - 1;
    if (host_awid != 0)
      report_error($sformatf("AW %0d: awid %0d, expected 0", aw_count, host_awid));
    if (host_awsize != 3'd6)
      report_error($sformatf("AW %0d: awsize %0d, expected 6", aw_count, host_awsize));
    if (host_awburst != 2'd1)
      report_error($sformatf("AW %0d: awburst %0d, expected INCR", aw_count, host_awburst));
    if (host_awlen > 8'd63)
      report_error($sformatf("AW %0d: awlen %0d is over 63", aw_count, host_awlen));
    if (host_awaddr[63:48] != 0)
      report_error($sformatf("AW %0d: awaddr %h has bits above 47", aw_count, host_awaddr));
    if ((first >> 12) != (last >> 12))
      report_error($sformatf("AW %0d: burst at %h of %0d beats crosses a 4 KiB boundary",
                             aw_count, host_awaddr, host_awlen + 1));

    if (compare_bursts && have_bursts) begin
      if (aw_count >= expected_bursts.size()) begin
        report_error($sformatf("AW %0d: addr %h awlen %0d, but the case has only %0d bursts",
                               aw_count, host_awaddr, host_awlen, expected_bursts.size()));
      end else begin
        expected = expected_bursts[aw_count];
        if (expected.addr != host_awaddr || expected.awlen != host_awlen)
          report_error($sformatf("AW %0d: addr %h awlen %0d, expected addr %h awlen %0d",
                                 aw_count, host_awaddr, host_awlen, expected.addr, expected.awlen));
      end
    end

    burst = '0;
    burst.addr = host_awaddr;
    burst.awlen = host_awlen;
    burst.sequence_number = 32'(aw_count);
    bursts[next_burst] = burst;
    next_burst++;
    aw_count++;
    last_host_activity = core_cycle;
  endfunction

  function automatic void set_error_response(inout burst_t burst);
    int range;
    range = int'(burst.error_range);
    burst.response = 2'd2;
    if (error_range_given[range]) begin
      burst.response = error_range_bresp[range];
      burst.response_id = error_range_bid[range];
    end else if (rotate_error_kinds) begin
      case (burst.sequence_number % 3)
        1: burst.response = 2'd3;
        2: begin
          burst.response = 2'd0;
          burst.response_id = 4'd1;
        end
        default: burst.response = 2'd2;
      endcase
    end
  endfunction

  // DATA CHANNEL
  function automatic void apply_w(logic [63:0] strobe, logic [511:0] data, logic last);
    burst_t burst;
    int position;
    longint unsigned line_addr;
    longint expected_index;
    expected_burst_t expected;
    logic [511:0] line_data;
    logic [63:0] line_mask;
    logic [511:0] owner_line_value;
    logic [7:0] owner;
    logic [511:0] byte_mask;
    bit end_of_burst;
    int range;
    longint key;
    key = next_w_burst;
    burst = bursts[key];
    position = int'(burst.beats_seen);
    line_addr = (burst.addr & ~64'd63) + 64 * longint'(position);

    if (position == 0 && (strobe & ((64'd1 << burst.addr[5:0]) - 64'd1)) != 0)
      report_error($sformatf("W of burst %0d at %h: strobe %h sets bytes below the burst address",
                             burst.sequence_number, burst.addr, strobe));
    if (!contiguous(strobe))
      report_error($sformatf("W of burst %0d beat %0d: strobe %h is not one run of bytes",
                             burst.sequence_number, position, strobe));
    end_of_burst = position == int'(burst.awlen);
    if (last != end_of_burst)
      report_error($sformatf("W of burst %0d beat %0d: wlast %0d, burst has awlen %0d",
                             burst.sequence_number, position, last, burst.awlen));

    if (compare_bursts && have_bursts && burst.sequence_number < expected_bursts.size()) begin
      expected = expected_bursts[burst.sequence_number];
      if (position <= int'(expected.awlen)) begin
        expected_index = longint'(expected.first_beat) + position;
        byte_mask = '0;
        for (int h = 0; h < 64; h++)
          byte_mask[8*h +: 8] = {8{expected_w_strobe[expected_index][h]}};
        if (expected_w_strobe[expected_index] != strobe
            || expected_w_last[expected_index] != last
            || (expected_w_data[expected_index] & byte_mask) != (data & byte_mask))
          report_error($sformatf("W of burst %0d beat %0d: strobe %h last %0d data differs %0d; expected strobe %h last %0d",
                                 burst.sequence_number, position, strobe, last,
                                 (expected_w_data[expected_index] & byte_mask) != (data & byte_mask),
                                 expected_w_strobe[expected_index], expected_w_last[expected_index]));
      end
    end

    // MEMORY AND OWNERS
    // The host answers with an error when a burst writes any byte in an error range; the
    // data is stored all the same.
    if (strobe != 0) begin
      line_data = host_memory_data.exists(line_addr) ? host_memory_data[line_addr] : '0;
      line_mask = host_memory_mask.exists(line_addr) ? host_memory_mask[line_addr] : '0;
      for (int h = 0; h < 64; h++) begin
        if (strobe[h]) begin
          line_data[8*h +: 8] = data[8*h +: 8];
          range = error_range_of(line_addr + longint'(h));
          if (range >= 0 && !burst.error) begin
            burst.error = 1;
            burst.error_range = 8'(range);
          end
        end
      end
      host_memory_data[line_addr] = line_data;
      host_memory_mask[line_addr] = line_mask | strobe;
      if (owner_map.exists(line_addr)) begin
        owner_line_value = owner_map[line_addr];
        for (int h = 0; h < 64; h++) begin
          owner = owner_line_value[8*h +: 8];
          if (strobe[h] && owner[6] && !owner[7]) begin
            if (message_closed[owner[4:0]])
              report_error($sformatf("W of burst %0d writes %h of message %0d after its completion",
                                     burst.sequence_number, line_addr + h, owner[4:0]));
            burst.owners[owner[4:0]] = 1'b1;
          end
        end
      end
    end

    w_count++;
    w_beat_cycle.push_back(core_cycle);
    w_beat_bytes.push_back(count_ones(strobe));
    written_bytes += count_ones(strobe);
    last_host_activity = core_cycle;
    burst.beats_seen++;
    if (last || end_of_burst) begin
      if (burst.error)
        set_error_response(burst);
      burst.complete = 1;
      burst.due_cycle = core_cycle;
      next_w_burst++;
    end
    bursts[key] = burst;
  endfunction

  function automatic void take_w(logic [63:0] strobe, logic [511:0] data, logic last);
    early_w_strobe.push_back(strobe);
    early_w_data.push_back(data);
    early_w_last.push_back(last);
    while (early_w_data.size() > 0 && next_w_burst < next_burst)
      apply_w(early_w_strobe.pop_front(), early_w_data.pop_front(), early_w_last.pop_front());
  endfunction

  // HANDSHAKES
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // the host interface is reset with the core domain
      clear_host();
      aw_stalled = 0;
      w_stalled = 0;
      w_port_position = 0;
      w_target_valid = 0;
    end else begin
      if (host_awvalid && host_awready) begin
        take_aw();
        aw_stalled = 0;
        while (early_w_data.size() > 0 && next_w_burst < next_burst)
          apply_w(early_w_strobe.pop_front(), early_w_data.pop_front(), early_w_last.pop_front());
      end
      if (host_wvalid && host_wready) begin
        take_w(host_wstrb, host_wdata, host_wlast);
        w_stalled = 0;
        w_port_position++;
        if (host_wlast) begin
          w_port_position = 0;
          w_target_valid = 0;
        end
      end
    end
  end

  // READY
  // Ready is set at the falling edge from what the block shows, so a one-cycle stall can
  // be aimed at a chosen beat of a burst.
  always @(negedge core_clk) begin
    int beats;
    case (aw_stall)
      STALL_SINGLE: begin
        if (host_awvalid && !aw_stalled && (aw_count % 4) != 3) begin
          host_awready <= 1'b0;
          aw_stalled = 1;
          aw_stall_hits++;
        end else begin
          host_awready <= 1'b1;
        end
      end
      STALL_RANDOM: begin
        if (aw_long_stall > 0) begin
          aw_long_stall--;
          host_awready <= 1'b0;
        end else if (random_percent(1)) begin
          aw_long_stall = random_range(8, 40);
          host_awready <= 1'b0;
        end else begin
          host_awready <= random_percent(65);
        end
      end
      default: host_awready <= 1'b1;
    endcase

    case (w_stall)
      STALL_SINGLE: begin
        if (host_wvalid && !w_target_valid) begin
          beats = 4;
          if (bursts.exists(next_w_burst))
            beats = int'(bursts[next_w_burst].awlen) + 1;
          w_target = w_sweep % beats;
          w_sweep++;
          w_target_valid = 1;
        end
        if (host_wvalid && !w_stalled && w_target_valid && w_port_position == w_target) begin
          host_wready <= 1'b0;
          w_stalled = 1;
          if (w_port_position < 64)
            w_stall_hits[w_port_position]++;
        end else begin
          host_wready <= 1'b1;
        end
      end
      STALL_RANDOM: begin
        if (w_long_stall > 0) begin
          w_long_stall--;
          host_wready <= 1'b0;
        end else if (random_percent(1)) begin
          w_long_stall = random_range(8, 40);
          host_wready <= 1'b0;
        end else begin
          host_wready <= random_percent(60);
        end
      end
      STALL_LONG: begin
        if (w_long_stall > 0) begin
          w_long_stall--;
          host_wready <= 1'b0;
          if (w_long_stall == 0) begin
            w_open_left = LONG_OPEN_CYCLES;
            if (long_stalls == 1)
              first_stall_beats = longint'(accepted_beat_cycle.size());
          end
        end else if (w_open_left > 0) begin
          w_open_left--;
          host_wready <= 1'b1;
        end else if (host_wvalid) begin
          w_long_stall = LONG_STALL_CYCLES;
          long_stalls++;
          host_wready <= 1'b0;
        end else begin
          host_wready <= 1'b1;
        end
      end
      default: host_wready <= 1'b1;
    endcase
  end

endmodule
