// Receive-side datatype unpack engine: stream packets in, host writes and completions out.
module pearlite_dtu
  import dtu_pkg::*;
#(
  parameter int FF_ENGINES = 1  // 1 to 3; one engine comes nearest the planned cell count
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // INGRESS STREAM
  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic [63:0]  rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // HOST WRITE ADDRESS
  output logic [3:0]   host_awid,
  output logic [63:0]  host_awaddr,
  output logic [7:0]   host_awlen,
  output logic [2:0]   host_awsize,
  output logic [1:0]   host_awburst,
  output logic         host_awvalid,
  input  logic         host_awready,

  // HOST WRITE DATA
  output logic [511:0] host_wdata,
  output logic [63:0]  host_wstrb,
  output logic         host_wlast,
  output logic         host_wvalid,
  input  logic         host_wready,

  // HOST WRITE RESPONSE
  input  logic [3:0]   host_bid,
  input  logic [1:0]   host_bresp,
  input  logic         host_bvalid,
  output logic         host_bready,

  // COMPLETIONS
  output logic [127:0] cpl_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESETS
  logic rx_arst_n;
  logic rx_srst_n;
  logic rx_core_arst_n;
  logic rx_core_srst_n;
  logic core_arst_n;
  logic core_srst_n;

  dtu_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_pin_n (rx_rst_n),
    .test_mode (test_mode),
    .arst_n    (rx_arst_n),
    .srst_n    (rx_srst_n)
  );

  // Core reset as seen by the rx side, so the stream stops at once.
  dtu_reset_sync u_rx_core_reset (
    .clk       (rx_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .arst_n    (rx_core_arst_n),
    .srst_n    (rx_core_srst_n)
  );

  dtu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  // FLUSH HANDSHAKE
  logic rx_flush_stop;
  logic rx_flush_clear;
  logic core_flush_stop;
  logic core_flush_clear;
  logic core_drained;

  dtu_flush u_flush (
    .rx_clk           (rx_clk),
    .rx_srst_n        (rx_srst_n),
    .rx_core_srst_n   (rx_core_srst_n),
    .rx_flush_stop    (rx_flush_stop),
    .rx_flush_clear   (rx_flush_clear),
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .core_drained     (core_drained),
    .core_flush_stop  (core_flush_stop),
    .core_flush_clear (core_flush_clear)
  );

  // INGRESS
  logic                  rx_tready_q;
  logic                  buf_write_enable;
  logic [511:0]          buf_write_data;
  logic [BEAT_PTR_W-1:0] buf_wptr;
  logic                  buf_space_ok;
  logic                  hdr_push;
  header_t               hdr_push_data;
  logic                  hdr_space_ok;

  dtu_ingress_parser u_ingress (
    .rx_clk           (rx_clk),
    .rx_srst_n        (rx_srst_n),
    .scan_en          (scan_en),
    .rx_tdata         (rx_tdata),
    .rx_tkeep         (rx_tkeep),
    .rx_tuser         (rx_tuser),
    .rx_tlast         (rx_tlast),
    .rx_tvalid        (rx_tvalid),
    .rx_tready_q      (rx_tready_q),
    .flush_stop       (rx_flush_stop),
    .flush_clear      (rx_flush_clear),
    .buf_write_enable (buf_write_enable),
    .buf_write_data   (buf_write_data),
    .buf_wptr         (buf_wptr),
    .buf_space_ok     (buf_space_ok),
    .hdr_push         (hdr_push),
    .hdr_data         (hdr_push_data),
    .hdr_space_ok     (hdr_space_ok)
  );

  assign rx_tready = rx_tready_q & rx_arst_n & rx_core_arst_n;

  // PAYLOAD BUFFER
  logic                  pay_read_enable;
  logic [BEAT_IDX_W-1:0] pay_read_addr;
  logic [511:0]          pay_read_data;
  logic [BEAT_PTR_W-1:0] free_ptr;
  logic [BEAT_PTR_W-1:0] core_wptr;

  dtu_payload_buffer u_payload (
    .rx_clk       (rx_clk),
    .rx_clear     (rx_flush_clear),
    .write_enable (buf_write_enable),
    .write_data   (buf_write_data),
    .wptr         (buf_wptr),
    .space_ok     (buf_space_ok),
    .core_clk     (core_clk),
    .core_clear   (core_flush_clear),
    .read_enable  (pay_read_enable),
    .read_addr    (pay_read_addr),
    .read_data    (pay_read_data),
    .free_ptr     (free_ptr),
    .core_wptr    (core_wptr)
  );

  // HEADER FIFO
  logic    head_valid;
  header_t head;
  logic    head_pop;

  dtu_header_fifo u_headers (
    .rx_clk     (rx_clk),
    .rx_clear   (rx_flush_clear),
    .push       (hdr_push),
    .push_data  (hdr_push_data),
    .space_ok   (hdr_space_ok),
    .core_clk   (core_clk),
    .core_clear (core_flush_clear),
    .pop        (head_pop),
    .head       (head),
    .head_valid (head_valid)
  );

  // DISPATCH
  logic                   pkt_valid;
  logic [(1<<MSG_W)-1:0]  pkt_select;
  logic [LEN_W-1:0]       pkt_end;
  logic [PLEN_W-1:0]      pkt_length;
  logic                   pkt_marker;
  logic                   pkt_accept;
  logic [DT_W-1:0]        pkt_datatype;
  logic                ff_req_valid;
  ff_request_t         ff_req;
  logic                ff_req_ready;
  logic                ff_reads_pending;
  logic                cfg_start;
  header_t             cfg_header;
  logic                cfg_done;
  logic                cfg_busy;
  logic                retire_valid;
  retire_t             retire;
  logic                retire_ready;
  logic                dispatch_idle;

  dtu_dispatch u_dispatch (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .flush_stop       (core_flush_stop),
    .flush_clear      (core_flush_clear),
    .head_valid       (head_valid),
    .head             (head),
    .pop              (head_pop),
    .pkt_valid        (pkt_valid),
    .pkt_select       (pkt_select),
    .pkt_end          (pkt_end),
    .pkt_length       (pkt_length),
    .pkt_marker       (pkt_marker),
    .pkt_accept       (pkt_accept),
    .pkt_datatype     (pkt_datatype),
    .ff_req_valid     (ff_req_valid),
    .ff_req           (ff_req),
    .ff_req_ready     (ff_req_ready),
    .ff_reads_pending (ff_reads_pending),
    .cfg_start        (cfg_start),
    .cfg_header       (cfg_header),
    .cfg_done         (cfg_done),
    .cfg_busy         (cfg_busy),
    .retire_valid     (retire_valid),
    .retire           (retire),
    .retire_ready     (retire_ready),
    .idle             (dispatch_idle)
  );

  // CONFIGURATION DECODER
  logic                      cfg_pay_req;
  logic [BEAT_PTR_W-1:0]     cfg_pay_ptr;
  logic                      cfg_pay_grant;
  logic [511:0]              cfg_pay_data;
  logic                      cfg_dt_ce;
  logic                      cfg_dt_we;
  logic [DT_W-1:0]           cfg_dt_addr;
  logic [511:0]              cfg_dt_wdata;
  logic [511:0]              cfg_dt_rdata;
  logic [3:0]                cfg_snap_ce;
  logic [3:0]                cfg_snap_we;
  logic [7:0]                cfg_snap_addr;
  logic [3:0][127:0]         cfg_snap_wdata;
  logic                      ctx_we;
  logic [MSG_W-1:0]          ctx_waddr;
  logic [CX_W-1:0]           ctx_wdata;
  logic                      post_valid;
  logic [MSG_W-1:0]          post_msg;
  logic [DT_W-1:0]           post_datatype;
  logic [LEN_W-1:0]          post_length;
  logic [STATUS_W-1:0]       post_status;
  logic                      snap_error_valid;
  logic [MSG_W-1:0]          snap_error_msg;
  logic [MSG_W-1:0]          query_msg;
  logic                      query_free;
  logic                      query_active_ok;
  logic [DT_W-1:0]           query_datatype;
  logic [DT_W-1:0]           dt_query;
  logic                      dt_query_in_use;

  dtu_config_decoder u_decoder (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .flush_stop       (core_flush_stop),
    .flush_clear      (core_flush_clear),
    .cfg_start        (cfg_start),
    .cfg_header       (cfg_header),
    .cfg_done         (cfg_done),
    .pay_req          (cfg_pay_req),
    .pay_ptr          (cfg_pay_ptr),
    .pay_grant        (cfg_pay_grant),
    .pay_data         (cfg_pay_data),
    .core_wptr        (core_wptr),
    .dt_ce            (cfg_dt_ce),
    .dt_we            (cfg_dt_we),
    .dt_addr          (cfg_dt_addr),
    .dt_wdata         (cfg_dt_wdata),
    .dt_rdata         (cfg_dt_rdata),
    .snap_ce          (cfg_snap_ce),
    .snap_we          (cfg_snap_we),
    .snap_addr        (cfg_snap_addr),
    .snap_wdata       (cfg_snap_wdata),
    .ctx_we           (ctx_we),
    .ctx_waddr        (ctx_waddr),
    .ctx_wdata        (ctx_wdata),
    .post_valid       (post_valid),
    .post_msg         (post_msg),
    .post_datatype    (post_datatype),
    .post_length      (post_length),
    .post_status      (post_status),
    .snap_error_valid (snap_error_valid),
    .snap_error_msg   (snap_error_msg),
    .query_msg        (query_msg),
    .query_free       (query_free),
    .query_active_ok  (query_active_ok),
    .query_datatype   (query_datatype),
    .dt_query         (dt_query),
    .dt_query_in_use  (dt_query_in_use)
  );

  // DATATYPE AND SNAPSHOT MEMORIES
  logic              dt_ce;
  logic              dt_we;
  logic [DT_W-1:0]   dt_addr;
  logic [511:0]      dt_wdata;
  logic [511:0]      dt_rdata;
  logic [3:0]        snap_ce;
  logic [3:0]        snap_we;
  logic [3:0][7:0]   snap_addr;
  logic [3:0][127:0] snap_wdata;
  logic [3:0][127:0] snap_rdata;

  dtu_datatype_ram u_datatypes (
    .clk          (core_clk),
    .chip_enable  (dt_ce),
    .write_enable (dt_we),
    .addr         (dt_addr),
    .write_data   (dt_wdata),
    .read_data    (dt_rdata)
  );

  dtu_snapshot_ram u_snapshots (
    .clk          (core_clk),
    .chip_enable  (snap_ce),
    .write_enable (snap_we),
    .addr         (snap_addr),
    .write_data   (snap_wdata),
    .read_data    (snap_rdata)
  );

  // FAST-FORWARD ENGINES
  logic  walk_valid;
  walk_t walk;
  logic  walk_ready;

  dtu_ff_array #(
    .ENGINES (FF_ENGINES)
  ) u_engines (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .scan_en        (scan_en),
    .flush_clear    (core_flush_clear),
    .req_valid      (ff_req_valid),
    .req            (ff_req),
    .req_ready      (ff_req_ready),
    .reads_pending  (ff_reads_pending),
    .res_valid      (walk_valid),
    .res            (walk),
    .res_ready      (walk_ready),
    .dt_ce          (dt_ce),
    .dt_we          (dt_we),
    .dt_addr        (dt_addr),
    .dt_wdata       (dt_wdata),
    .dt_rdata       (dt_rdata),
    .snap_ce        (snap_ce),
    .snap_we        (snap_we),
    .snap_addr      (snap_addr),
    .snap_wdata     (snap_wdata),
    .snap_rdata     (snap_rdata),
    .cfg_owner      (cfg_busy),
    .cfg_dt_ce      (cfg_dt_ce),
    .cfg_dt_we      (cfg_dt_we),
    .cfg_dt_addr    (cfg_dt_addr),
    .cfg_dt_wdata   (cfg_dt_wdata),
    .cfg_dt_rdata   (cfg_dt_rdata),
    .cfg_snap_ce    (cfg_snap_ce),
    .cfg_snap_we    (cfg_snap_we),
    .cfg_snap_addr  (cfg_snap_addr),
    .cfg_snap_wdata (cfg_snap_wdata)
  );

  // SEGMENT WALKER
  logic   piece_valid;
  piece_t piece;
  logic   piece_ready;
  logic   walker_idle;

  dtu_segment_walker u_walker (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .flush_stop  (core_flush_stop),
    .flush_clear (core_flush_clear),
    .res_valid   (walk_valid),
    .res         (walk),
    .res_ready   (walk_ready),
    .piece_valid (piece_valid),
    .piece       (piece),
    .piece_ready (piece_ready),
    .idle        (walker_idle)
  );

  // BYTE ALIGNER
  logic                aw_valid;
  logic [ADDR_W-1:0]   aw_addr;
  logic [6:0]          aw_beats;
  logic                aw_ready;
  logic                beat_valid;
  logic [511:0]        beat_data;
  logic [63:0]         beat_strobe;
  logic                beat_last;
  logic [MSG_W-1:0]    beat_msg;
  logic                beat_packet_last;
  logic [PLEN_W-1:0]   beat_packet_length;
  logic                beat_ready;

  dtu_byte_aligner u_aligner (
    .core_clk           (core_clk),
    .core_srst_n        (core_srst_n),
    .scan_en            (scan_en),
    .flush_stop         (core_flush_stop),
    .flush_clear        (core_flush_clear),
    .piece_valid        (piece_valid),
    .piece              (piece),
    .piece_ready        (piece_ready),
    .retire_valid       (retire_valid),
    .retire             (retire),
    .retire_ready       (retire_ready),
    .ram_read_enable    (pay_read_enable),
    .ram_read_addr      (pay_read_addr),
    .ram_read_data      (pay_read_data),
    .core_wptr          (core_wptr),
    .free_ptr           (free_ptr),
    .cfg_req            (cfg_pay_req),
    .cfg_ptr            (cfg_pay_ptr[BEAT_IDX_W-1:0]),
    .cfg_grant          (cfg_pay_grant),
    .cfg_data           (cfg_pay_data),
    .aw_valid           (aw_valid),
    .aw_addr            (aw_addr),
    .aw_beats           (aw_beats),
    .aw_ready           (aw_ready),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_strobe        (beat_strobe),
    .beat_last          (beat_last),
    .beat_msg           (beat_msg),
    .beat_packet_last   (beat_packet_last),
    .beat_packet_length (beat_packet_length),
    .beat_ready         (beat_ready)
  );

  // WRITE MASTER
  logic              tracker_drained;
  logic              done_valid;
  logic [MSG_W-1:0]  done_msg;
  logic [PLEN_W-1:0] done_length;
  logic              done_error;
  logic              write_drained;

  dtu_write_master u_writer (
    .core_clk           (core_clk),
    .core_srst_n        (core_srst_n),
    .core_arst_n        (core_arst_n),
    .scan_en            (scan_en),
    .flush_stop         (core_flush_stop),
    .flush_clear        (core_flush_clear),
    .aw_valid           (aw_valid),
    .aw_addr            (aw_addr),
    .aw_beats           (aw_beats),
    .aw_ready           (aw_ready),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_strobe        (beat_strobe),
    .beat_last          (beat_last),
    .beat_msg           (beat_msg),
    .beat_packet_last   (beat_packet_last),
    .beat_packet_length (beat_packet_length),
    .beat_ready         (beat_ready),
    .host_awid          (host_awid),
    .host_awaddr        (host_awaddr),
    .host_awlen         (host_awlen),
    .host_awsize        (host_awsize),
    .host_awburst       (host_awburst),
    .host_awvalid       (host_awvalid),
    .host_awready       (host_awready),
    .host_wdata         (host_wdata),
    .host_wstrb         (host_wstrb),
    .host_wlast         (host_wlast),
    .host_wvalid        (host_wvalid),
    .host_wready        (host_wready),
    .host_bid           (host_bid),
    .host_bresp         (host_bresp),
    .host_bvalid        (host_bvalid),
    .host_bready        (host_bready),
    .done_valid         (done_valid),
    .done_msg           (done_msg),
    .done_length        (done_length),
    .done_error         (done_error),
    .drained            (write_drained)
  );

  // The write master finishes issued bursts and the tracker settles its counts; everything else just stops.
  assign core_drained = write_drained & tracker_drained;

  // COMPLETION TRACKER AND CONTEXTS
  logic              ctx_re;
  logic [MSG_W-1:0]  ctx_raddr;
  logic [CX_W-1:0]   ctx_rdata;
  logic              cpl_valid_q;

  dtu_context_ram u_contexts (
    .clk          (core_clk),
    .write_enable (ctx_we),
    .write_addr   (ctx_waddr),
    .write_data   (ctx_wdata),
    .read_enable  (ctx_re),
    .read_addr    (ctx_raddr),
    .read_data    (ctx_rdata)
  );

  dtu_completion_tracker u_tracker (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .flush_stop       (core_flush_stop),
    .flush_clear      (core_flush_clear),
    .pkt_valid        (pkt_valid),
    .pkt_select       (pkt_select),
    .pkt_end          (pkt_end),
    .pkt_length       (pkt_length),
    .pkt_marker       (pkt_marker),
    .pkt_accept       (pkt_accept),
    .pkt_datatype     (pkt_datatype),
    .post_valid       (post_valid),
    .post_msg         (post_msg),
    .post_datatype    (post_datatype),
    .post_length      (post_length),
    .post_status      (post_status),
    .snap_error_valid (snap_error_valid),
    .snap_error_msg   (snap_error_msg),
    .query_msg        (query_msg),
    .query_free       (query_free),
    .query_active_ok  (query_active_ok),
    .query_datatype   (query_datatype),
    .dt_query         (dt_query),
    .dt_query_in_use  (dt_query_in_use),
    .done_valid       (done_valid),
    .done_msg         (done_msg),
    .done_length      (done_length),
    .done_error       (done_error),
    .ctx_re           (ctx_re),
    .ctx_raddr        (ctx_raddr),
    .ctx_rdata        (ctx_rdata),
    .cpl_data         (cpl_data),
    .cpl_valid        (cpl_valid_q),
    .cpl_ready        (cpl_ready),
    .drained          (tracker_drained)
  );

  assign cpl_valid = cpl_valid_q & core_arst_n;

  // SCAN
  // Chains are stitched into the placed netlist; the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
