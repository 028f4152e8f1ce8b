// AXI4 write master that issues the aligner's bursts and reports each packet when its last burst is answered.
module dtu_write_master
  import dtu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_srst_n,
  input  logic                  core_arst_n,
  input  logic                  scan_en,
  input  logic                  flush_stop,
  input  logic                  flush_clear,

  // write requests from the aligner
  input  logic                  aw_valid,
  input  logic [ADDR_W-1:0]     aw_addr,
  input  logic [BEATS_W-1:0]    aw_beats,
  output logic                  aw_ready,

  // write beats from the aligner
  input  logic                  beat_valid,
  input  logic [511:0]          beat_data,
  input  logic [63:0]           beat_strobe,
  input  logic                  beat_last,
  input  logic [MSG_W-1:0]      beat_msg,
  input  logic                  beat_packet_last,
  input  logic [PLEN_W-1:0]     beat_packet_length,
  output logic                  beat_ready,

  // host write address
  output logic [3:0]            host_awid,
  output logic [63:0]           host_awaddr,
  output logic [7:0]            host_awlen,
  output logic [2:0]            host_awsize,
  output logic [1:0]            host_awburst,
  output logic                  host_awvalid,
  input  logic                  host_awready,

  // host write data
  output logic [511:0]          host_wdata,
  output logic [63:0]           host_wstrb,
  output logic                  host_wlast,
  output logic                  host_wvalid,
  input  logic                  host_wready,

  // host write response
  input  logic [3:0]            host_bid,
  input  logic [1:0]            host_bresp,
  input  logic                  host_bvalid,
  output logic                  host_bready,

  // packets answered, to the completion tracker
  output logic                  done_valid,
  output logic [MSG_W-1:0]      done_msg,
  output logic [PLEN_W-1:0]     done_length,
  output logic                  done_error,

  output logic                  drained
);

  localparam int LENGTH_DEPTH      = 8;     // issued bursts whose data has not started
  localparam int OUTSTANDING_DEPTH = 64;    // bursts whose last beat has been taken
  localparam int OUTSTANDING_W     = 7;

  // FIXED FIELDS
  assign host_awid = 4'd0;
  assign host_awsize = 3'd6;
  assign host_awburst = 2'd1;

  // ADDRESS SKID
  logic                  aw_take;
  logic                  aw_accept;
  logic                  aw_source_valid;
  logic                  aw_commit;
  logic                  aw_skid_valid;
  logic                  aw_skid_valid_next;
  logic [ADDR_W-1:0]     aw_skid_addr;
  logic [BEATS_W-1:0]    aw_skid_beats;
  logic [ADDR_W-1:0]     aw_source_addr;
  logic [5:0]            aw_source_length;
  logic                  length_full;
  logic                  awvalid_q;

  // The port registers load in every cycle in which they are empty or their request is taken, so
  // host_awready and host_wready reach them through their clock gate enables. Requests and beats
  // that arrive during a flush are taken and dropped.
  assign aw_take = !awvalid_q || host_awready;
  assign aw_accept = aw_valid && aw_ready && !flush_stop;
  assign aw_source_valid = aw_skid_valid || aw_accept;
  assign aw_commit = aw_take && aw_source_valid && !flush_stop && !length_full;
  assign aw_source_addr = aw_skid_valid ? aw_skid_addr : aw_addr;
  assign aw_source_length = 6'(aw_skid_valid ? aw_skid_beats - 1'b1 : aw_beats - 1'b1);

  always_comb begin
    aw_skid_valid_next = aw_skid_valid;
    if (aw_commit && aw_skid_valid) begin
      aw_skid_valid_next = 1'b0;
    end else if (aw_accept && !aw_commit) begin
      aw_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      aw_skid_valid <= 1'b0;
      aw_ready <= 1'b0;
    end else begin
      aw_skid_valid <= aw_skid_valid_next;
      aw_ready <= flush_stop || !aw_skid_valid_next;
    end
  end

  // copied on every accept; the copy counts only when the request does not go straight to the port
  always_ff @(posedge core_clk) begin
    if (aw_accept) begin
      aw_skid_addr <= aw_addr;
      aw_skid_beats <= aw_beats;
    end
  end

  // ADDRESS PORT
  logic                  aw_port_clk;
  logic [ADDR_W-1:0]     awaddr_q;
  logic [5:0]            awlen_q;

  dtu_clock_gate u_aw_port_gate (
    .clk         (core_clk),
    .enable      (aw_take || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (aw_port_clk)
  );

  always_ff @(posedge aw_port_clk) begin
    awaddr_q <= aw_source_addr;
    awlen_q <= aw_source_length;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      awvalid_q <= 1'b0;
    end else if (aw_take) begin
      awvalid_q <= aw_commit;
    end
  end

  assign host_awaddr = {16'd0, awaddr_q};
  assign host_awlen = {2'd0, awlen_q};
  assign host_awvalid = awvalid_q && core_arst_n;

  // ISSUED BURST LENGTHS
  // A burst's length waits here from its address issue until its first data beat.
  logic [LENGTH_DEPTH-1:0][5:0] length_entry;
  logic [2:0]                   length_write_index;
  logic [2:0]                   length_read_index;
  logic [3:0]                   length_count;
  logic [3:0]                   length_count_next;
  logic                         length_pop;
  logic [5:0]                   length_head;

  assign length_full = length_count == 4'(LENGTH_DEPTH);
  assign length_head = length_entry[length_read_index];

  // both ready inputs reach this count, so it selects between precomputed values
  always_comb begin
    case ({aw_commit, length_pop})
      2'b10: length_count_next = length_count + 1'b1;
      2'b01: length_count_next = length_count - 1'b1;
      default: length_count_next = length_count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (aw_commit) begin
      length_entry[length_write_index] <= aw_source_length;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      length_write_index <= '0;
      length_read_index <= '0;
      length_count <= '0;
    end else begin
      length_write_index <= length_write_index + 3'(aw_commit);
      length_read_index <= length_read_index + 3'(length_pop);
      length_count <= length_count_next;
    end
  end

  // DATA SKID
  // A beat goes straight to an empty or departing port register, otherwise into the skid entry.
  // The first beat of a burst waits until the burst's address has been issued.
  logic                  w_take;
  logic                  beat_accept;
  logic                  burst_open;
  logic                  burst_issued;
  logic                  w_source_valid;
  logic                  w_load;
  logic                  w_skid_valid;
  logic                  w_skid_valid_next;
  logic                  w_skid_load;
  logic                  w_skid_clk;
  logic [511:0]          w_skid_data;
  logic [63:0]           w_skid_strobe;
  logic [5:0]            beats_left;
  logic                  wlast_next;
  logic                  wvalid_q;
  logic                  outstanding_full;

  assign w_take = !wvalid_q || host_wready;
  assign beat_accept = beat_valid && beat_ready && !flush_stop;
  assign burst_open = beats_left != 6'd0;
  assign burst_issued = burst_open || length_count != 4'd0;
  assign w_source_valid = burst_issued && (flush_stop || w_skid_valid || beat_accept);
  assign w_load = w_take && w_source_valid;
  assign length_pop = w_load && !burst_open;
  assign w_skid_load = beat_accept && !(w_load && !w_skid_valid);
  assign wlast_next = burst_open ? beats_left == 6'd1 : length_count != 4'd0 && length_head == 6'd0;

  always_comb begin
    w_skid_valid_next = w_skid_valid;
    if (w_load && w_skid_valid && !flush_stop) begin
      w_skid_valid_next = 1'b0;
    end else if (w_skid_load) begin
      w_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      w_skid_valid <= 1'b0;
      beat_ready <= 1'b0;
      beats_left <= '0;
    end else begin
      w_skid_valid <= w_skid_valid_next;
      beat_ready <= flush_stop || (!w_skid_valid_next && !outstanding_full);
      if (w_load) begin
        beats_left <= burst_open ? beats_left - 1'b1 : length_head;
      end
    end
  end

  dtu_clock_gate u_w_skid_gate (
    .clk         (core_clk),
    .enable      (w_skid_load || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= beat_data;
    w_skid_strobe <= beat_strobe;
  end

  // DATA PORT
  // During a flush the issued bursts are finished with beats that write no byte.
  logic w_port_clk;

  dtu_clock_gate u_w_port_gate (
    .clk         (core_clk),
    .enable      (w_take || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (w_port_clk)
  );

  always_ff @(posedge w_port_clk) begin
    host_wdata <= w_skid_valid ? w_skid_data : beat_data;
    host_wstrb <= flush_stop ? 64'd0 : (w_skid_valid ? w_skid_strobe : beat_strobe);
    host_wlast <= wlast_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      wvalid_q <= 1'b0;
    end else if (w_take) begin
      wvalid_q <= w_load;
    end
  end

  assign host_wvalid = wvalid_q && core_arst_n;

  // OUTSTANDING BURSTS
  // One entry per burst, pushed with its last beat; responses return in issue order.
  typedef struct packed {
    logic              packet_last;
    logic [MSG_W-1:0]  msg;
    logic [PLEN_W-1:0] length;
  } burst_t;

  burst_t [OUTSTANDING_DEPTH-1:0] burst_entry;
  burst_t                         burst_head;
  logic [5:0]                     burst_write_index;
  logic [5:0]                     burst_read_index;
  logic [OUTSTANDING_W-1:0]       burst_count;
  logic [OUTSTANDING_W-1:0]       burst_count_next;
  logic                           burst_push;
  logic                           burst_pop;

  assign burst_push = beat_accept && beat_last;
  assign burst_count_next = burst_count + OUTSTANDING_W'(burst_push) - OUTSTANDING_W'(burst_pop);
  assign outstanding_full = burst_count_next == OUTSTANDING_W'(OUTSTANDING_DEPTH);

  // one-hot read select, which maps to AND-OR cells rather than a tree of multiplexers
  always_comb begin
    burst_head = '0;
    for (int i = 0; i < OUTSTANDING_DEPTH; i++) begin
      burst_head = burst_head | (burst_entry[i] & {$bits(burst_t){burst_read_index == 6'(i)}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (burst_push) begin
      burst_entry[burst_write_index] <= {beat_packet_last, beat_msg, beat_packet_length};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      burst_write_index <= '0;
      burst_read_index <= '0;
      burst_count <= '0;
    end else begin
      burst_write_index <= burst_write_index + 6'(burst_push);
      burst_read_index <= burst_read_index + 6'(burst_pop);
      burst_count <= burst_count_next;
    end
  end

  // RESPONSES
  logic                     bvalid_q;
  logic [3:0]               bid_q;
  logic [1:0]               bresp_q;
  logic                     bready_q;
  logic                     bready_seen;          // bready as the host saw it at the last edge
  logic                     response_take;
  logic                     response_error;
  logic                     packet_error;
  logic                     error_total;
  logic [OUTSTANDING_W-1:0] issued_count;         // bursts issued and not answered

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      bvalid_q <= 1'b0;
      bready_q <= 1'b0;
      bready_seen <= 1'b0;
    end else begin
      bvalid_q <= host_bvalid;
      bready_q <= 1'b1;
      bready_seen <= bready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    bid_q <= host_bid;
    bresp_q <= host_bresp;
  end

  assign host_bready = bready_q && core_arst_n;

  assign response_take = bvalid_q && bready_seen;
  assign response_error = bresp_q != 2'd0 || bid_q != 4'd0;
  assign burst_pop = response_take && !flush_stop && burst_count != '0;
  assign error_total = packet_error || response_error;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      done_valid <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      done_valid <= burst_pop && burst_head.packet_last;
      if (burst_pop) begin
        packet_error <= error_total && !burst_head.packet_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (burst_pop) begin
      done_msg <= burst_head.msg;
      done_length <= burst_head.length;
      done_error <= error_total;
    end
  end

  // FLUSH
  // Every burst whose address reached the port is finished and answered before the drain is reported.
  logic                     issued_answer;
  logic [OUTSTANDING_W-1:0] issued_count_next;

  assign issued_answer = response_take && issued_count != '0;

  always_comb begin
    case ({aw_commit, issued_answer})
      2'b10: issued_count_next = issued_count + 1'b1;
      2'b01: issued_count_next = issued_count - 1'b1;
      default: issued_count_next = issued_count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      issued_count <= '0;
      drained <= 1'b0;
    end else begin
      issued_count <= issued_count_next;
      drained <= flush_stop && issued_count == '0;
    end
  end

endmodule
