// Fast-forward engine: recovers the loop indices and host address at a packet's first byte.
module dtu_ff_engine
  import dtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,
  input  logic                   flush_clear,

  // REQUEST
  input  logic                   req_valid,
  input  ff_request_t            req,
  output logic                   req_ready,

  // MEMORY READ
  output logic                   read_request,
  output logic [DT_W-1:0]        read_datatype,
  output logic [1:0]             read_macro,       // snapshot macro
  output logic [7:0]             read_address,     // snapshot address
  input  logic                   read_grant,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]           read_entry,       // the cycle after the grant
  input  logic [127:0]           read_snapshot,
  // verilator lint_on UNUSEDSIGNAL

  // RESULT
  output logic                   res_valid,
  output walk_t                  res,
  input  logic                   res_ready
);

  // A snapshot covers 16 KiB, so the remainder r below it is under 2^14. With b < blen the level-0
  // quotient is at most r, and each later quotient is at most the one below it, so seven radix-4
  // digits cover every level and the eighth cycle of a level is left for loading it.
  localparam int SNAPSHOT_SHIFT = 14;
  localparam int STEPS          = SNAPSHOT_SHIFT / 2;
  localparam int QUOTIENT_W     = 2 * STEPS;
  localparam int LEVELS         = 3;

  // FIELDS CARRIED TO THE RESULT
  typedef struct packed {
    logic [MSG_W-1:0]      msg;
    logic [PLEN_W-1:0]     length;
    logic [BEAT_PTR_W-1:0] start;
    logic [ADDR_W-1:0]     inc1;
    logic [ADDR_W-1:0]     inc2;
    logic [ADDR_W-1:0]     inc3;
  } packet_t;

  // DATATYPE ENTRY AND SNAPSHOT AS READ
  typedef struct packed {
    logic [CNT_W-1:0]      block_length;
    logic [CNT_W-1:0]      c1;
    logic [CNT_W-1:0]      c2;
    logic [ADDR_W-1:0]     s1;
    logic [ADDR_W-1:0]     j1;
    logic [ADDR_W-1:0]     j2;
    logic [ADDR_W-1:0]     inc2;
    logic [ADDR_W-1:0]     inc3;
    logic [CNT_W-1:0]      byte_in_block;
    logic [CNT_W-1:0]      i1;
    logic [CNT_W-1:0]      i2;
    logic [ADDR_W-1:0]     block_addr;
  } fetched_t;

  // CONTROL STATE
  logic                  header_valid;     // a request is held
  logic                  read_pending;
  logic                  capture;          // memory data arrives in this cycle
  logic                  fetched_valid;
  logic [LEVELS-1:0]     level_valid;
  logic                  result_loading;   // level-2 product still to finish
  logic                  result_adding;    // block address is added at the next edge
  logic                  result_valid;
  logic [2:0]            phase;            // 0: the next edge is a boundary

  logic                  accept;
  logic                  level_busy;
  logic                  running;
  logic                  stall;
  logic                  boundary;
  logic                  stepping;
  logic                  advance;
  logic                  base_load;
  logic                  result_load;

  assign req_ready = ~header_valid;
  assign accept = req_valid & ~header_valid;

  assign level_busy = |level_valid;
  assign running = fetched_valid | level_busy;
  assign stall = result_valid & level_valid[LEVELS-1];
  assign boundary = (phase == 3'd0) & running & ~stall & (fetched_valid | ~header_valid);
  assign stepping = (phase != 3'd0) & (level_busy | (phase == 3'd1));
  assign advance = boundary | stepping;
  assign base_load = stepping & (phase == 3'd2);
  assign result_load = boundary & level_valid[LEVELS-1];

  // Every level moves on at a boundary, which comes every eight edges while work remains. The edge
  // after a boundary always steps, to finish the products of the headers that moved on. An empty
  // pipeline then parks at phase 0, so a header reaching an idle engine starts at once. A boundary
  // also waits for the memory data of a header already taken, so a header that comes a cycle or two
  // late costs those cycles and not a whole turn of eight.
  always_ff @(posedge clk) begin
    if (!srst_n || flush_clear) begin
      header_valid <= 1'b0;
      read_pending <= 1'b0;
      capture <= 1'b0;
      fetched_valid <= 1'b0;
      level_valid <= '0;
      result_loading <= 1'b0;
      result_adding <= 1'b0;
      result_valid <= 1'b0;
      phase <= 3'd0;
    end else begin
      if (accept) begin
        header_valid <= 1'b1;
      end else if (boundary && fetched_valid) begin
        header_valid <= 1'b0;
      end

      if (accept) begin
        read_pending <= 1'b1;
      end else if (read_grant) begin
        read_pending <= 1'b0;
      end

      capture <= read_grant;

      if (capture) begin
        fetched_valid <= 1'b1;
      end else if (boundary) begin
        fetched_valid <= 1'b0;
      end

      if (boundary) begin
        level_valid <= {level_valid[LEVELS-2:0], fetched_valid};
      end

      result_loading <= result_load;
      result_adding <= result_loading;

      if (result_adding) begin
        result_valid <= 1'b1;
      end else if (res_ready) begin
        result_valid <= 1'b0;
      end

      if (advance) begin
        phase <= phase + 3'd1;
      end else begin
        phase <= 3'd0;
      end
    end
  end

  // CLOCK GATES
  logic                  header_clk;
  logic                  fetch_clk;
  logic                  load_clk;
  logic                  step_clk;
  logic                  base_clk;
  logic                  result_clk;
  logic                  address_clk;

  dtu_clock_gate header_gate (
    .clk         (clk),
    .enable      (accept | ~srst_n),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  dtu_clock_gate fetch_gate (
    .clk         (clk),
    .enable      (capture | ~srst_n),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  dtu_clock_gate load_gate (
    .clk         (clk),
    .enable      (boundary | ~srst_n),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  dtu_clock_gate step_gate (
    .clk         (clk),
    .enable      (advance | ~srst_n),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  dtu_clock_gate base_gate (
    .clk         (clk),
    .enable      (base_load | ~srst_n),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  dtu_clock_gate result_gate (
    .clk         (clk),
    .enable      (result_load | ~srst_n),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  dtu_clock_gate address_gate (
    .clk         (clk),
    .enable      (result_adding | ~srst_n),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  // HEADER
  ff_request_t           header;

  always_ff @(posedge header_clk) begin
    header <= req;
  end

  assign read_request = read_pending;
  assign read_datatype = header.datatype;
  assign read_macro = header.offset[SNAPSHOT_SHIFT +: 2];
  assign read_address = {header.msg, header.offset[OFFSET_W-1:SNAPSHOT_SHIFT+2]};

  // MEMORY DATA
  fetched_t              fetched;

  always_ff @(posedge fetch_clk) begin
    fetched.block_length <= read_entry[DT_BLEN_LO +: CNT_W];
    fetched.c1 <= read_entry[DT_C1_LO +: CNT_W];
    fetched.c2 <= read_entry[DT_C2_LO +: CNT_W];
    fetched.s1 <= read_entry[DT_S1_LO +: ADDR_W];
    fetched.j1 <= read_entry[DT_J1_LO +: ADDR_W];
    fetched.j2 <= read_entry[DT_J2_LO +: ADDR_W];
    fetched.inc2 <= read_entry[DT_INC2_LO +: ADDR_W];
    fetched.inc3 <= read_entry[DT_INC3_LO +: ADDR_W];
    fetched.byte_in_block <= read_snapshot[SN_BYTE_LO +: CNT_W];
    fetched.i1 <= read_snapshot[SN_I1_LO +: CNT_W];
    fetched.i2 <= read_snapshot[SN_I2_LO +: CNT_W];
    fetched.block_addr <= read_snapshot[SN_ADDR_LO +: ADDR_W];
  end

  // LEVELS
  logic [CNT_W-1:0]      load_index   [LEVELS];
  logic [QUOTIENT_W-1:0] load_addend  [LEVELS];
  logic [CNT_W-1:0]      load_divisor [LEVELS];
  logic [ADDR_W-1:0]     load_stride  [LEVELS];
  logic [ADDR_W-1:0]     load_base    [LEVELS];
  logic [QUOTIENT_W-1:0] quotient     [LEVELS];
  logic [CNT_W-1:0]      remainder    [LEVELS];
  logic [CNT_W-1:0]      divisor      [LEVELS];
  logic [ADDR_W-1:0]     address      [LEVELS];

  for (genvar l = 0; l < LEVELS; l++) begin : level
    dtu_ff_level #(
      .STEPS (STEPS)
    ) unit (
      .step_clk     (step_clk),
      .load_clk     (load_clk),
      .base_clk     (base_clk),
      .load         (phase == 3'd0),
      .clear        (phase == 3'd2),
      .load_index   (load_index[l]),
      .load_addend  (load_addend[l]),
      .load_divisor (load_divisor[l]),
      .load_stride  (load_stride[l]),
      .load_base    (load_base[l]),
      .quotient     (quotient[l]),
      .remainder    (remainder[l]),
      .divisor      (divisor[l]),
      .address      (address[l])
    );
  end

  // LEVEL 0: byte in block over the block length
  packet_t               level0_packet;
  logic [CNT_W-1:0]      level0_c1;
  logic [CNT_W-1:0]      level0_c2;
  logic [CNT_W-1:0]      level0_i1;
  logic [CNT_W-1:0]      level0_i2;
  logic [ADDR_W-1:0]     level0_j1;
  logic [ADDR_W-1:0]     level0_j2;

  assign load_index[0] = fetched.byte_in_block;
  assign load_addend[0] = header.offset[SNAPSHOT_SHIFT-1:0];
  assign load_divisor[0] = fetched.block_length;
  assign load_stride[0] = fetched.s1;

  // The next header is accepted on the edge after the boundary at the earliest, so its memory data is
  // captured on the third edge and the snapshot address is still held when the base loads on the second.
  assign load_base[0] = fetched.block_addr;

  always_ff @(posedge load_clk) begin
    level0_packet.msg <= header.msg;
    level0_packet.length <= header.length;
    level0_packet.start <= header.start;
    level0_packet.inc1 <= fetched.s1;
    level0_packet.inc2 <= fetched.inc2;
    level0_packet.inc3 <= fetched.inc3;
    level0_c1 <= fetched.c1;
    level0_c2 <= fetched.c2;
    level0_i1 <= fetched.i1;
    level0_i2 <= fetched.i2;
    level0_j1 <= fetched.j1;
    level0_j2 <= fetched.j2;
  end

  // LEVEL 1: level-1 index over c1
  packet_t               level1_packet;
  logic [CNT_W-1:0]      level1_block_length;
  logic [CNT_W-1:0]      level1_c2;
  logic [CNT_W-1:0]      level1_byte;
  logic [CNT_W-1:0]      level1_i2;
  logic [ADDR_W-1:0]     level1_j2;

  assign load_index[1] = level0_i1;
  assign load_addend[1] = quotient[0];
  assign load_divisor[1] = level0_c1;
  assign load_stride[1] = level0_j1;
  assign load_base[1] = address[0];

  always_ff @(posedge load_clk) begin
    level1_packet <= level0_packet;
    level1_block_length <= divisor[0];
    level1_c2 <= level0_c2;
    level1_byte <= remainder[0];
    level1_i2 <= level0_i2;
    level1_j2 <= level0_j2;
  end

  // LEVEL 2: level-2 index over c2
  packet_t               level2_packet;
  logic [CNT_W-1:0]      level2_block_length;
  logic [CNT_W-1:0]      level2_c1;
  logic [CNT_W-1:0]      level2_byte;
  logic [CNT_W-1:0]      level2_i1;

  assign load_index[2] = level1_i2;
  assign load_addend[2] = quotient[1];
  assign load_divisor[2] = level1_c2;
  assign load_stride[2] = level1_j2;
  assign load_base[2] = address[1];

  always_ff @(posedge load_clk) begin
    level2_packet <= level1_packet;
    level2_block_length <= level1_block_length;
    level2_c1 <= divisor[1];
    level2_byte <= level1_byte;
    level2_i1 <= remainder[1];
  end

  // RESULT
  packet_t               result_packet;
  logic [CNT_W-1:0]      result_block_length;
  logic [CNT_W-1:0]      result_c1;
  logic [CNT_W-1:0]      result_c2;
  logic [CNT_W-1:0]      result_byte;
  logic [CNT_W-1:0]      result_i1;
  logic [CNT_W-1:0]      result_i2;
  logic [ADDR_W-1:0]     result_address;

  always_ff @(posedge result_clk) begin
    result_packet <= level2_packet;
    result_block_length <= level2_block_length;
    result_c1 <= level2_c1;
    result_c2 <= divisor[2];
    result_byte <= level2_byte;
    result_i1 <= level2_i1;
    result_i2 <= remainder[2];
  end

  // The level-2 product is complete on the edge after the boundary, so the address follows one edge later.
  always_ff @(posedge address_clk) begin
    result_address <= address[2];
  end

  assign res_valid = result_valid;

  always_comb begin
    res.msg = result_packet.msg;
    res.length = result_packet.length;
    res.start = result_packet.start;
    res.block_addr = result_address;
    res.byte_in_block = result_byte;
    res.i1 = result_i1;
    res.i2 = result_i2;
    res.block_length = result_block_length;
    res.c1 = result_c1;
    res.c2 = result_c2;
    res.inc1 = result_packet.inc1;
    res.inc2 = result_packet.inc2;
    res.inc3 = result_packet.inc3;
  end

endmodule
