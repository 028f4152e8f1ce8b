// Byte aligner that reads the payload beats of each piece and rotates its bytes onto the host byte lanes.
module dtu_byte_aligner
  import dtu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_srst_n,
  input  logic                  scan_en,
  input  logic                  flush_stop,
  input  logic                  flush_clear,

  // pieces from the walker
  input  logic                  piece_valid,
  input  piece_t                piece,
  output logic                  piece_ready,

  // packets in stream order from dispatch
  input  logic                  retire_valid,
  input  retire_t               retire,
  output logic                  retire_ready,

  // payload buffer read port
  output logic                  ram_read_enable,
  output logic [BEAT_IDX_W-1:0] ram_read_addr,
  input  logic [511:0]          ram_read_data,
  input  logic [BEAT_PTR_W-1:0] core_wptr,
  output logic [BEAT_PTR_W-1:0] free_ptr,

  // configuration decoder read port
  input  logic                  cfg_req,
  input  logic [BEAT_IDX_W-1:0] cfg_ptr,
  output logic                  cfg_grant,
  output logic [511:0]          cfg_data,

  // write requests to the write master
  output logic                  aw_valid,
  output logic [ADDR_W-1:0]     aw_addr,
  output logic [BEATS_W-1:0]    aw_beats,
  input  logic                  aw_ready,

  // write beats to the write master
  output logic                  beat_valid,
  output logic [511:0]          beat_data,
  output logic [63:0]           beat_strobe,
  output logic                  beat_last,
  output logic [MSG_W-1:0]      beat_msg,
  output logic                  beat_packet_last,
  output logic [PLEN_W-1:0]     beat_packet_length,
  input  logic                  beat_ready
);

  // A retire entry lives from the packet's decision in dispatch until its last piece has passed, about
  // 50 core cycles. Three-beat packets at the stream's full rate come every 3.2 core cycles, so that is
  // 16 packets, and a shallower queue holds dispatch back below the rate of the engines.
  localparam int RETIRE_DEPTH  = 16;
  localparam int COARSE_BYTES  = 71;                // 64 lanes plus the fine shift of up to 7

  // WRITTEN BEATS
  logic [BEAT_PTR_W-1:0] written_ptr;               // core_wptr one cycle late, which is always safe
  logic [BEAT_PTR_W-1:0] written_count;

  function automatic logic beat_written(input logic [BEAT_PTR_W-1:0] beat,
                                        input logic [BEAT_PTR_W-1:0] free,
                                        input logic [BEAT_PTR_W-1:0] count);
    logic [BEAT_PTR_W-1:0] distance;
    distance = beat - free;
    return distance < count;
  endfunction

  always_ff @(posedge core_clk) begin
    if (flush_clear) begin
      written_ptr <= '0;
    end else begin
      written_ptr <= core_wptr;
    end
  end

  assign written_count = written_ptr - free_ptr;

  // PIPELINE ADVANCE
  // The select, window, shift and output stages move together on the registered ready.
  logic advance;
  logic out_valid;

  assign advance = !out_valid || beat_ready;

  // INPUT QUEUE
  // A head register with a spare behind it: the head is read without a multiplexer, and the ready
  // to the walker is registered.
  piece_t queue_head;
  piece_t queue_spare;
  logic   queue_head_valid;
  logic   queue_spare_valid;
  logic   queue_push;
  logic   queue_pop;
  logic   head_load;
  logic   spare_load;
  logic   spare_valid_next;
  logic   queue_head_clk;
  logic   queue_spare_clk;

  assign queue_push = piece_valid && piece_ready;
  assign head_load = (!queue_head_valid || queue_pop) && (queue_spare_valid || queue_push);
  assign spare_load = queue_push && !(head_load && !queue_spare_valid);
  assign spare_valid_next = spare_load || (queue_spare_valid && !head_load);

  dtu_clock_gate u_queue_head_gate (
    .clk         (core_clk),
    .enable      (head_load || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (queue_head_clk)
  );

  dtu_clock_gate u_queue_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (queue_spare_clk)
  );

  always_ff @(posedge queue_head_clk) begin
    queue_head <= queue_spare_valid ? queue_spare : piece;
  end

  always_ff @(posedge queue_spare_clk) begin
    queue_spare <= piece;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      queue_head_valid <= 1'b0;
      queue_spare_valid <= 1'b0;
      piece_ready <= 1'b0;
    end else begin
      queue_head_valid <= head_load || (queue_head_valid && !queue_pop);
      queue_spare_valid <= spare_valid_next;
      piece_ready <= !flush_stop && !spare_valid_next;
    end
  end

  // DECODE STAGE
  logic                  decode_valid;
  logic                  decode_load;
  logic                  request_load;
  logic                  first_pending;
  logic                  aw_free;
  logic [BEAT_PTR_W-1:0] head_beat;
  logic [5:0]            head_offset;
  logic [5:0]            head_lane;
  logic [6:0]            head_end;

  logic                  decode_first;
  logic [BEAT_PTR_W-1:0] decode_beat;
  logic [BEAT_PTR_W-1:0] decode_beat_next;
  logic                  decode_borrow;
  logic                  decode_cross;
  logic                  decode_written;
  logic                  decode_written_next;
  logic [5:0]            decode_rotation;
  logic [5:0]            decode_lane;
  logic [6:0]            decode_length;
  logic [MSG_W-1:0]      decode_msg;
  logic                  decode_burst_last;
  logic                  decode_packet_last;
  logic [PLEN_W-1:0]     decode_packet_length;

  assign head_beat = queue_head.position[BEAT_PTR_W+5:6];
  assign head_offset = queue_head.position[5:0];
  assign head_lane = queue_head.addr[5:0];
  assign head_end = {1'b0, head_offset} + queue_head.len;

  assign aw_free = !queue_head.burst_first || !aw_valid || aw_ready;
  assign decode_load = queue_head_valid && (!decode_valid || request_load) && aw_free && !flush_stop;
  assign queue_pop = decode_load;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      decode_valid <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      if (decode_load) begin
        decode_valid <= 1'b1;
        first_pending <= queue_head.packet_last;
      end else if (request_load) begin
        decode_valid <= 1'b0;
      end
    end
  end

  // The control registers of each stage sit behind a clock gate rather than a load enable, which
  // keeps the chain of stage enables free of high-fanout nets.
  logic decode_clk;

  dtu_clock_gate u_decode_gate (
    .clk         (core_clk),
    .enable      (decode_load || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (decode_clk)
  );

  // first byte in the upper beat of the window: borrow
  // last byte in the beat after the first: cross
  always_ff @(posedge decode_clk) begin
    decode_first <= first_pending;
    decode_beat <= head_beat;
    decode_beat_next <= head_beat + 1'b1;
    decode_borrow <= head_offset < head_lane;
    decode_cross <= head_end > 7'd64;
    decode_written <= beat_written(head_beat, free_ptr, written_count);
    decode_written_next <= beat_written(head_beat + 1'b1, free_ptr, written_count);
    decode_rotation <= head_offset - head_lane;
    decode_lane <= head_lane;
    decode_length <= queue_head.len;
    decode_msg <= queue_head.msg;
    decode_burst_last <= queue_head.burst_last;
    decode_packet_last <= queue_head.packet_last;
    decode_packet_length <= queue_head.packet_length;
  end

  // WRITE REQUEST
  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      aw_valid <= 1'b0;
    end else begin
      if (decode_load && queue_head.burst_first) begin
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
    end
  end

  logic aw_clk;

  dtu_clock_gate u_aw_gate (
    .clk         (core_clk),
    .enable      ((decode_load && queue_head.burst_first) || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= queue_head.addr;
    aw_beats <= queue_head.burst_beats;
  end

  // WINDOW PLAN
  // The plan registers hold the beats that the window will contain once every planned piece has
  // loaded it. A piece needs beat f, and beat f+1 when it crosses; at most one of them is new.
  logic [BEAT_PTR_W-1:0] plan_low_beat;
  logic [BEAT_PTR_W-1:0] plan_high_beat;
  logic                  plan_low_ok;
  logic                  plan_high_ok;
  logic                  low_has_beat;
  logic                  high_has_beat;
  logic                  high_has_next;

  logic                  plan_read;
  logic                  plan_read_next;
  logic                  plan_low_load;
  logic                  plan_low_from_ram;
  logic                  plan_high_load;
  logic                  plan_high_from_ram;
  logic [BEAT_PTR_W-1:0] plan_low_beat_next;
  logic [BEAT_PTR_W-1:0] plan_high_beat_next;
  logic                  plan_low_ok_next;
  logic                  plan_high_ok_next;

  assign low_has_beat = !decode_first && plan_low_ok && plan_low_beat == decode_beat;
  assign high_has_beat = !decode_first && plan_high_ok && plan_high_beat == decode_beat;
  assign high_has_next = !decode_first && plan_high_ok && plan_high_beat == decode_beat_next;

  always_comb begin
    plan_read = 1'b0;
    plan_read_next = 1'b0;
    plan_low_load = 1'b0;
    plan_low_from_ram = 1'b0;
    plan_high_load = 1'b0;
    plan_high_from_ram = 1'b0;
    plan_low_beat_next = plan_low_beat;
    plan_high_beat_next = plan_high_beat;
    plan_low_ok_next = plan_low_ok && !decode_first;
    plan_high_ok_next = plan_high_ok && !decode_first;
    if (decode_borrow) begin
      // beat f in the upper half
      plan_high_load = !high_has_beat;
      plan_high_from_ram = !high_has_beat && !low_has_beat;
      plan_read = plan_high_from_ram;
      plan_high_beat_next = decode_beat;
      plan_high_ok_next = 1'b1;
    end else begin
      // beat f in the lower half, beat f+1 in the upper half when crossing
      plan_low_load = !low_has_beat;
      plan_low_from_ram = !low_has_beat && !high_has_beat;
      plan_high_load = decode_cross && !high_has_next;
      plan_high_from_ram = plan_high_load;
      plan_read = plan_low_from_ram || plan_high_from_ram;
      plan_read_next = !plan_low_from_ram;
      plan_low_beat_next = decode_beat;
      plan_low_ok_next = 1'b1;
      if (decode_cross) begin
        plan_high_beat_next = decode_beat_next;
        plan_high_ok_next = 1'b1;
      end
    end
  end

  // REQUEST STAGE
  logic                  request_valid;
  logic                  request_go;
  logic                  request_read;
  logic                  request_written;
  logic [BEAT_PTR_W-1:0] request_beat_read;
  logic                  request_low_load;
  logic                  request_low_from_ram;
  logic                  request_high_load;
  logic                  request_high_from_ram;
  logic [BEAT_PTR_W-1:0] request_beat;
  logic [5:0]            request_rotation;
  logic [5:0]            request_lane;
  logic [6:0]            request_length;
  logic [MSG_W-1:0]      request_msg;
  logic                  request_burst_last;
  logic                  request_packet_last;
  logic [PLEN_W-1:0]     request_packet_length;

  assign request_load = decode_valid && (!request_valid || request_go) && !flush_stop;
  assign request_go = request_valid && advance && !flush_stop
                      && (!request_read || (request_written && !cfg_req));

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      request_valid <= 1'b0;
      plan_low_ok <= 1'b0;
      plan_high_ok <= 1'b0;
    end else begin
      if (request_load) begin
        request_valid <= 1'b1;
        plan_low_ok <= plan_low_ok_next;
        plan_high_ok <= plan_high_ok_next;
      end else if (request_go) begin
        request_valid <= 1'b0;
      end
    end
  end

  // a beat not yet written is looked at again every cycle
  always_ff @(posedge core_clk) begin
    if (request_load) begin
      request_written <= plan_read_next ? decode_written_next : decode_written;
    end else begin
      request_written <= beat_written(request_beat_read, free_ptr, written_count);
    end
  end

  logic request_clk;

  dtu_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (request_load || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    plan_low_beat <= plan_low_beat_next;
    plan_high_beat <= plan_high_beat_next;
    request_read <= plan_read;
    request_beat_read <= plan_read_next ? decode_beat_next : decode_beat;
    request_low_load <= plan_low_load;
    request_low_from_ram <= plan_low_from_ram;
    request_high_load <= plan_high_load;
    request_high_from_ram <= plan_high_from_ram;
    request_beat <= decode_beat;
    request_rotation <= decode_rotation;
    request_lane <= decode_lane;
    request_length <= decode_length;
    request_msg <= decode_msg;
    request_burst_last <= decode_burst_last;
    request_packet_last <= decode_packet_last;
    request_packet_length <= decode_packet_length;
  end

  // PAYLOAD RAM PORT
  // The decoder wins the port, except while this unit's read data waits on the RAM output for a
  // stalled pipeline: the RAM holds it only until the next read.
  logic select_valid;
  logic select_read;

  assign cfg_grant = cfg_req && (advance || !(select_valid && select_read));
  assign ram_read_enable = cfg_grant || (request_go && request_read);
  assign ram_read_addr = cfg_req ? cfg_ptr : request_beat_read[BEAT_IDX_W-1:0];
  assign cfg_data = ram_read_data;

  // SELECT STAGE
  logic                  select_advance;
  logic                  select_low_load;
  logic                  select_low_from_ram;
  logic                  select_low_from_high;  // complement of select_low_from_ram
  logic                  select_high_load;
  logic                  select_high_from_ram;
  logic                  select_high_from_low;  // complement of select_high_from_ram
  logic [BEAT_PTR_W-1:0] select_beat;
  logic [5:0]            select_rotation;
  logic [5:0]            select_lane;
  logic [6:0]            select_length;
  logic [MSG_W-1:0]      select_msg;
  logic                  select_burst_last;
  logic                  select_packet_last;
  logic [PLEN_W-1:0]     select_packet_length;

  assign select_advance = advance && select_valid;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= request_go;
    end
  end

  logic select_clk;

  dtu_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (request_go || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_read <= request_read;
    select_low_load <= request_low_load;
    select_low_from_ram <= request_low_from_ram;
    select_low_from_high <= !request_low_from_ram;
    select_high_load <= request_high_load;
    select_high_from_ram <= request_high_from_ram;
    select_high_from_low <= !request_high_from_ram;
    select_beat <= request_beat;
    select_rotation <= request_rotation;
    select_lane <= request_lane;
    select_length <= request_length;
    select_msg <= request_msg;
    select_burst_last <= request_burst_last;
    select_packet_last <= request_packet_last;
    select_packet_length <= request_packet_length;
  end

  // WINDOW STAGE
  logic         window_low_clk;
  logic         window_high_clk;
  logic [511:0] window_low;
  logic [511:0] window_high;

  dtu_clock_gate u_window_low_gate (
    .clk         (core_clk),
    .enable      ((select_advance && select_low_load) || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (window_low_clk)
  );

  dtu_clock_gate u_window_high_gate (
    .clk         (core_clk),
    .enable      ((select_advance && select_high_load) || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (window_high_clk)
  );

  always_ff @(posedge window_low_clk) begin
    window_low <= (ram_read_data & {512{select_low_from_ram}}) | (window_high & {512{select_low_from_high}});
  end

  always_ff @(posedge window_high_clk) begin
    window_high <= (ram_read_data & {512{select_high_from_ram}}) | (window_low & {512{select_high_from_low}});
  end

  logic                    window_valid;
  logic [2:0]              coarse_shift;      // rotation bits 5:3
  logic [2:0]              coarse_keep;       // their complement
  logic [2:0]              window_fine;
  logic [5:0]              window_lane;
  logic [6:0]              window_length;
  logic [MSG_W-1:0]        window_msg;
  logic                    window_burst_last;
  logic                    window_packet_last;
  logic [PLEN_W-1:0]       window_packet_length;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= select_valid;
    end
  end

  logic window_control_clk;

  dtu_clock_gate u_window_control_gate (
    .clk         (core_clk),
    .enable      (select_advance || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (window_control_clk)
  );

  always_ff @(posedge window_control_clk) begin
    coarse_shift <= select_rotation[5:3];
    coarse_keep <= ~select_rotation[5:3];
    window_fine <= select_rotation[2:0];
    window_lane <= select_lane;
    window_length <= select_length;
    window_msg <= select_msg;
    window_burst_last <= select_burst_last;
    window_packet_last <= select_packet_last;
    window_packet_length <= select_packet_length;
  end

  // COARSE ROTATION
  // Shift by 32, 16 and 8 bytes. The fine stage needs 7 bytes beyond lane 63, and the top byte of
  // the window is never selected. Each select is held in a true and a complement register, as are
  // the window loads above, so that every 2:1 multiplexer maps to one AND-OR cell rather than two.
  logic [126:0][7:0]         window_bytes;
  logic [94:0][7:0]          coarse_32;
  logic [78:0][7:0]          coarse_16;
  logic [COARSE_BYTES-1:0][7:0] coarse_8;

  assign window_bytes = {window_high[503:0], window_low};

  for (genvar i = 0; i < 95; i++) begin : g_coarse_32
    assign coarse_32[i] = (window_bytes[i + 32] & {8{coarse_shift[2]}}) | (window_bytes[i] & {8{coarse_keep[2]}});
  end

  for (genvar i = 0; i < 79; i++) begin : g_coarse_16
    assign coarse_16[i] = (coarse_32[i + 16] & {8{coarse_shift[1]}}) | (coarse_32[i] & {8{coarse_keep[1]}});
  end

  for (genvar i = 0; i < COARSE_BYTES; i++) begin : g_coarse_8
    assign coarse_8[i] = (coarse_16[i + 8] & {8{coarse_shift[0]}}) | (coarse_16[i] & {8{coarse_keep[0]}});
  end

  // SHIFT STAGE
  logic                         shift_clk;
  logic [COARSE_BYTES-1:0][7:0] shift_data;
  logic                         shift_valid;
  logic [2:0]                   fine_shift;   // rotation bits 2:0
  logic [2:0]                   fine_keep;    // their complement
  logic [5:0]                   shift_lane;
  logic [6:0]                   shift_length;
  logic [MSG_W-1:0]             shift_msg;
  logic                         shift_burst_last;
  logic                         shift_packet_last;
  logic [PLEN_W-1:0]            shift_packet_length;

  dtu_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      ((advance && window_valid) || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_data <= coarse_8;
    fine_shift <= window_fine;
    fine_keep <= ~window_fine;
    shift_lane <= window_lane;
    shift_length <= window_length;
    shift_msg <= window_msg;
    shift_burst_last <= window_burst_last;
    shift_packet_last <= window_packet_last;
    shift_packet_length <= window_packet_length;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      shift_valid <= 1'b0;
    end else if (advance) begin
      shift_valid <= window_valid;
    end
  end

  // FINE ROTATION
  logic [66:0][7:0] fine_4;
  logic [64:0][7:0] fine_2;
  logic [63:0][7:0] fine_1;

  for (genvar i = 0; i < 67; i++) begin : g_fine_4
    assign fine_4[i] = (shift_data[i + 4] & {8{fine_shift[2]}}) | (shift_data[i] & {8{fine_keep[2]}});
  end

  for (genvar i = 0; i < 65; i++) begin : g_fine_2
    assign fine_2[i] = (fine_4[i + 2] & {8{fine_shift[1]}}) | (fine_4[i] & {8{fine_keep[1]}});
  end

  for (genvar i = 0; i < 64; i++) begin : g_fine_1
    assign fine_1[i] = (fine_2[i + 1] & {8{fine_shift[0]}}) | (fine_2[i] & {8{fine_keep[0]}});
  end

  // STROBES
  logic [6:0]  lane_end;
  logic [63:0] strobe;

  assign lane_end = {1'b0, shift_lane} + shift_length;
  assign strobe = ({64{1'b1}} << shift_lane) & ~({64{1'b1}} << lane_end);

  // OUTPUT STAGE
  logic out_clk;

  dtu_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      ((advance && shift_valid) || !core_srst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    beat_data <= fine_1;
    beat_strobe <= strobe;
    beat_last <= shift_burst_last;
    beat_msg <= shift_msg;
    beat_packet_last <= shift_packet_last;
    beat_packet_length <= shift_packet_length;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= shift_valid;
    end
  end

  assign beat_valid = out_valid;

  // BUFFER FREEING
  // Skip entries are freed once written. A data packet's beats below the lowest beat of the piece
  // entering the window are free, and the whole packet once its last piece has entered.
  logic [RETIRE_DEPTH-1:0]                 retire_skip;
  logic [RETIRE_DEPTH-1:0][BEAT_PTR_W-1:0] retire_end;
  logic [3:0]                              retire_write_index;
  logic [RETIRE_DEPTH-1:0]                 retire_read_select;   // one-hot, for a short head read
  logic [4:0]                              retire_count;
  logic [4:0]                              retire_count_pushed;
  logic [4:0]                              retire_count_next;
  logic                                    retire_push;
  logic                                    retire_pop;
  logic                                    head_skip;
  logic [BEAT_PTR_W-1:0]                   head_free_end;
  logic                                    head_written;      // a cycle late, for the head of the last cycle
  logic                                    head_partial;
  logic [3:0]                              packets_done;

  assign retire_push = retire_valid && retire_ready;

  always_comb begin
    head_skip = 1'b0;
    head_free_end = '0;
    for (int i = 0; i < RETIRE_DEPTH; i++) begin
      head_skip = head_skip | (retire_read_select[i] & retire_skip[i]);
      head_free_end = head_free_end | ({BEAT_PTR_W{retire_read_select[i]}} & retire_end[i]);
    end
  end

  assign retire_pop = retire_count != 5'd0 && !flush_stop
                      && (head_skip ? head_written : packets_done != 4'd0);
  assign head_partial = retire_count != 5'd0 && !flush_stop && !head_skip
                        && packets_done == 4'd0 && select_advance;
  assign retire_count_pushed = retire_count + 5'(retire_push);
  assign retire_count_next = retire_pop ? retire_count_pushed - 5'd1 : retire_count_pushed;

  always_ff @(posedge core_clk) begin
    if (retire_push) begin
      retire_skip[retire_write_index] <= retire.skip;
      retire_end[retire_write_index] <= retire.start + BEAT_PTR_W'(retire.beats);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      retire_write_index <= '0;
      retire_read_select <= RETIRE_DEPTH'(1);
      retire_count <= '0;
      retire_ready <= 1'b0;
      head_written <= 1'b0;
      packets_done <= '0;
    end else begin
      retire_write_index <= retire_write_index + 4'(retire_push);
      if (retire_pop) begin
        retire_read_select <= {retire_read_select[RETIRE_DEPTH-2:0], retire_read_select[RETIRE_DEPTH-1]};
      end
      retire_count <= retire_count_next;
      // A pop always leaves room, so it comes last, after the count.
      retire_ready <= !flush_stop && (retire_pop || retire_count_pushed != 5'(RETIRE_DEPTH));
      head_written <= retire_count != 5'd0 && !retire_pop
                      && BEAT_PTR_W'(head_free_end - free_ptr) <= written_count;
      packets_done <= packets_done + 4'(select_advance && select_packet_last)
                      - 4'(retire_pop && !head_skip);
    end
  end

  // pointer cleared by the flush only
  always_ff @(posedge core_clk) begin
    if (flush_clear) begin
      free_ptr <= '0;
    end else if (retire_pop) begin
      free_ptr <= head_free_end;
    end else if (head_partial) begin
      free_ptr <= select_beat;
    end
  end

endmodule
