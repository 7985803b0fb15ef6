// Restoring divider of the gain step, two quotient bits a cycle.
// A load gives the part of the dividend above the quotient bits as the first
// remainder and the remaining dividend bits left-aligned in the shift register.
// The quotient bits enter the shift register from the right, so after the
// given number of steps they are its low bits. An odd count ends with one step.
module pnt_gain_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [33:0] remainder_start,
  input  logic [32:0] dividend_low,
  input  logic [32:0] divisor_start,
  input  logic [5:0]  steps,
  output logic [32:0] quotient,
  output logic        divisor_zero
);

  logic [33:0] remainder;
  logic [32:0] divisor;
  logic [5:0]  left;

  typedef struct packed {
    logic        bit_value;
    logic [33:0] remainder;
  } step_t;

  function automatic step_t divide_step(input logic [33:0] partial, input logic next, input logic [32:0] by);
    logic [34:0] trial;
    logic [35:0] difference;
    step_t       result;
    trial = {partial, next};
    difference = {1'b0, trial} - {3'b0, by};
    result.bit_value = !difference[35];
    // Only a saturating division can leave a remainder above the divisor, and
    // its later quotient bits are discarded, so the remainder may wrap.
    result.remainder = result.bit_value ? difference[33:0] : trial[33:0];
    return result;
  endfunction

  step_t first;
  step_t second;

  assign first = divide_step(remainder, quotient[32], divisor);
  assign second = divide_step(first.remainder, quotient[31], divisor);

  always_ff @(posedge clk) begin
    if (rst) begin
      left <= '0;
    end else if (load) begin
      left <= steps;
    end else if (left == 6'd1) begin
      left <= '0;
    end else if (left != '0) begin
      left <= left - 6'd2;
    end
  end

  // Operands need no reset: a load writes them before any result is used.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= remainder_start;
      quotient <= dividend_low;
      divisor <= divisor_start;
      divisor_zero <= divisor_start == '0;
    end else if (left == 6'd1) begin
      remainder <= first.remainder;
      quotient <= {quotient[31:0], first.bit_value};
    end else if (left != '0) begin
      remainder <= second.remainder;
      quotient <= {quotient[30:0], first.bit_value, second.bit_value};
    end
  end

endmodule
