// Ingress parser that registers the stream, checks packet framing and feeds the payload buffer and header FIFO.
module dtu_ingress_parser
  import dtu_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_srst_n,
  input  logic                  scan_en,

  // STREAM
  input  logic [511:0]          rx_tdata,
  input  logic [63:0]           rx_tkeep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           rx_tuser,   // [63:46] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  rx_tlast,
  input  logic                  rx_tvalid,
  output logic                  rx_tready_q,

  // FLUSH
  input  logic                  flush_stop,
  input  logic                  flush_clear,

  // PAYLOAD BUFFER
  output logic                  buf_write_enable,
  output logic [511:0]          buf_write_data,
  input  logic [BEAT_PTR_W-1:0] buf_wptr,
  input  logic                  buf_space_ok,

  // HEADER FIFO
  output logic                  hdr_push,
  output header_t               hdr_data,
  input  logic                  hdr_space_ok
);

  localparam int BEAT_COUNT_W = BEATS_W - 1;   // beats after the first, 0 to 63

  // PORT FLOPS
  logic [511:0]       port_data;
  logic [63:0]        port_keep;
  logic [TU_USED-1:0] port_user;
  logic               port_last;
  logic               port_valid;
  logic               port_ready;   // rx_tready_q in the cycle of the transfer

  always_ff @(posedge rx_clk) begin
    port_data  <= rx_tdata;
    port_keep  <= rx_tkeep;
    port_user  <= rx_tuser[TU_USED-1:0];
    port_last  <= rx_tlast;
    port_valid <= rx_tvalid;
    port_ready <= rx_tready_q;
  end

  logic accept;
  logic clear;

  assign accept = port_valid && port_ready;
  assign clear  = !rx_srst_n || flush_stop || flush_clear;

  // FRAMING STATE
  logic                    in_packet;     // a first beat has been taken, tlast not yet
  logic                    discard;       // rest of the packet is dropped up to tlast
  logic                    error;         // a marker is owed at tlast
  logic [BEAT_COUNT_W-1:0] beats_left;    // expected beats still to come, current one included
  logic [5:0]              tail_bytes;    // bytes in the last beat, 0 meaning 64
  logic [MSG_W-1:0]        packet_msg;
  logic [BEAT_COUNT_W-1:0] fill_left;     // filler beats still to write
  logic                    marker_owed;   // marker of a single-beat packet, pushed next cycle

  // BEAT CHECKS
  // Length and tkeep are checked on the port flops, ahead of the skid select, to keep the
  // compare off the end of the decision path.
  logic [PLEN_W-1:0] port_length;
  logic [63:0]       first_tail_keep;
  logic [63:0]       body_tail_keep;
  logic              port_single;         // length 1 to 64
  logic              port_length_bad;     // length 0 or over 4096
  logic              port_keep_full;
  logic              port_keep_first_end; // tkeep of a first beat that is also the last
  logic              port_keep_body_end;  // tkeep of the last beat of the current packet

  assign port_length = port_user[TU_LEN_LO +: PLEN_W];

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      first_tail_keep[lane] = (port_length[5:0] == '0) || (6'(lane) < port_length[5:0]);
      body_tail_keep[lane]  = (tail_bytes == '0) || (6'(lane) < tail_bytes);
    end
  end

  assign port_single         = (port_length <= PLEN_W'(64));
  assign port_length_bad     = (port_length == '0) || (port_length > PLEN_W'(4096));
  assign port_keep_full      = (port_keep == '1);
  assign port_keep_first_end = (port_keep == first_tail_keep);
  assign port_keep_body_end  = (port_keep == body_tail_keep);

  // SKID ENTRY
  // A beat that arrives while the parser is busy keeps its data in the beat register and
  // its control here. Ready falls in the cycle after the parser turns busy, so at most one
  // beat is parked, and it is taken in the first cycle that is not busy, before ready can
  // let another beat in. The parser turns busy only at a tlast, so a parked beat is always
  // checked as a first beat.
  logic               skid_valid;
  logic [TU_USED-1:0] skid_user;
  logic               skid_last;
  logic               skid_single;
  logic               skid_length_bad;
  logic               skid_keep_full;
  logic               skid_keep_first_end;

  logic               in_valid;
  logic [TU_USED-1:0] in_user;
  logic               in_last;
  logic               in_single;
  logic               in_length_bad;
  logic               in_keep_full;
  logic               in_keep_first_end;

  assign in_valid          = skid_valid || accept;
  assign in_user           = skid_valid ? skid_user : port_user;
  assign in_last           = skid_valid ? skid_last : port_last;
  assign in_single         = skid_valid ? skid_single : port_single;
  assign in_length_bad     = skid_valid ? skid_length_bad : port_length_bad;
  assign in_keep_full      = skid_valid ? skid_keep_full : port_keep_full;
  assign in_keep_first_end = skid_valid ? skid_keep_first_end : port_keep_first_end;

  // HEADER FIELDS
  logic                    in_sop;
  pkt_type_t               in_kind;
  logic [MSG_W-1:0]        in_msg;
  logic [DT_W-1:0]         in_datatype;
  logic [OFFSET_W-1:0]     in_offset;
  logic [PLEN_W-1:0]       in_length;
  logic [BEAT_COUNT_W-1:0] beats_after_first;

  assign in_sop      = in_user[TU_SOP];
  assign in_kind     = pkt_type_t'(in_user[TU_TYPE_LO +: 2]);
  assign in_msg      = in_user[TU_MSG_LO +: MSG_W];
  assign in_datatype = in_user[TU_DT_LO +: DT_W];
  assign in_offset   = in_user[TU_OFF_LO +: OFFSET_W];
  assign in_length   = in_user[TU_LEN_LO +: PLEN_W];

  assign beats_after_first = in_length[11:6] - BEAT_COUNT_W'(in_length[5:0] == '0);

  logic fill_active;
  logic busy;
  logic take;

  assign fill_active = (fill_left != '0);
  assign busy        = fill_active || marker_owed;
  assign take        = in_valid && !busy && !clear;

  // TKEEP CHECK
  logic check_is_tail;
  logic keep_error;

  always_comb begin
    if (in_packet) begin
      check_is_tail = (beats_left == BEAT_COUNT_W'(1));
      keep_error    = check_is_tail ? !port_keep_body_end : !in_keep_full;
    end else begin
      check_is_tail = in_single;
      keep_error    = in_single ? !in_keep_first_end : !in_keep_full;
    end
  end

  // BEAT DECISION
  logic first_good;      // first beat of a packet with a good length
  logic first_bad;       // first beat with length 0 or over 4096
  logic body;            // beat inside a packet that is being written
  logic body_skip;       // beat inside a packet that is being discarded
  logic early_last;      // tlast before the expected beat count
  logic marker_now;
  logic owe_marker;
  logic write_beat;
  logic fill_step;
  logic fill_start;
  logic [BEAT_COUNT_W-1:0] fill_count;

  assign first_good = take && !in_packet && in_sop && !in_length_bad;
  assign first_bad  = take && !in_packet && in_sop && in_length_bad;
  assign body       = take && in_packet && !discard;
  assign body_skip  = take && in_packet && discard;

  assign early_last = in_last && !check_is_tail;
  assign owe_marker = first_good && in_last && (early_last || keep_error);
  assign marker_now = first_bad
                   || marker_owed
                   || (body && in_last && (error || keep_error || early_last))
                   || (body_skip && in_last && error);

  assign write_beat = first_good || body;
  assign fill_step  = fill_active && buf_space_ok;
  assign fill_start = (first_good || body) && early_last;
  assign fill_count = first_good ? beats_after_first : beats_left - 1'b1;

  always_ff @(posedge rx_clk) begin
    if (clear) begin
      in_packet   <= 1'b0;
      discard     <= 1'b0;
      error       <= 1'b0;
      fill_left   <= '0;
      marker_owed <= 1'b0;
    end else begin
      marker_owed <= owe_marker;
      if (fill_start) begin
        fill_left <= fill_count;
      end else if (fill_step) begin
        fill_left <= fill_left - 1'b1;
      end
      if (first_good) begin
        in_packet <= !in_last;
        discard   <= !in_last && in_single;
        error     <= in_single || keep_error;
      end else if (first_bad) begin
        in_packet <= !in_last;
        discard   <= !in_last;
        error     <= 1'b0;
      end else if (body) begin
        in_packet <= !in_last;
        discard   <= !in_last && check_is_tail;
        error     <= check_is_tail || error || keep_error;
      end else if (body_skip) begin
        in_packet <= !in_last;
        discard   <= !in_last;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (first_good) begin
      beats_left <= beats_after_first;
      tail_bytes <= in_length[5:0];
    end else if (body) begin
      beats_left <= beats_left - 1'b1;
    end
    if (take && !in_packet && in_sop) begin
      packet_msg <= in_msg;
    end
  end

  // SKID AND READY
  logic busy_next;

  assign busy_next = owe_marker
                  || fill_start
                  || (fill_active && !(fill_step && fill_left == BEAT_COUNT_W'(1)));

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      skid_valid  <= 1'b0;
      rx_tready_q <= 1'b0;
    end else begin
      skid_valid  <= in_valid && !take && !clear;
      rx_tready_q <= !flush_stop && buf_space_ok && hdr_space_ok && !busy_next;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (accept && !skid_valid) begin
      skid_user           <= port_user;
      skid_last           <= port_last;
      skid_single         <= port_single;
      skid_length_bad     <= port_length_bad;
      skid_keep_full      <= port_keep_full;
      skid_keep_first_end <= port_keep_first_end;
    end
  end

  // BEAT REGISTER
  // Every accepted beat is loaded; a beat parked in the skid entry keeps its data here
  // while filler beats are written with the zero mask.
  logic         beat_clk;
  logic [511:0] beat_data;
  logic         beat_zero;

  dtu_clock_gate u_beat_gate (
    .clk         (rx_clk),
    .enable      (accept || !rx_srst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= port_data;
  end

  always_ff @(posedge rx_clk) begin
    if (clear) begin
      buf_write_enable <= 1'b0;
    end else begin
      buf_write_enable <= write_beat || fill_step;
    end
    beat_zero <= !write_beat;
  end

  assign buf_write_data = beat_data & {512{!beat_zero}};

  // HEADER PUSH
  // The start pointer is taken when the push leaves, as the first beat is written in
  // that same cycle.
  logic                header_framing_error;
  pkt_type_t           header_kind;
  logic [MSG_W-1:0]    header_msg;
  logic [DT_W-1:0]     header_datatype;
  logic [OFFSET_W-1:0] header_offset;
  logic [PLEN_W-1:0]   header_length;

  always_ff @(posedge rx_clk) begin
    if (clear) begin
      hdr_push <= 1'b0;
    end else begin
      hdr_push <= first_good || marker_now;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (first_good) begin
      header_framing_error <= 1'b0;
      header_kind          <= in_kind;
      header_msg           <= in_msg;
      header_datatype      <= in_datatype;
      header_offset        <= in_offset;
      header_length        <= in_length;
    end else if (marker_now) begin
      header_framing_error <= 1'b1;
      header_kind          <= PKT_DATA;
      header_msg           <= first_bad ? in_msg : packet_msg;
      header_datatype      <= '0;
      header_offset        <= '0;
      header_length        <= '0;
    end
  end

  assign hdr_data.framing_error = header_framing_error;
  assign hdr_data.kind          = header_kind;
  assign hdr_data.msg           = header_msg;
  assign hdr_data.datatype      = header_datatype;
  assign hdr_data.offset        = header_offset;
  assign hdr_data.length        = header_length;
  assign hdr_data.start         = buf_wptr;

endmodule
