module dtu_tb_stream_driver (
  input  logic         rx_clk,
  input  longint       rx_cycle,
  output logic [511:0] rx_tdata,
  output logic [63:0]  rx_tkeep,
  output logic [63:0]  rx_tuser,
  output logic         rx_tlast,
  output logic         rx_tvalid,
  input  logic         rx_tready
);
  import dtu_tb_pkg::*;

  // A plan entry is a packet index, with RESEND set for a packet sent again after a flush.
  localparam int RESEND = 1 << 30;

  int  plan [$];
  bit  started [$];       // a beat of the packet has been accepted at some time
  int  current;           // packet on the port, -1 when none
  int  current_entry;
  int  beat_index;        // beat of the current packet on the port
  int  accepted_in_packet;
  bit  active;
  int  gap_left;
  int  sweep;
  int  gap_position;
  bit  hold;              // no new packet before hold_until
  real hold_until;
  int  resets_seen;
  bit  reset_request;
  longint accepted_beats;

  initial begin
    current = -1;
    current_entry = 0;
    beat_index = 0;
    accepted_in_packet = 0;
    active = 0;
    gap_left = 0;
    sweep = 0;
    gap_position = -1;
    hold = 0;
    hold_until = 0.0;
    resets_seen = 0;
    reset_request = 0;
    accepted_beats = 0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tuser = '0;
    rx_tlast = 1'b0;
    rx_tvalid = 1'b0;
  end

  // CONTROL FROM THE TEST
  function automatic void start();
    plan.delete();
    started.delete();
    foreach (packets[p]) begin
      plan.push_back(p);
      started.push_back(0);
    end
    current = -1;
    beat_index = 0;
    accepted_in_packet = 0;
    gap_left = 0;
    sweep = 0;
    gap_position = -1;
    hold = 0;
    reset_request = 0;
    resets_seen = 0;
    accepted_beats = 0;
    active = 1;
  endfunction

  function automatic void stop();
    active = 0;
    plan.delete();
    current = -1;
    hold = 0;
  endfunction

  function automatic bit done();
    return plan.size() == 0 && current < 0 && !hold;
  endfunction

  // The transport is told of a reset when it asserts. At the next edge a packet whose
  // first beat has not been taken is withdrawn; a packet cut in the middle runs on to
  // tlast, and the parser throws its remaining beats away. After a core reset beats can
  // still be taken until the rx side sees it, so the new plan waits grace_cycles rx cycles.
  function automatic void note_reset(int grace_cycles);
    real hold_end;
    resets_seen++;
    reset_request = 1;
    hold_end = now_ns() + real'(grace_cycles) * rx_period_ns;
    if (!hold || hold_end > hold_until)
      hold_until = hold_end;
    hold = 1;
  endfunction

  // Every packet of every message not yet completed is sent again: data and snapshot
  // writes, and posts, which the block ignores while the message is still posted. Every
  // datatype write is sent again in stream order, because a core reset marks them invalid.
  function automatic void replan();
    int fresh [$];
    foreach (plan[i]) begin
      if ((plan[i] & RESEND) == 0 && !started[plan[i]])
        fresh.push_back(plan[i]);
    end
    plan.delete();
    foreach (packets[p]) begin
      if (!started[p] || !packets[p].sop)
        continue;
      if (packets[p].kind == KIND_DATATYPE)
        plan.push_back(p | RESEND);
      else if (!packet_instance_done(p))
        plan.push_back(p | RESEND);
    end
    foreach (fresh[i])
      plan.push_back(fresh[i]);
  endfunction

  function automatic void choose_gap();
    int beats;
    gap_left = 0;
    case (rx_stall)
      STALL_SINGLE: begin
        if (beat_index == gap_position)
          gap_left = 1;
      end
      STALL_RANDOM: begin
        if (random_percent(2))
          gap_left = random_range(5, 30);
        else if (random_percent(25))
          gap_left = random_range(1, 3);
      end
      STALL_SLOW: begin
        // the header goes ahead and the core waits for each later beat
        if (beat_index > 0)
          gap_left = random_range(8, 48);
      end
      default: gap_left = 0;
    endcase
  endfunction

  function automatic void next_packet();
    int entry;
    int index;
    while (plan.size() > 0) begin
      entry = plan.pop_front();
      index = entry & (RESEND - 1);
      if ((entry & RESEND) != 0 && packets[index].kind != KIND_DATATYPE && packet_instance_done(index))
        continue;
      current = index;
      current_entry = entry;
      beat_index = 0;
      accepted_in_packet = 0;
      gap_position = int'(sweep % int'(packets[index].beats));
      sweep++;
      if (packets[index].sop && packets[index].kind == KIND_POST && packets[index].instance_id != NO_INSTANCE)
        message_closed[packets[index].msg] = 0;
      return;
    end
  endfunction

  // PORT
  always @(posedge rx_clk) begin
    bit taken;
    bit port_free;
    int beat;
    taken = rx_tvalid && rx_tready;
    port_free = !rx_tvalid || taken;
    if (taken && active && current >= 0) begin
      started[current] = 1;
      accepted_in_packet++;
      accepted_beats++;
      accepted_beat_cycle.push_back(rx_cycle);
      beat_index++;
      if (beat_index == int'(packets[current].beats))
        current = -1;
    end

    if (reset_request) begin
      reset_request = 0;
      if (current >= 0 && accepted_in_packet == 0) begin
        if ((current_entry & RESEND) == 0)
          plan.push_front(current);
        current = -1;
        port_free = 1;
      end
    end

    if (hold && now_ns() >= hold_until && current < 0) begin
      hold = 0;
      replan();
    end

    if (!active) begin
      rx_tvalid <= 1'b0;
    end else if (!port_free && current >= 0) begin
      rx_tvalid <= 1'b1;
    end else begin
      if (current < 0 && !hold) begin
        next_packet();
        if (current >= 0)
          choose_gap();
      end else if (current >= 0 && taken) begin
        choose_gap();
      end
      if (current < 0) begin
        rx_tvalid <= 1'b0;
      end else if (gap_left > 0) begin
        gap_left--;
        rx_tvalid <= 1'b0;
      end else begin
        beat = int'(packets[current].first) + beat_index;
        rx_tdata <= beat_data[beat];
        rx_tkeep <= beat_keep[beat];
        rx_tuser <= beat_user[beat];
        rx_tlast <= beat_last[beat];
        rx_tvalid <= 1'b1;
      end
    end
  end

endmodule
