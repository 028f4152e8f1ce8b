// Header FIFO from the rx to the core clock, flop storage with Gray-coded pointers.
module dtu_header_fifo
  import dtu_pkg::*;
(
  // RX SIDE
  input  logic    rx_clk,
  input  logic    rx_clear,
  input  logic    push,
  input  header_t push_data,
  output logic    space_ok,

  // CORE SIDE
  input  logic    core_clk,
  input  logic    core_clear,
  input  logic    pop,
  output header_t head,
  output logic    head_valid
);

  localparam int DEPTH_W = 4;
  localparam int DEPTH   = 1 << DEPTH_W;
  localparam int PTR_W   = DEPTH_W + 1;

  // Free entries that space_ok guarantees: the parser's beats in flight can each push a
  // header, and a single-beat packet with a framing error pushes a marker as well.
  localparam int SPACE_MARGIN = 8;

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  header_t          entries [DEPTH];
  logic [PTR_W-1:0] wptr;
  logic [PTR_W-1:0] wptr_next;
  logic [PTR_W-1:0] wptr_gray;
  logic [PTR_W-1:0] wptr_gray_core;
  logic [PTR_W-1:0] wptr_core;
  logic [PTR_W-1:0] rptr;
  logic [PTR_W-1:0] rptr_next;
  logic [PTR_W-1:0] rptr_gray;
  logic [PTR_W-1:0] rptr_gray_rx;
  logic [PTR_W-1:0] rptr_rx;
  logic [PTR_W-1:0] used;
  logic             load;

  // RX WRITE
  assign wptr_next = wptr + PTR_W'(push);

  always_ff @(posedge rx_clk) begin
    if (push) begin
      entries[wptr[DEPTH_W-1:0]] <= push_data;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_clear) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else begin
      wptr      <= wptr_next;
      wptr_gray <= to_gray(wptr_next);
    end
  end

  // RX SPACE CHECK
  dtu_sync #(
    .WIDTH (PTR_W)
  ) u_rptr_sync (
    .clk (rx_clk),
    .d   (rptr_gray),
    .q   (rptr_gray_rx)
  );

  assign used = wptr - rptr_rx;

  always_ff @(posedge rx_clk) begin
    rptr_rx  <= from_gray(rptr_gray_rx);
    space_ok <= (used <= PTR_W'(DEPTH - SPACE_MARGIN));
  end

  // CORE READ
  dtu_sync #(
    .WIDTH (PTR_W)
  ) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr_gray),
    .q   (wptr_gray_core)
  );

  assign wptr_core = from_gray(wptr_gray_core);

  // Output register: the head is loaded when it is empty or popped.
  assign load      = (rptr != wptr_core) && (!head_valid || pop);
  assign rptr_next = rptr + PTR_W'(load);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      rptr       <= '0;
      rptr_gray  <= '0;
      head_valid <= 1'b0;
    end else begin
      rptr       <= rptr_next;
      rptr_gray  <= to_gray(rptr_next);
      head_valid <= load || (head_valid && !pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      head <= entries[rptr[DEPTH_W-1:0]];
    end
  end

endmodule
