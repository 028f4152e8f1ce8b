// One loop level of a fast-forward engine: radix-4 division with the stride product formed alongside.
module dtu_ff_level
  import dtu_pkg::*;
#(
  parameter int STEPS = 7
) (
  input  logic                   step_clk,      // boundary and step edges
  input  logic                   load_clk,      // boundary edge only
  input  logic                   base_clk,      // second edge after the boundary only
  input  logic                   load,          // the next step edge is the boundary
  input  logic                   clear,         // the next step edge is the second after the boundary

  input  logic [CNT_W-1:0]       load_index,
  input  logic [2*STEPS-1:0]     load_addend,
  input  logic [CNT_W-1:0]       load_divisor,
  input  logic [ADDR_W-1:0]      load_stride,
  input  logic [ADDR_W-1:0]      load_base,

  output logic [2*STEPS-1:0]     quotient,
  output logic [CNT_W-1:0]       remainder,
  output logic [CNT_W-1:0]       divisor,
  output logic [ADDR_W-1:0]      address
);

  localparam int QUOTIENT_W = 2 * STEPS;
  localparam int DIVIDEND_W = CNT_W + 1;
  localparam int PARTIAL_W  = CNT_W + 2;

  logic [CNT_W-1:0]      partial;
  logic [PARTIAL_W-1:0]  divisor3;       // 3 x divisor
  logic [ADDR_W-1:0]     stride;
  logic [ADDR_W-1:0]     stride3;        // 3 x stride
  logic [ADDR_W-1:0]     accumulator;
  logic [ADDR_W-1:0]     base;

  // DIVIDEND
  logic [DIVIDEND_W-1:0] dividend;

  assign dividend = DIVIDEND_W'(load_index) + DIVIDEND_W'(load_addend);

  // DIVIDER STEP
  logic [PARTIAL_W-1:0]  shifted;        // 4 x partial plus the next two dividend bits
  logic [PARTIAL_W:0]    difference1;
  logic [PARTIAL_W:0]    difference2;
  logic [PARTIAL_W:0]    difference3;
  logic [1:0]            digit;
  logic [CNT_W-1:0]      partial_next;

  assign shifted = {partial, quotient[QUOTIENT_W-1 -: 2]};

  assign difference1 = {1'b0, shifted} - {3'b000, divisor};
  assign difference2 = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign difference3 = {1'b0, shifted} - {1'b0, divisor3};

  always_comb begin
    if (!difference3[PARTIAL_W]) begin
      digit = 2'd3;
      partial_next = difference3[CNT_W-1:0];
    end else if (!difference2[PARTIAL_W]) begin
      digit = 2'd2;
      partial_next = difference2[CNT_W-1:0];
    end else if (!difference1[PARTIAL_W]) begin
      digit = 2'd1;
      partial_next = difference1[CNT_W-1:0];
    end else begin
      digit = 2'd0;
      partial_next = shifted[CNT_W-1:0];
    end
  end

  // The dividend's upper bits start as the partial remainder, which presumes a quotient below 4^STEPS.
  // Quotient digits shift in from the right as the dividend's lower bits shift out.
  always_ff @(posedge step_clk) begin
    if (load) begin
      partial <= CNT_W'(dividend[DIVIDEND_W-1:QUOTIENT_W]);
      quotient <= dividend[QUOTIENT_W-1:0];
    end else begin
      partial <= partial_next;
      quotient <= {quotient[QUOTIENT_W-3:0], digit};
    end
  end

  assign remainder = partial;

  // STRIDE PRODUCT
  // The multiple of the stride for the digit registered last is registered in turn, so the accumulator
  // runs two edges behind the divider. Its last step falls on the edge after the boundary and uses the
  // multiple taken at the boundary, before the stride was reloaded.
  logic [ADDR_W-1:0]     multiple;

  always_ff @(posedge step_clk) begin
    case (quotient[1:0])
      2'd0:    multiple <= '0;
      2'd1:    multiple <= stride;
      2'd2:    multiple <= {stride[ADDR_W-2:0], 1'b0};
      default: multiple <= stride3;
    endcase
  end

  always_ff @(posedge step_clk) begin
    if (clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= {accumulator[ADDR_W-3:0], 2'b00} + multiple;
    end
  end

  // OPERANDS
  always_ff @(posedge load_clk) begin
    divisor <= load_divisor;
    divisor3 <= PARTIAL_W'(load_divisor) + {1'b0, load_divisor, 1'b0};
    stride <= load_stride;
    stride3 <= load_stride + {load_stride[ADDR_W-2:0], 1'b0};
  end

  always_ff @(posedge base_clk) begin
    base <= load_base;
  end

  assign address = base + accumulator;

endmodule
