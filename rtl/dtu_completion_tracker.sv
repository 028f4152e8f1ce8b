// Per-message accounting of packets and write responses, and the completion stream.
module dtu_completion_tracker
  import dtu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_srst_n,
  input  logic                  flush_stop,
  input  logic                  flush_clear,

  // DISPATCH DECISION
  input  logic                  pkt_valid,
  input  logic [(1<<MSG_W)-1:0] pkt_select,     // message, one-hot
  input  logic [LEN_W-1:0]      pkt_end,        // offset + length
  input  logic [PLEN_W-1:0]     pkt_length,
  input  logic                  pkt_marker,
  output logic                  pkt_accept,
  output logic [DT_W-1:0]       pkt_datatype,

  // DECODER
  input  logic                  post_valid,
  input  logic [MSG_W-1:0]      post_msg,
  input  logic [DT_W-1:0]       post_datatype,
  input  logic [LEN_W-1:0]      post_length,
  input  logic [STATUS_W-1:0]   post_status,
  input  logic                  snap_error_valid,
  input  logic [MSG_W-1:0]      snap_error_msg,
  input  logic [MSG_W-1:0]      query_msg,
  output logic                  query_free,
  output logic                  query_active_ok,
  output logic [DT_W-1:0]       query_datatype,
  input  logic [DT_W-1:0]       dt_query,
  output logic                  dt_query_in_use,

  // PACKET DONE
  input  logic                  done_valid,
  input  logic [MSG_W-1:0]      done_msg,
  input  logic [PLEN_W-1:0]     done_length,
  input  logic                  done_error,

  // CONTEXT MEMORY READ
  output logic                  ctx_re,
  output logic [MSG_W-1:0]      ctx_raddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CX_W-1:0]       ctx_rdata,      // the datatype field is not needed
  // verilator lint_on UNUSEDSIGNAL

  // COMPLETIONS
  output logic [127:0]          cpl_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,

  output logic                  drained
);

  localparam int MSGS = 1 << MSG_W;

  typedef enum logic [1:0] {
    FREE       = 2'd0,
    ACTIVE     = 2'd1,
    COMPLETING = 2'd2
  } state_t;

  // Bit i is the OR of bits below i, built as a log-depth prefix.
  function automatic logic [MSGS-1:0] below_or(input logic [MSGS-1:0] bits);
    logic [MSGS-1:0] prefix;
    prefix = bits << 1;
    for (int span = 1; span < MSGS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  function automatic logic [MSG_W-1:0] encode(input logic [MSGS-1:0] onehot);
    logic [MSG_W-1:0] index;
    index = '0;
    for (int m = 0; m < MSGS; m++) begin
      index = index | ({MSG_W{onehot[m]}} & MSG_W'(m));
    end
    return index;
  endfunction

  // PER-MESSAGE REGISTERS
  state_t                state       [MSGS];
  logic [STATUS_W-1:0]   status      [MSGS];
  logic [DT_W-1:0]       datatype    [MSGS];
  logic [LEN_W-1:0]      length      [MSGS];
  logic [REMAIN_W-1:0]   remaining   [MSGS];   // signed
  logic [OUTST_W-1:0]    outstanding [MSGS];

  logic [MSGS-1:0]       active;
  logic [MSGS-1:0]       completing;
  logic [MSGS-1:0]       exhausted;            // remaining <= 0, kept beside remaining
  logic [MSGS-1:0]       status_ok;
  logic [MSGS-1:0]       idle_count;           // outstanding = 0
  logic [MSGS-1:0]       finished;             // active, nothing left, nothing in flight

  for (genvar m = 0; m < MSGS; m++) begin : g_flags
    assign active[m] = (state[m] == ACTIVE);
    assign completing[m] = (state[m] == COMPLETING);
    assign status_ok[m] = (status[m] == ST_OK);
    assign idle_count[m] = (outstanding[m] == '0);
    assign finished[m] = active[m] & exhausted[m] & idle_count[m];
  end

  // U STAGE REGISTERS: the last cycle's decision and write response
  logic                  u_valid;
  logic [MSGS-1:0]       u_hit;
  logic                  u_accept;
  logic                  u_marker;
  logic                  u_beyond;
  logic                  d_valid;
  logic [MSGS-1:0]       d_hit;
  logic [PLEN_W-1:0]     d_length;
  logic                  d_error;

  // DECISION
  // The decision reads the registers in the same cycle. The U stage has not yet written the last
  // decision, so a marker or a packet beyond the length there, for the same message, counts as an
  // error already. Its drop count needs no forwarding: the U stage decides that from the registers.
  logic                  forward;
  logic                  beyond;
  logic [LEN_W-1:0]      pkt_message_length;

  always_comb begin
    pkt_message_length = '0;
    pkt_datatype = '0;
    for (int m = 0; m < MSGS; m++) begin
      pkt_message_length = pkt_message_length | ({LEN_W{pkt_select[m]}} & length[m]);
      pkt_datatype = pkt_datatype | ({DT_W{pkt_select[m]}} & datatype[m]);
    end
  end

  assign forward = u_valid & (|(u_hit & pkt_select)) & (u_marker | u_beyond);
  assign beyond = pkt_end > pkt_message_length;
  assign pkt_accept = pkt_valid
                    & ~pkt_marker
                    & (|(pkt_select & active & status_ok & ~exhausted))
                    & ~forward
                    & ~beyond;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      u_valid <= 1'b0;
      u_hit <= '0;
      d_valid <= 1'b0;
      d_hit <= '0;
    end else begin
      u_valid <= pkt_valid;
      u_hit <= pkt_valid ? pkt_select : '0;
      d_valid <= done_valid & ~flush_stop;
      d_hit <= (done_valid & ~flush_stop) ? (MSGS'(1) << done_msg) : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    u_accept <= pkt_accept;
    u_marker <= pkt_marker;
    u_beyond <= beyond;
    d_length <= done_length;
    d_error <= done_error;
  end

  // A collision with a response of the same message is settled here, a cycle ahead of the U stage, so
  // the remaining-count update starts from a registered length.
  logic                  same_next;
  logic [PLEN_W:0]       u_subtrahend;

  assign same_next = pkt_valid & done_valid & ~flush_stop & pkt_select[done_msg];

  always_ff @(posedge core_clk) begin
    u_subtrahend <= same_next ? ((PLEN_W+1)'(pkt_length) + (PLEN_W+1)'(done_length)) : {1'b0, pkt_length};
  end

  // U STAGE
  // A dropped packet counts when its message is active with bytes left. Its subtrahend also takes a
  // response to the same message in the same cycle; without that sum the two updates of one message
  // in one cycle would lose one.
  logic                  u_active;
  logic                  u_positive;
  logic                  u_status_ok;
  logic                  drop_counts;          // the U stage holds a drop, counted if its message allows
  logic                  set_error;
  logic [OUTST_W-1:0]    u_outstanding;
  logic [OUTST_W-1:0]    d_outstanding;
  logic [OUTST_W-1:0]    u_outstanding_next;
  logic [OUTST_W-1:0]    d_outstanding_next;

  always_comb begin
    u_outstanding = '0;
    d_outstanding = '0;
    for (int m = 0; m < MSGS; m++) begin
      u_outstanding = u_outstanding | ({OUTST_W{u_hit[m]}} & outstanding[m]);
      d_outstanding = d_outstanding | ({OUTST_W{d_hit[m]}} & outstanding[m]);
    end
  end

  assign u_active = |(u_hit & active);
  assign u_positive = |(u_hit & ~exhausted);
  assign u_status_ok = |(u_hit & status_ok);
  assign drop_counts = u_valid & ~u_accept & ~u_marker;
  assign set_error = u_valid & u_active & u_status_ok & (u_marker | (u_beyond & u_positive));

  assign u_outstanding_next = u_outstanding + 1'b1;
  assign d_outstanding_next = d_outstanding - 1'b1;

  // COMPLETION PICK
  // The pick is round robin over the registered ready vector. The pointer follows the winner one cycle
  // late, which only delays fairness, because a winner leaves the ready vector at once.
  logic [MSGS-1:0]       ready;
  logic [MSGS-1:0]       ready_next;
  logic [MSGS-1:0]       rotate_mask;          // messages after the last winner
  logic [MSGS-1:0]       masked;
  logic [MSGS-1:0]       candidates;
  logic [MSGS-1:0]       pick;
  logic                  pick_valid;
  logic [1:0]            reserved;             // queue entries taken or on their way
  logic                  p1_valid;
  logic [MSGS-1:0]       p1_pick;
  logic                  p2_valid;
  logic [MSG_W-1:0]      p2_msg;
  logic [STATUS_W-1:0]   p2_status;

  assign masked = ready & rotate_mask;
  assign candidates = (|masked) ? masked : ready;
  assign pick_valid = (|ready) & (reserved != 2'd2) & ~flush_clear;
  assign pick = pick_valid ? (candidates & ~below_or(candidates)) : '0;

  for (genvar m = 0; m < MSGS; m++) begin : g_ready
    assign ready_next[m] = finished[m]
                         & ~(u_valid & u_accept & u_hit[m])
                         & ~pick[m]
                         & ~flush_clear;
  end

  // COMPLETION PORT
  // cpl_ready drives the port register's hold enable directly; the queue behind it is only told.
  localparam int REC_W = CP_STAT_LO + STATUS_W;

  logic [REC_W-1:0]      queue [2];
  logic                  queue_write_slot;
  logic                  queue_read_slot;
  logic [1:0]            queue_count;
  logic                  port_load;
  logic                  queue_pop;
  logic                  transfer;
  logic [REC_W-1:0]      port_record;
  logic                  port_valid;
  logic [MSGS-1:0]       free_hit;
  logic [MSG_W-1:0]      port_msg;

  assign port_load = ~port_valid | cpl_ready;
  assign queue_pop = port_load & (queue_count != 2'd0);
  assign transfer = port_valid & cpl_ready;
  assign port_msg = port_record[CP_MSG_LO +: MSG_W];
  assign free_hit = transfer ? (MSGS'(1) << port_msg) : '0;

  // MESSAGE REGISTERS
  logic [MSGS-1:0]       post_hit;
  logic [MSGS-1:0]       snap_error_hit;

  assign post_hit = post_valid ? (MSGS'(1) << post_msg) : '0;
  assign snap_error_hit = snap_error_valid ? (MSGS'(1) << snap_error_msg) : '0;

  for (genvar m = 0; m < MSGS; m++) begin : g_message
    logic increment;
    logic decrement;

    assign increment = u_valid & u_accept & u_hit[m];
    assign decrement = d_valid & d_hit[m];

    always_ff @(posedge core_clk) begin
      if (!core_srst_n) begin
        state[m] <= FREE;
      end else if (post_hit[m]) begin
        state[m] <= ACTIVE;
      end else if (pick[m]) begin
        state[m] <= COMPLETING;
      end else if (free_hit[m]) begin
        state[m] <= FREE;
      end
    end

    // first error wins; in one cycle the decision comes first, then the response, then the decoder
    always_ff @(posedge core_clk) begin
      if (post_hit[m]) begin
        status[m] <= post_status;
      end else if (active[m] && status_ok[m]) begin
        if (set_error && u_hit[m]) begin
          status[m] <= u_marker ? ST_FRAMING : ST_BEYOND;
        end else if (decrement && d_error) begin
          status[m] <= ST_HOST_WRITE;
        end else if (snap_error_hit[m]) begin
          status[m] <= ST_SNAPSHOT;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (post_hit[m]) begin
        datatype[m] <= post_datatype;
        length[m] <= post_length;
      end
    end

    // COUNT UPDATE
    // Each message subtracts on its own, so an update does not wait for a selection among the 32
    // counts. Both differences start from registers; a counted drop takes the U stage's, otherwise a
    // response takes its own, and the choice comes last.
    logic                  counted;
    logic [REMAIN_W-1:0]   u_difference;
    logic [REMAIN_W-1:0]   d_difference;
    logic                  u_exhausts;          // u_difference <= 0
    logic                  d_exhausts;          // d_difference <= 0

    assign counted = u_hit[m] & drop_counts & active[m] & ~exhausted[m];
    assign u_difference = remaining[m] - REMAIN_W'(u_subtrahend);
    assign d_difference = remaining[m] - REMAIN_W'(d_length);
    assign u_exhausts = u_difference[REMAIN_W-1] || (u_difference == '0);
    assign d_exhausts = d_difference[REMAIN_W-1] || (d_difference == '0);

    // A flush sets an active message back to its full length: every packet will be sent again. It
    // clears only once every finished message has completed, so an active length is not zero then.
    always_ff @(posedge core_clk) begin
      if (post_hit[m]) begin
        remaining[m] <= {1'b0, post_length};
        exhausted[m] <= (post_length == '0);
      end else if (flush_clear && active[m]) begin
        remaining[m] <= {1'b0, length[m]};
        exhausted[m] <= 1'b0;
      end else if (counted) begin
        remaining[m] <= u_difference;
        exhausted[m] <= u_exhausts;
      end else if (decrement) begin
        remaining[m] <= d_difference;
        exhausted[m] <= d_exhausts;
      end
    end

    always_ff @(posedge core_clk) begin
      if (post_hit[m] || (flush_clear && active[m])) begin
        outstanding[m] <= '0;
      end else if (increment && !decrement) begin
        outstanding[m] <= u_outstanding_next;
      end else if (decrement && !increment) begin
        outstanding[m] <= d_outstanding_next;
      end
    end
  end

  // PICK PIPELINE: pick, context memory read, queue write
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      ready <= '0;
      rotate_mask <= '0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      ready <= ready_next;
      if (p1_valid) begin
        rotate_mask <= below_or(p1_pick);
      end
      p1_valid <= pick_valid;
      p2_valid <= p1_valid;
    end
  end

  // The status is final once the message is COMPLETING, which it is from this cycle on.
  logic [MSG_W-1:0]      p1_msg;
  logic [STATUS_W-1:0]   p1_status;

  assign p1_msg = encode(p1_pick);

  always_comb begin
    p1_status = '0;
    for (int m = 0; m < MSGS; m++) begin
      p1_status = p1_status | ({STATUS_W{p1_pick[m]}} & status[m]);
    end
  end

  always_ff @(posedge core_clk) begin
    p1_pick <= pick;
    p2_msg <= p1_msg;
    p2_status <= p1_status;
  end

  assign ctx_re = p1_valid;
  assign ctx_raddr = p1_msg;

  // COMPLETION QUEUE
  // The memory's read data goes straight into the queue entry.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
      queue_count <= 2'd0;
      reserved <= 2'd0;
    end else begin
      if (p2_valid) begin
        queue_write_slot <= ~queue_write_slot;
      end
      if (queue_pop) begin
        queue_read_slot <= ~queue_read_slot;
      end
      queue_count <= queue_count + {1'b0, p2_valid} - {1'b0, queue_pop};
      reserved <= reserved + {1'b0, pick_valid} - {1'b0, queue_pop};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    always_ff @(posedge core_clk) begin
      if (p2_valid && (queue_write_slot == 1'(e))) begin
        queue[e] <= {p2_status, p2_msg, ctx_rdata[CX_LEN_LO +: LEN_W], ctx_rdata[CX_TAG_LO +: TAG_W]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= queue_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      port_record <= queue[queue_read_slot];
    end
  end

  assign cpl_valid = port_valid;
  assign cpl_data = {{(128 - REC_W){1'b0}}, port_record};

  // DRAINED
  // Once a flush stops decisions, posts and responses, nothing new can finish, so the flush may clear
  // when no completion is waiting. The conditions are taken only in cycles with the stop already high,
  // so that a decision or post from the cycle before the stop has reached the registers.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= flush_stop & ~u_valid & ~d_valid & ~(|ready) & ~(|finished) & ~(|completing);
    end
  end

  // DECODER QUERIES
  logic [MSGS-1:0]       names;

  for (genvar m = 0; m < MSGS; m++) begin : g_names
    assign names[m] = (state[m] != FREE) & (datatype[m] == dt_query);
  end

  assign query_free = (state[query_msg] == FREE);
  assign query_active_ok = active[query_msg] & status_ok[query_msg];
  assign query_datatype = datatype[query_msg];
  assign dt_query_in_use = |names;

endmodule
