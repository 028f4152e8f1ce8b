// Flush handshake that stops both clock domains and clears the crossing pointers in order.
module dtu_flush (
  // RX SIDE
  input  logic rx_clk,
  input  logic rx_srst_n,
  input  logic rx_core_srst_n,   // core reset seen in rx
  output logic rx_flush_stop,
  output logic rx_flush_clear,

  // CORE SIDE
  input  logic core_clk,
  input  logic core_srst_n,
  input  logic core_drained,
  output logic core_flush_stop,
  output logic core_flush_clear
);

  typedef enum logic [1:0] {
    IDLE  = 2'b00,
    STOP  = 2'b01,
    CMD   = 2'b11,
    CLEAR = 2'b10
  } state_t;

  state_t state;
  state_t state_next;
  logic   cmd;           // core to rx
  logic   cmd_seen;
  logic   done;          // rx to core
  logic   done_seen;
  logic   rx_req;        // rx to core
  logic   rx_req_seen;
  logic   clear_pulse;

  // CORE SIDE
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (rx_req_seen) state_next = STOP;
      STOP:    if (core_drained && !done_seen) state_next = CMD;
      CMD:     if (done_seen) state_next = CLEAR;
      default: if (!done_seen) state_next = IDLE;
    endcase
    if (!core_srst_n) begin
      state_next = STOP;
    end
  end

  // The command leaves from its own flop so that the crossing sees no decode glitch.
  always_ff @(posedge core_clk) begin
    state       <= state_next;
    cmd         <= (state_next == CMD);
    clear_pulse <= core_srst_n && (state == CMD) && done_seen;
  end

  assign core_flush_stop  = (state != IDLE);
  assign core_flush_clear = clear_pulse;

  dtu_sync u_rx_req_sync (
    .clk (core_clk),
    .d   (rx_req),
    .q   (rx_req_seen)
  );

  dtu_sync u_done_sync (
    .clk (core_clk),
    .d   (done),
    .q   (done_seen)
  );

  // RX SIDE
  dtu_sync u_cmd_sync (
    .clk (rx_clk),
    .d   (cmd),
    .q   (cmd_seen)
  );

  // A reset on either side holds the request until the next command is seen, so the
  // stream stays stopped from the reset until the pointers have been cleared.
  always_ff @(posedge rx_clk) begin
    done   <= cmd_seen;
    rx_req <= !rx_srst_n || !rx_core_srst_n || (rx_req && !rx_flush_clear);
  end

  // SETTLING
  // The core clears its pointers as the command falls. Their new values pass the synchronizer,
  // the pointer decode and the space flags before the stream may start again, so the stop is held
  // four rx edges past the handshake.
  logic [3:0] settle;

  always_ff @(posedge rx_clk) begin
    settle <= {settle[2:0], done};
  end

  assign rx_flush_clear = cmd_seen && !done;
  assign rx_flush_stop  = rx_req || cmd_seen || done || (|settle) || !rx_srst_n || !rx_core_srst_n;

endmodule
