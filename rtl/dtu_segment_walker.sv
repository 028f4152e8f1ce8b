// Segment walker: cuts each packet's bytes into host-beat pieces of one block, one piece a cycle.
module dtu_segment_walker
  import dtu_pkg::*;
(
  input  logic   core_clk,
  input  logic   core_srst_n,
  input  logic   flush_stop,
  input  logic   flush_clear,

  // LOOP STATE AT EACH PACKET'S FIRST BYTE
  input  logic   res_valid,
  input  walk_t  res,
  output logic   res_ready,

  // PIECES TO THE ALIGNER
  output logic   piece_valid,
  output piece_t piece,
  input  logic   piece_ready,

  output logic   idle
);

  localparam int POS_W = BEAT_PTR_W + 6;

  // Blocks of 4 KiB or more are held as 4096 bytes. After its first block a packet has at most
  // 4095 bytes left, so its end still comes first.
  localparam logic [PLEN_W-1:0] LONG_BLOCK = PLEN_W'(4096);

  // TYPES

  // Loop state of one block in levels 1 and 2
  typedef struct packed {
    logic [CNT_W-1:0] left1;          // c1 - 1 - i1
    logic [CNT_W-1:0] left2;          // c2 - 1 - i2
    logic             last1;          // left1 == 0
    logic             last2;          // left2 == 0
    logic             near1;          // left1 == 1
    logic             near2;          // left2 == 1
  } levels_t;

  // Count constants of one packet
  typedef struct packed {
    logic [CNT_W-1:0] reload1;        // c1 - 1
    logic [CNT_W-1:0] reload2;        // c2 - 1
    logic             single1;        // c1 == 1
    logic             single2;        // c2 == 1
    logic             double1;        // c1 == 2
    logic             double2;        // c2 == 2
  } counts_t;

  // Address steps of one packet
  typedef struct packed {
    logic [ADDR_W-1:0] inc1;
    logic [ADDR_W-1:0] inc2;
    logic [ADDR_W-1:0] inc3;
  } increments_t;

  // Constants of one packet
  typedef struct packed {
    logic [MSG_W-1:0]  msg;
    logic [PLEN_W-1:0] length;
    logic [PLEN_W-1:0] block_length;  // at most LONG_BLOCK
    counts_t           counts;
    increments_t       increments;
  } packet_t;

  // FUNCTIONS

  // Loop state of the next block
  function automatic levels_t step_levels(levels_t now, logic far1, logic far2, counts_t counts);
    levels_t next;
    next = now;
    if (!now.last1) begin
      next.left1 = now.left1 - 1'b1;
      next.last1 = now.near1;
      next.near1 = far1;
    end else begin
      next.left1 = counts.reload1;
      next.last1 = counts.single1;
      next.near1 = counts.double1;
      if (!now.last2) begin
        next.left2 = now.left2 - 1'b1;
        next.last2 = now.near2;
        next.near2 = far2;
      end else begin
        next.left2 = counts.reload2;
        next.last2 = counts.single2;
        next.near2 = counts.double2;
      end
    end
    return next;
  endfunction

  // Address step that leaves a block
  function automatic logic [ADDR_W-1:0] step_increment(logic last1, logic last2, increments_t increments);
    if (!last1) begin
      return increments.inc1;
    end else if (!last2) begin
      return increments.inc2;
    end else begin
      return increments.inc3;
    end
  endfunction

  // HANDSHAKES
  logic arrival_valid;
  logic prepared_valid;
  logic walk_valid;
  logic piece_valid_q;
  logic segment_last;
  logic segment_ends_packet;
  logic run;
  logic out_ready;
  logic take;
  logic load;
  logic fill;
  logic beat_step;
  logic block_step;

  assign run = !flush_stop;
  assign out_ready = run && (!piece_valid_q || piece_ready);
  assign take = walk_valid && out_ready;
  assign load = run && prepared_valid && (!walk_valid || (out_ready && segment_last && segment_ends_packet));
  assign fill = run && arrival_valid && (!prepared_valid || load);
  assign beat_step = take && !segment_last;
  assign block_step = take && segment_last && !segment_ends_packet;

  // res_ready takes the load in the same cycle, so packets of one piece follow each other without a
  // bubble. piece_valid drops as soon as flush_stop rises, so no piece is handed over after it.
  assign res_ready = run && (!arrival_valid || !prepared_valid || load);
  assign piece_valid = piece_valid_q && run;
  assign idle = !(arrival_valid || prepared_valid || walk_valid || piece_valid_q);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      arrival_valid <= 1'b0;
      prepared_valid <= 1'b0;
      walk_valid <= 1'b0;
      piece_valid_q <= 1'b0;
    end else begin
      if (res_ready) begin
        arrival_valid <= res_valid;
      end
      if (fill) begin
        prepared_valid <= 1'b1;
      end else if (load) begin
        prepared_valid <= 1'b0;
      end
      if (load) begin
        walk_valid <= 1'b1;
      end else if (take && segment_last && segment_ends_packet) begin
        walk_valid <= 1'b0;
      end
      if (out_ready) begin
        piece_valid_q <= walk_valid;
      end
    end
  end

  // ARRIVAL
  walk_t arrival;

  always_ff @(posedge core_clk) begin
    if (res_valid && res_ready) begin
      arrival <= res;
    end
  end

  // PREPARATION
  packet_t               arrival_constants;
  levels_t               arrival_levels;
  logic [ADDR_W-1:0]     arrival_first_addr;
  logic                  arrival_ends_first;
  logic [PLEN_W-1:0]     arrival_first_length;
  logic [PLEN_W:0]       arrival_shortfall;
  logic [POS_W-1:0]      arrival_beat_position;
  logic                  arrival_far1;
  logic                  arrival_far2;

  always_comb begin
    arrival_constants.msg = arrival.msg;
    arrival_constants.length = arrival.length;
    if (arrival.block_length >= CNT_W'(LONG_BLOCK)) begin
      arrival_constants.block_length = LONG_BLOCK;
    end else begin
      arrival_constants.block_length = arrival.block_length[PLEN_W-1:0];
    end
    arrival_constants.counts.reload1 = arrival.c1 - 1'b1;
    arrival_constants.counts.reload2 = arrival.c2 - 1'b1;
    arrival_constants.counts.single1 = arrival.c1 == CNT_W'(1);
    arrival_constants.counts.single2 = arrival.c2 == CNT_W'(1);
    arrival_constants.counts.double1 = arrival.c1 == CNT_W'(2);
    arrival_constants.counts.double2 = arrival.c2 == CNT_W'(2);
    arrival_constants.increments.inc1 = arrival.inc1;
    arrival_constants.increments.inc2 = arrival.inc2;
    arrival_constants.increments.inc3 = arrival.inc3;
  end

  // Indices as steps left, c + ~i = c - 1 - i
  always_comb begin
    arrival_levels.left1 = arrival.c1 + ~arrival.i1;
    arrival_levels.left2 = arrival.c2 + ~arrival.i2;
    arrival_levels.last1 = arrival_levels.left1 == CNT_W'(0);
    arrival_levels.last2 = arrival_levels.left2 == CNT_W'(0);
    arrival_levels.near1 = arrival_levels.left1 == CNT_W'(1);
    arrival_levels.near2 = arrival_levels.left2 == CNT_W'(1);
    arrival_far1 = arrival_levels.left1 == CNT_W'(2);
    arrival_far2 = arrival_levels.left2 == CNT_W'(2);
  end

  // First segment: the rest of the first block or the whole packet
  assign arrival_first_addr = arrival.block_addr + ADDR_W'(arrival.byte_in_block);
  assign arrival_ends_first = ((CNT_W + 1)'(arrival.length) + (CNT_W + 1)'(arrival.byte_in_block)) <= (CNT_W + 1)'(arrival.block_length);
  assign arrival_shortfall = (PLEN_W + 1)'(arrival.byte_in_block) + (PLEN_W + 1)'(arrival.length) + ~(PLEN_W + 1)'(arrival.block_length);
  assign arrival_beat_position = {arrival.start, 6'b0} - POS_W'(arrival_first_addr[5:0]);

  always_comb begin
    if (arrival_ends_first) begin
      arrival_first_length = arrival.length;
    end else begin
      arrival_first_length = arrival.block_length[PLEN_W-1:0] - arrival.byte_in_block[PLEN_W-1:0];
    end
  end

  // PREPARED PACKET
  packet_t               prepared_constants;
  levels_t               prepared_levels;
  logic                  prepared_far1;
  logic                  prepared_far2;
  logic [ADDR_W-1:0]     prepared_block_addr;
  logic [ADDR_W-1:0]     prepared_increment;
  logic [ADDR_W-1:0]     prepared_first_addr;
  logic                  prepared_ends_first;
  logic [PLEN_W-1:0]     prepared_first_length;
  logic [PLEN_W:0]       prepared_shortfall;      // bytes after the first block, minus one
  logic [POS_W-1:0]      prepared_beat_position;

  always_ff @(posedge core_clk) begin
    if (fill) begin
      prepared_constants <= arrival_constants;
      prepared_levels <= arrival_levels;
      prepared_far1 <= arrival_far1;
      prepared_far2 <= arrival_far2;
      prepared_block_addr <= arrival.block_addr;
      prepared_increment <= step_increment(arrival_levels.last1, arrival_levels.last2, arrival_constants.increments);
      prepared_first_addr <= arrival_first_addr;
      prepared_ends_first <= arrival_ends_first;
      prepared_first_length <= arrival_first_length;
      prepared_shortfall <= arrival_shortfall;
      prepared_beat_position <= arrival_beat_position;
    end
  end

  // LOAD VALUES
  logic [PLEN_W-1:0]     load_end;
  logic [PLEN_W-1:0]     load_after;
  logic [PLEN_W:0]       load_margin;
  logic [ADDR_W-1:0]     load_block_addr;
  levels_t               load_levels;

  assign load_end = PLEN_W'(prepared_first_addr[5:0]) + prepared_first_length;
  assign load_after = prepared_shortfall[PLEN_W-1:0] + 1'b1;
  assign load_margin = prepared_shortfall - (PLEN_W + 1)'(prepared_constants.block_length);
  assign load_block_addr = prepared_block_addr + prepared_increment;
  assign load_levels = step_levels(prepared_levels, prepared_far1, prepared_far2, prepared_constants.counts);

  // WALK STATE
  // The state describes the piece to emit next. Its segment is the part of one block inside the
  // packet. The address of the block after it and the increment beyond that are kept one block
  // ahead, so that a block step only selects registers and the add has a whole cycle.
  packet_t               constants;
  levels_t               levels;              // of the next block
  logic [ADDR_W-1:0]     piece_addr;
  logic [PLEN_W-1:0]     segment_end;         // segment end, in bytes from the piece's beat base
  logic                  segment_first;
  logic [POS_W-1:0]      beat_position;       // buffer position of the piece's beat base
  logic [PLEN_W-1:0]     after_segment;       // packet bytes after the segment
  logic [PLEN_W:0]       after_margin;        // after_segment - block length - 1
  logic [ADDR_W-1:0]     next_block_addr;
  logic [ADDR_W-1:0]     next_increment;

  // STEP VALUES
  logic [ADDR_W-7:0]     step_beat;
  logic [PLEN_W-1:0]     step_length;
  logic [PLEN_W-1:0]     step_end;
  logic [POS_W-1:0]      step_position;
  levels_t               step_next_levels;

  // The 42-bit beat step is split into three 14-bit increments chosen by the carries below them, so
  // the step does not ripple through all 42 bits in the loop.
  logic [13:0]           beat_low;
  logic [13:0]           beat_middle;
  logic [13:0]           beat_high;
  logic                  carry_low;
  logic                  carry_middle;

  assign beat_low = piece_addr[19:6];
  assign beat_middle = piece_addr[33:20];
  assign beat_high = piece_addr[47:34];
  assign carry_low = &beat_low;
  assign carry_middle = carry_low & (&beat_middle);
  assign step_beat[13:0] = beat_low + 1'b1;
  assign step_beat[27:14] = carry_low ? beat_middle + 1'b1 : beat_middle;
  assign step_beat[41:28] = carry_middle ? beat_high + 1'b1 : beat_high;
  assign step_length = after_margin[PLEN_W] ? after_segment : constants.block_length;
  assign step_end = PLEN_W'(next_block_addr[5:0]) + step_length;
  assign step_position = beat_position + POS_W'(segment_end) - POS_W'(next_block_addr[5:0]);
  assign step_next_levels = step_levels(levels, levels.left1 == CNT_W'(2), levels.left2 == CNT_W'(2), constants.counts);

  always_ff @(posedge core_clk) begin
    if (load) begin
      constants <= prepared_constants;
      levels <= load_levels;
      piece_addr <= prepared_first_addr;
      segment_end <= load_end;
      segment_last <= load_end <= PLEN_W'(64);
      segment_ends_packet <= prepared_ends_first;
      segment_first <= 1'b1;
      beat_position <= prepared_beat_position;
      after_segment <= load_after;
      after_margin <= load_margin;
      next_block_addr <= load_block_addr;
      next_increment <= step_increment(load_levels.last1, load_levels.last2, prepared_constants.increments);
    end else if (block_step) begin
      levels <= step_next_levels;
      piece_addr <= next_block_addr;
      segment_end <= step_end;
      segment_last <= step_end <= PLEN_W'(64);
      segment_ends_packet <= after_margin[PLEN_W];
      segment_first <= 1'b1;
      beat_position <= step_position;
      after_segment <= after_segment - constants.block_length;
      after_margin <= after_margin - (PLEN_W + 1)'(constants.block_length);
      next_block_addr <= next_block_addr + next_increment;
      next_increment <= step_increment(step_next_levels.last1, step_next_levels.last2, constants.increments);
    end else if (beat_step) begin
      piece_addr <= {step_beat, 6'b0};
      segment_end <= segment_end - PLEN_W'(64);
      segment_last <= segment_end <= PLEN_W'(128);
      segment_first <= 1'b0;
      beat_position <= beat_position + POS_W'(64);
    end
  end

  // PIECE
  logic [6:0] beats_to_end;
  logic [6:0] beats_to_page;

  assign beats_to_end = segment_end[PLEN_W-1:6] + 7'(|segment_end[5:0]);
  assign beats_to_page = 7'd64 - 7'(piece_addr[11:6]);

  always_ff @(posedge core_clk) begin
    if (take) begin
      piece.msg <= constants.msg;
      piece.addr <= piece_addr;
      piece.len <= (segment_last ? segment_end[6:0] : 7'd64) - 7'(piece_addr[5:0]);
      piece.position <= beat_position + POS_W'(piece_addr[5:0]);
      piece.burst_first <= segment_first || (piece_addr[11:6] == 6'd0);
      piece.burst_beats <= (beats_to_end < beats_to_page) ? beats_to_end : beats_to_page;
      piece.burst_last <= segment_last || (piece_addr[11:6] == 6'd63);
      piece.packet_last <= segment_last && segment_ends_packet;
      piece.packet_length <= constants.length;
    end
  end

endmodule
