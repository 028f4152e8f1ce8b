module dtu_tb_response_model (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  longint     core_cycle,
  output logic [3:0] host_bid,
  output logic [1:0] host_bresp,
  output logic       host_bvalid,
  input  logic       host_bready
);
  import dtu_tb_pkg::*;

  logic   valid_q;
  bit     showing;
  bit     releasing;      // batch mode: answering back to back
  longint front;          // burst whose latency has been drawn
  longint front_due;
  int     gap_left;
  int     answered_in_row;
  int     longest_row;

  // the host interface is reset with the core domain
  assign host_bvalid = valid_q & core_rst_n;

  initial begin
    valid_q = 1'b0;
    host_bid = '0;
    host_bresp = '0;
    showing = 0;
    releasing = 0;
    front = -1;
    front_due = 0;
    gap_left = 0;
    answered_in_row = 0;
    longest_row = 0;
  end

  function automatic int complete_waiting();
    int count;
    count = 0;
    for (longint k = next_answer; k < next_w_burst; k++)
      count++;
    return count;
  endfunction

  // Reading a missing key would add it, so every read is behind exists().
  function automatic bit front_complete();
    if (!bursts.exists(next_answer))
      return 0;
    return bursts[next_answer].complete;
  endfunction

  function automatic bit response_ready();
    burst_t burst;
    if (!bursts.exists(next_answer))
      return 0;
    burst = bursts[next_answer];
    if (!burst.complete)
      return 0;
    if (front != next_answer) begin
      front = next_answer;
      case (response_mode)
        RESPONSE_RANDOM: front_due = longint'(burst.due_cycle) + random_range(response_latency, response_latency_max);
        default: front_due = longint'(burst.due_cycle) + response_latency;
      endcase
    end
    if (response_mode == RESPONSE_BATCH) begin
      if (!releasing && (complete_waiting() >= response_batch || core_cycle - longint'(burst.due_cycle) > 64))
        releasing = 1;
      return releasing;
    end
    return core_cycle >= front_due;
  endfunction

  always @(posedge core_clk) begin
    burst_t burst;
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      showing = 0;
      releasing = 0;
      front = -1;
      gap_left = 0;
      answered_in_row = 0;
    end else begin
      if (showing && host_bready) begin
        bursts.delete(next_answer);
        next_answer++;
        b_count++;
        last_host_activity = core_cycle;
        showing = 0;
        answered_in_row++;
        if (answered_in_row > longest_row)
          longest_row = answered_in_row;
        case (b_stall)
          STALL_SINGLE: gap_left = int'(b_count % 2);
          STALL_RANDOM: gap_left = random_percent(30) ? random_range(1, 6) : 0;
          default: gap_left = 0;
        endcase
      end else if (!showing) begin
        answered_in_row = 0;
      end
      if (!showing) begin
        if (gap_left > 0) begin
          gap_left--;
          valid_q <= 1'b0;
        end else if (response_ready()) begin
          burst = bursts[next_answer];
          host_bresp <= burst.response;
          host_bid <= burst.response_id;
          valid_q <= 1'b1;
          showing = 1;
        end else begin
          valid_q <= 1'b0;
          if (response_mode == RESPONSE_BATCH && !front_complete())
            releasing = 0;
        end
      end
    end
  end

endmodule
