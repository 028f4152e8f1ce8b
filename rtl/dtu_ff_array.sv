// Fast-forward engines with their shared memory reads and in-order result return.
module dtu_ff_array
  import dtu_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                   core_clk,
  input  logic                   core_srst_n,
  input  logic                   scan_en,
  input  logic                   flush_clear,

  // REQUESTS FROM DISPATCH
  input  logic                   req_valid,
  input  ff_request_t            req,
  output logic                   req_ready,
  output logic                   reads_pending,

  // RESULTS TO THE WALKER
  output logic                   res_valid,
  output walk_t                  res,
  input  logic                   res_ready,

  // DATATYPE MEMORY
  output logic                   dt_ce,
  output logic                   dt_we,
  output logic [DT_W-1:0]        dt_addr,
  output logic [511:0]           dt_wdata,
  input  logic [511:0]           dt_rdata,

  // SNAPSHOT MEMORY
  output logic [3:0]             snap_ce,
  output logic [3:0]             snap_we,
  output logic [3:0][7:0]        snap_addr,
  output logic [3:0][127:0]      snap_wdata,
  input  logic [3:0][127:0]      snap_rdata,

  // CONFIGURATION DECODER
  input  logic                   cfg_owner,
  input  logic                   cfg_dt_ce,
  input  logic                   cfg_dt_we,
  input  logic [DT_W-1:0]        cfg_dt_addr,
  input  logic [511:0]           cfg_dt_wdata,
  output logic [511:0]           cfg_dt_rdata,
  input  logic [3:0]             cfg_snap_ce,
  input  logic [3:0]             cfg_snap_we,
  input  logic [7:0]             cfg_snap_addr,
  input  logic [3:0][127:0]      cfg_snap_wdata
);

  localparam int TURN_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam logic [TURN_W-1:0] LAST_TURN = TURN_W'(ENGINES - 1);

  // ENGINE PORTS
  logic [ENGINES-1:0]    engine_req_valid;
  logic [ENGINES-1:0]    engine_req_ready;
  logic [ENGINES-1:0]    engine_read_request;
  logic [DT_W-1:0]       engine_read_datatype [ENGINES];
  logic [1:0]            engine_read_macro    [ENGINES];
  logic [7:0]            engine_read_address  [ENGINES];
  logic [ENGINES-1:0]    engine_read_grant;
  logic [ENGINES-1:0]    engine_res_valid;
  walk_t                 engine_res           [ENGINES];
  logic [ENGINES-1:0]    engine_res_ready;

  logic [127:0]          read_snapshot;

  // TURNS
  // Headers go to the engines in turn, and reads and results follow the same order, so the oldest
  // waiting read and the oldest result always belong to the engine whose turn it is.
  logic [TURN_W-1:0]     request_turn;
  logic [TURN_W-1:0]     read_turn;
  logic [TURN_W-1:0]     result_turn;
  logic                  accept;
  logic                  read_grant;
  logic                  result_taken;

  assign req_ready = engine_req_ready[request_turn];
  assign accept = req_valid & req_ready;
  assign read_grant = core_srst_n & ~cfg_owner & engine_read_request[read_turn];
  assign result_taken = res_valid & res_ready;
  assign reads_pending = |engine_read_request;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush_clear) begin
      request_turn <= '0;
      read_turn <= '0;
      result_turn <= '0;
    end else begin
      if (accept) begin
        request_turn <= (request_turn == LAST_TURN) ? '0 : request_turn + 1'b1;
      end

      if (read_grant) begin
        read_turn <= (read_turn == LAST_TURN) ? '0 : read_turn + 1'b1;
      end

      if (result_taken) begin
        result_turn <= (result_turn == LAST_TURN) ? '0 : result_turn + 1'b1;
      end
    end
  end

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : engine
    assign engine_req_valid[e] = req_valid & (request_turn == TURN_W'(e));
    assign engine_read_grant[e] = read_grant & (read_turn == TURN_W'(e));
    assign engine_res_ready[e] = res_ready & (result_turn == TURN_W'(e));

    dtu_ff_engine unit (
      .clk           (core_clk),
      .srst_n        (core_srst_n),
      .scan_en       (scan_en),
      .flush_clear   (flush_clear),
      .req_valid     (engine_req_valid[e]),
      .req           (req),
      .req_ready     (engine_req_ready[e]),
      .read_request  (engine_read_request[e]),
      .read_datatype (engine_read_datatype[e]),
      .read_macro    (engine_read_macro[e]),
      .read_address  (engine_read_address[e]),
      .read_grant    (engine_read_grant[e]),
      .read_entry    (dt_rdata),
      .read_snapshot (read_snapshot),
      .res_valid     (engine_res_valid[e]),
      .res           (engine_res[e]),
      .res_ready     (engine_res_ready[e])
    );
  end

  // MEMORY ACCESS
  // The decoder owns both memories while cfg_owner is high, and no engine read is granted then.
  logic [1:0]            read_macro;

  assign read_macro = engine_read_macro[read_turn];

  assign dt_ce = core_srst_n & (cfg_owner ? cfg_dt_ce : read_grant);
  assign dt_we = core_srst_n & cfg_owner & cfg_dt_we;
  assign dt_addr = cfg_owner ? cfg_dt_addr : engine_read_datatype[read_turn];
  assign dt_wdata = cfg_dt_wdata;
  assign cfg_dt_rdata = dt_rdata;

  for (genvar k = 0; k < 4; k++) begin : macro
    assign snap_ce[k] = core_srst_n & (cfg_owner ? cfg_snap_ce[k] : read_grant & (read_macro == 2'(k)));
    assign snap_we[k] = core_srst_n & cfg_owner & cfg_snap_we[k];
    assign snap_addr[k] = cfg_owner ? cfg_snap_addr : engine_read_address[read_turn];
    assign snap_wdata[k] = cfg_snap_wdata[k];
  end

  // Only the macro that was read has new data, so its output is chosen by the macro registered at
  // the read. The select is settled before the data arrives, which leaves a single mux level between
  // the macro and the engine's capture flops.
  logic [1:0]            capture_macro;

  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      capture_macro <= read_macro;
    end
  end

  assign read_snapshot = snap_rdata[capture_macro];

  // RESULTS
  assign res_valid = engine_res_valid[result_turn];
  assign res = engine_res[result_turn];

endmodule
