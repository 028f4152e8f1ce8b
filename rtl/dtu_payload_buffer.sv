// Payload beat FIFO between the rx and core clocks, with Gray-coded pointers crossing both ways.
module dtu_payload_buffer
  import dtu_pkg::*;
(
  // RX SIDE
  input  logic                  rx_clk,
  input  logic                  rx_clear,
  input  logic                  write_enable,
  input  logic [511:0]          write_data,
  output logic [BEAT_PTR_W-1:0] wptr,
  output logic                  space_ok,

  // CORE SIDE
  input  logic                  core_clk,
  input  logic                  core_clear,
  input  logic                  read_enable,
  input  logic [BEAT_IDX_W-1:0] read_addr,
  output logic [511:0]          read_data,
  input  logic [BEAT_PTR_W-1:0] free_ptr,
  output logic [BEAT_PTR_W-1:0] core_wptr
);

  // Free beats that space_ok guarantees: covers the parser's beats in flight and the
  // filler beats that it issues before a low space_ok reaches it.
  localparam int SPACE_MARGIN = 8;
  localparam int BEATS        = 1 << BEAT_IDX_W;

  function automatic logic [BEAT_PTR_W-1:0] to_gray(logic [BEAT_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [BEAT_PTR_W-1:0] from_gray(logic [BEAT_PTR_W-1:0] gray);
    logic [BEAT_PTR_W-1:0] value;
    value[BEAT_PTR_W-1] = gray[BEAT_PTR_W-1];
    for (int i = BEAT_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [BEAT_PTR_W-1:0] wptr_next;
  logic [BEAT_PTR_W-1:0] wptr_gray;
  logic [BEAT_PTR_W-1:0] wptr_gray_core;
  logic [BEAT_PTR_W-1:0] free_bin;
  logic [BEAT_PTR_W-1:0] free_bin_next;
  logic [BEAT_PTR_W-1:0] free_gray;
  logic [BEAT_PTR_W-1:0] free_gray_rx;
  logic [BEAT_PTR_W-1:0] free_ptr_rx;
  logic [BEAT_PTR_W-1:0] used;

  // STORAGE
  dtu_payload_ram u_ram (
    .wclk         (rx_clk),
    .write_enable (write_enable),
    .write_addr   (wptr[BEAT_IDX_W-1:0]),
    .write_data   (write_data),
    .rclk         (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // RX WRITE POINTER
  assign wptr_next = wptr + BEAT_PTR_W'(write_enable);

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
    .WIDTH (BEAT_PTR_W)
  ) u_free_sync (
    .clk (rx_clk),
    .d   (free_gray),
    .q   (free_gray_rx)
  );

  assign used = wptr - free_ptr_rx;

  always_ff @(posedge rx_clk) begin
    free_ptr_rx <= from_gray(free_gray_rx);
    space_ok    <= (used <= BEAT_PTR_W'(BEATS - SPACE_MARGIN));
  end

  // CORE FREE POINTER
  // The Gray pointer steps one beat per cycle towards free_ptr, which may jump by a
  // whole packet, so that the rx side never samples a code with two bits moving.
  assign free_bin_next = free_bin + BEAT_PTR_W'(free_bin != free_ptr);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      free_bin  <= '0;
      free_gray <= '0;
    end else begin
      free_bin  <= free_bin_next;
      free_gray <= to_gray(free_bin_next);
    end
  end

  // CORE WRITE POINTER
  dtu_sync #(
    .WIDTH (BEAT_PTR_W)
  ) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr_gray),
    .q   (wptr_gray_core)
  );

  always_ff @(posedge core_clk) begin
    core_wptr <= from_gray(wptr_gray_core);
  end

endmodule
