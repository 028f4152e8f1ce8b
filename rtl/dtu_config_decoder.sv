// Configuration decoder: applies datatype, snapshot and post packets from the payload buffer.
module dtu_config_decoder
  import dtu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_srst_n,
  input  logic                  flush_stop,
  input  logic                  flush_clear,

  // DISPATCH
  input  logic                  cfg_start,
  // verilator lint_off UNUSEDSIGNAL
  input  header_t               cfg_header,     // a configuration header is never a marker
  // verilator lint_on UNUSEDSIGNAL
  output logic                  cfg_done,

  // PAYLOAD READ
  output logic                  pay_req,
  output logic [BEAT_PTR_W-1:0] pay_ptr,
  input  logic                  pay_grant,
  input  logic [511:0]          pay_data,       // the cycle after the grant
  input  logic [BEAT_PTR_W-1:0] core_wptr,

  // DATATYPE MEMORY
  output logic                  dt_ce,
  output logic                  dt_we,
  output logic [DT_W-1:0]       dt_addr,
  output logic [511:0]          dt_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]          dt_rdata,       // only the lengths and counts are checked
  // verilator lint_on UNUSEDSIGNAL

  // SNAPSHOT MEMORY
  output logic [3:0]            snap_ce,
  output logic [3:0]            snap_we,
  output logic [7:0]            snap_addr,
  output logic [3:0][127:0]     snap_wdata,

  // CONTEXT MEMORY WRITE
  output logic                  ctx_we,
  output logic [MSG_W-1:0]      ctx_waddr,
  output logic [CX_W-1:0]       ctx_wdata,

  // TRACKER
  output logic                  post_valid,
  output logic [MSG_W-1:0]      post_msg,
  output logic [DT_W-1:0]       post_datatype,
  output logic [LEN_W-1:0]      post_length,
  output logic [STATUS_W-1:0]   post_status,
  output logic                  snap_error_valid,
  output logic [MSG_W-1:0]      snap_error_msg,
  output logic [MSG_W-1:0]      query_msg,
  input  logic                  query_free,
  input  logic                  query_active_ok,
  input  logic [DT_W-1:0]       query_datatype,
  output logic [DT_W-1:0]       dt_query,
  input  logic                  dt_query_in_use
);

  localparam logic [LEN_W-1:0] MAX_LENGTH = LEN_W'(524288);
  localparam int HALF_W = ADDR_W / 2;

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    DT_READ    = 3'd1,   // snapshot: read the message's datatype
    DT_CAPTURE = 3'd2,
    REQUEST    = 3'd3,   // wait until the beat is written, then read it
    DATA       = 3'd4,
    CHECK      = 3'd5,
    SUM        = 3'd6,   // datatype: the second increment
    WRITE      = 3'd7
  } phase_t;

  phase_t                phase;
  pkt_type_t             kind;
  logic [MSG_W-1:0]      msg;
  logic [DT_W-1:0]       entry;              // datatype write: index
  logic [2:0]            group;              // snapshot write: first group
  logic [2:0]            beat;               // beat of the packet being applied
  logic [2:0]            last_beat;
  logic [BEAT_PTR_W-1:0] start;
  logic [BEAT_PTR_W-1:0] written;            // beats of this packet in the buffer, a cycle late
  logic [511:0]          payload;
  logic [DT_W-1:0]       valid_index;
  logic [63:0]           datatype_valid;

  // START
  // A snapshot write covers groups g to 7 at most, so beats past that are never read.
  logic [BEATS_W-1:0]    packet_beats;
  logic [3:0]            groups_left;
  logic [2:0]            start_last_beat;

  assign packet_beats = BEATS_W'((cfg_header.length + 13'd63) >> 6);
  assign groups_left = 4'd8 - {1'b0, cfg_header.offset[2:0]};
  assign start_last_beat = (packet_beats > BEATS_W'(groups_left))
                         ? 3'(groups_left - 4'd1)
                         : 3'(packet_beats - 1'b1);

  always_ff @(posedge core_clk) begin
    if (cfg_start) begin
      kind <= cfg_header.kind;
      msg <= cfg_header.msg;
      entry <= cfg_header.datatype;
      group <= cfg_header.offset[2:0];
      start <= cfg_header.start;
      last_beat <= (cfg_header.kind == PKT_SNAPSHOT) ? start_last_beat : 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    written <= core_wptr - start;
  end

  // PHASE
  logic                  last;

  assign last = (beat == last_beat);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear || flush_stop) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (cfg_start) begin
            phase <= (cfg_header.kind == PKT_SNAPSHOT) ? DT_READ : REQUEST;
          end
        end
        DT_READ: begin
          phase <= DT_CAPTURE;
        end
        DT_CAPTURE: begin
          phase <= REQUEST;
        end
        REQUEST: begin
          if (pay_req && pay_grant) begin
            phase <= DATA;
          end
        end
        DATA: begin
          phase <= CHECK;
        end
        CHECK: begin
          phase <= (kind == PKT_DATATYPE) ? SUM : WRITE;
        end
        SUM: begin
          phase <= WRITE;
        end
        WRITE: begin
          phase <= last ? IDLE : REQUEST;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_start) begin
      beat <= 3'd0;
    end else if (phase == WRITE) begin
      beat <= beat + 1'b1;
    end
  end

  // PAYLOAD READ
  // Beat start + n is in the buffer once the write pointer has moved more than n past start.
  assign pay_req = (phase == REQUEST) && (written > BEAT_PTR_W'(beat));
  assign pay_ptr = start + BEAT_PTR_W'(beat);

  always_ff @(posedge core_clk) begin
    if (phase == DATA) begin
      payload <= pay_data;
    end
  end

  // CHECKS
  // Lengths and counts come from the datatype entry of the snapshot's message.
  logic [CNT_W-1:0]      block_length;
  logic [CNT_W-1:0]      count1;
  logic [CNT_W-1:0]      count2;
  logic [CNT_W-1:0]      count3;

  always_ff @(posedge core_clk) begin
    if (phase == DT_CAPTURE) begin
      block_length <= dt_rdata[DT_BLEN_LO +: CNT_W];
      count1 <= dt_rdata[DT_C1_LO +: CNT_W];
      count2 <= dt_rdata[DT_C2_LO +: CNT_W];
      count3 <= dt_rdata[DT_C3_LO +: CNT_W];
    end
  end

  logic [ADDR_W-1:0]     stride1;
  logic [ADDR_W-1:0]     jump1;
  logic [ADDR_W-1:0]     jump2;
  logic [3:0]            snapshot_ok;
  logic                  fields_ok;
  logic [ADDR_W-1:0]     increment2;
  logic [ADDR_W-1:0]     increment3;
  logic [ADDR_W-1:0]     partial_sum;        // s1 + j1 + j2 in carry-save form
  logic [ADDR_W-1:0]     partial_carry;
  logic [HALF_W:0]       increment3_low;     // low half of inc3 with its carry out
  logic [HALF_W-1:0]     high_sum;           // high halves of the carry-save form
  logic [HALF_W-1:0]     high_carry;
  logic [HALF_W:0]       increment3_high;    // high half of inc3, one bit below its carry in
  logic [LEN_W-1:0]      post_request_length;
  logic                  length_bad;
  logic [STATUS_W-1:0]   status;

  assign stride1 = payload[DT_S1_LO +: ADDR_W];
  assign jump1 = payload[DT_J1_LO +: ADDR_W];
  assign jump2 = payload[DT_J2_LO +: ADDR_W];
  assign post_request_length = payload[PO_LEN_LO +: LEN_W];
  assign length_bad = (post_request_length == '0) || (post_request_length > MAX_LENGTH);
  assign valid_index = payload[PO_DT_LO +: DT_W];
  assign partial_sum = stride1 ^ jump1 ^ jump2;
  assign partial_carry = {(stride1[ADDR_W-2:0] & jump1[ADDR_W-2:0])
                        | (stride1[ADDR_W-2:0] & jump2[ADDR_W-2:0])
                        | (jump1[ADDR_W-2:0] & jump2[ADDR_W-2:0]), 1'b0};

  always_ff @(posedge core_clk) begin
    if (phase == CHECK) begin
      for (int k = 0; k < 4; k++) begin
        snapshot_ok[k] <= (payload[128*k + SN_BYTE_LO +: CNT_W] < block_length)
                        && (payload[128*k + SN_I1_LO +: CNT_W] < count1)
                        && (payload[128*k + SN_I2_LO +: CNT_W] < count2)
                        && (payload[128*k + SN_I3_LO +: CNT_W] < count3);
      end
      fields_ok <= (payload[DT_BLEN_LO +: CNT_W] != '0)
                && (payload[DT_C1_LO +: CNT_W] != '0)
                && (payload[DT_C2_LO +: CNT_W] != '0)
                && (payload[DT_C3_LO +: CNT_W] != '0);
      increment2 <= stride1 + jump1;
      increment3_low <= (HALF_W+1)'(partial_sum[HALF_W-1:0]) + (HALF_W+1)'(partial_carry[HALF_W-1:0]);
      high_sum <= partial_sum[ADDR_W-1:HALF_W];
      high_carry <= partial_carry[ADDR_W-1:HALF_W];
      if (!datatype_valid[valid_index]) begin
        status <= ST_DATATYPE;
      end else if (length_bad) begin
        status <= ST_LENGTH;
      end else begin
        status <= ST_OK;
      end
    end
  end

  // inc3 = s1 + j1 + j2 from its carry-save form: the low half in CHECK and the high half in SUM, each
  // one 2-operand add. As one 48-bit add from inc2 in SUM it came out as a carry chain that missed the
  // period by 40 to 55 ps after routing; as three operands in CHECK it mapped as two adds in a row.
  // The low half's carry enters the high half through a bit below it ({a, 1} + {b, c} carries c), so
  // that the high half stays one adder.
  assign increment3_high = {high_sum, 1'b1} + {high_carry, increment3_low[HALF_W]};

  always_ff @(posedge core_clk) begin
    if (phase == SUM) begin
      increment3 <= {increment3_high[HALF_W:1], increment3_low[HALF_W-1:0]};
    end
  end

  // WRITES
  // Each write cycle asks the tracker about the message or datatype in that same cycle, so the outcome
  // follows the state at the write. Nothing is written once a flush has stopped the block.
  logic                  writing;
  logic                  post_write;
  logic                  datatype_write;
  logic                  snapshot_write;

  assign writing = (phase == WRITE) && !flush_stop;
  assign post_write = writing && (kind == PKT_POST);
  assign datatype_write = writing && (kind == PKT_DATATYPE) && !dt_query_in_use;
  assign snapshot_write = writing && (kind == PKT_SNAPSHOT) && query_active_ok;

  assign cfg_done = writing && last;

  assign query_msg = msg;
  assign dt_query = entry;

  // POST
  assign post_valid = post_write && query_free;
  assign post_msg = msg;
  assign post_datatype = payload[PO_DT_LO +: DT_W];
  // A length out of range is taken as 0 whatever the status, so the message completes at once.
  assign post_length = length_bad ? '0 : post_request_length;
  assign post_status = status;

  assign ctx_we = post_valid;
  assign ctx_waddr = msg;

  always_comb begin
    ctx_wdata = '0;
    ctx_wdata[CX_TAG_LO +: TAG_W] = payload[PO_TAG_LO +: TAG_W];
    ctx_wdata[CX_LEN_LO +: LEN_W] = post_length;
    ctx_wdata[CX_DT_LO +: DT_W] = post_datatype;
  end

  // DATATYPE
  assign dt_ce = (phase == DT_READ) || (datatype_write && fields_ok);
  assign dt_we = datatype_write && fields_ok;
  assign dt_addr = (phase == DT_READ) ? query_datatype : entry;
  assign dt_wdata = {192'd0, increment3, increment2, payload[223:0]};

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      datatype_valid <= '0;
    end else if (datatype_write) begin
      datatype_valid[entry] <= fields_ok;
    end
  end

  // SNAPSHOT
  // Beat n carries groups g + n, one snapshot for each of the four macros at address {message, g + n}.
  assign snap_ce = {4{snapshot_write}} & snapshot_ok;
  assign snap_we = snap_ce;
  assign snap_addr = {msg, group + beat};

  for (genvar k = 0; k < 4; k++) begin : g_snapshot
    assign snap_wdata[k] = payload[128*k +: 128];
  end

  assign snap_error_valid = snapshot_write && (snapshot_ok != 4'hf);
  assign snap_error_msg = msg;

endmodule
