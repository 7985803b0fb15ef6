// Restoring divider of the gain step, two quotient bits a cycle.
// A load gives the part of the dividend above the quotient bits as the first
// remainder and the remaining dividend bits left-aligned in the shift register.
// The quotient bits enter the shift register from the right, so after S cycles
// of steps the low 2S bits are the quotient. The divider steps in every cycle
// without a load; the caller reads the quotient in the cycle it needs it.
module pnt_gain_divider (
  input  logic        clk,
  input  logic        step,
  input  logic        load,
  input  logic        divisor_keep,
  input  logic [33:0] remainder_start,
  input  logic [32:0] dividend_low,
  input  logic [32:0] divisor_start,
  input  logic        divisor_start_zero,
  output logic [32:0] quotient,
  output logic        divisor_zero
);

  logic [33:0] remainder;
  logic [32:0] divisor;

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

  // Operands need no reset: a load writes them before any result is used.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= remainder_start;
      quotient <= dividend_low;
    end else if (step) begin
      remainder <= second.remainder;
      quotient <= {quotient[30:0], first.bit_value, second.bit_value};
    end
  end

  always_ff @(posedge clk) begin
    if (load && !divisor_keep) begin
      divisor <= divisor_start;
      divisor_zero <= divisor_start_zero;
    end
  end

endmodule
