// Dispatch: takes headers in stream order, decides data packets and runs configuration packets.
module dtu_dispatch
  import dtu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_srst_n,
  input  logic                  flush_stop,
  input  logic                  flush_clear,

  // HEADER FIFO
  input  logic                  head_valid,
  input  header_t               head,
  output logic                  pop,

  // TRACKER DECISION
  output logic                  pkt_valid,
  output logic [(1<<MSG_W)-1:0] pkt_select,     // message, one-hot
  output logic [LEN_W-1:0]      pkt_end,        // offset + length
  output logic [PLEN_W-1:0]     pkt_length,
  output logic                  pkt_marker,
  input  logic                  pkt_accept,
  input  logic [DT_W-1:0]       pkt_datatype,

  // FAST-FORWARD ENGINES
  output logic                  ff_req_valid,
  output ff_request_t           ff_req,
  input  logic                  ff_req_ready,
  input  logic                  ff_reads_pending,

  // CONFIGURATION DECODER
  output logic                  cfg_start,
  output header_t               cfg_header,
  input  logic                  cfg_done,
  output logic                  cfg_busy,

  // BUFFER RETIREMENT
  output logic                  retire_valid,
  output retire_t               retire,
  input  logic                  retire_ready,

  output logic                  idle
);

  localparam int MSGS = 1 << MSG_W;

  typedef enum logic [1:0] {
    CFG_IDLE   = 2'd0,
    CFG_RUN    = 2'd1,   // the decoder owns the memories
    CFG_RETIRE = 2'd2
  } cfg_phase_t;

  // HELD HEADER
  logic                  hold_valid;
  header_t               hold;
  logic [MSGS-1:0]       hold_select;
  logic [LEN_W-1:0]      hold_end;
  logic [BEATS_W-1:0]    hold_beats;
  cfg_phase_t            phase;

  logic                  is_marker;
  logic                  is_data;
  logic                  is_config;
  logic                  request_free;
  logic                  retire_free;
  logic                  config_retire;
  logic                  consumed;

  assign is_marker = hold.framing_error;
  assign is_data = ~hold.framing_error & (hold.kind == PKT_DATA);
  assign is_config = ~hold.framing_error & (hold.kind != PKT_DATA);
  assign request_free = ~ff_req_valid | ff_req_ready;
  assign retire_free = ~retire_valid | retire_ready;

  // A data packet goes to the tracker only when both its request and its retire entry can be taken,
  // so the decision never waits. A configuration packet starts once every earlier packet has read its
  // datatype and snapshot, and its beats are retired after the decoder has read them.
  assign pkt_valid = hold_valid & ~flush_stop & (is_marker | (is_data & request_free & retire_free));
  assign cfg_start = hold_valid
                   & ~flush_stop
                   & is_config
                   & (phase == CFG_IDLE)
                   & ~ff_req_valid
                   & ~ff_reads_pending;
  assign config_retire = (phase == CFG_RETIRE) & ~flush_stop & retire_free;
  assign consumed = pkt_valid | config_retire;
  assign pop = head_valid & ~flush_stop & (~hold_valid | consumed);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      hold_valid <= 1'b0;
    end else if (pop) begin
      hold_valid <= 1'b1;
    end else if (consumed) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      hold <= head;
      hold_select <= MSGS'(1) << head.msg;
      hold_end <= LEN_W'(head.offset) + LEN_W'(head.length);
      hold_beats <= BEATS_W'((head.length + 13'd63) >> 6);
    end
  end

  assign pkt_select = hold_select;
  assign pkt_end = hold_end;
  assign pkt_length = hold.length;
  assign pkt_marker = is_marker;

  // CONFIGURATION
  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      phase <= CFG_IDLE;
    end else begin
      case (phase)
        CFG_IDLE: begin
          if (cfg_start) begin
            phase <= CFG_RUN;
          end
        end
        CFG_RUN: begin
          if (cfg_done) begin
            phase <= CFG_RETIRE;
          end
        end
        CFG_RETIRE: begin
          if (config_retire) begin
            phase <= CFG_IDLE;
          end
        end
        default: begin
          phase <= CFG_IDLE;
        end
      endcase
    end
  end

  assign cfg_header = hold;
  assign cfg_busy = (phase == CFG_RUN);

  // REQUEST TO THE ENGINES
  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      ff_req_valid <= 1'b0;
    end else if (request_free) begin
      ff_req_valid <= pkt_valid & pkt_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_free && pkt_valid) begin
      ff_req.msg <= hold.msg;
      ff_req.datatype <= pkt_datatype;
      ff_req.offset <= hold.offset;
      ff_req.length <= hold.length;
      ff_req.start <= hold.start;
    end
  end

  // RETIRE ENTRY, one for every packet with beats, in stream order
  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      retire_valid <= 1'b0;
    end else if (retire_free) begin
      retire_valid <= (pkt_valid & is_data) | config_retire;
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire_free) begin
      retire.skip <= config_retire | ~pkt_accept;
      retire.start <= hold.start;
      retire.beats <= hold_beats;
    end
  end

  assign idle = ~hold_valid & ~ff_req_valid & ~retire_valid & (phase == CFG_IDLE);

endmodule
