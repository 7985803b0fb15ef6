// Pipelined reciprocal of a tracker statistic.
// Stage 1 finds the leading one of the value, and stage 2 encodes its position
// (lead, from the stage 1 registers) and selects the 16-bit
// mantissa m in [2^15, 2^16) that starts there. A restoring divider then
// divides 2^31 - 1 by m, one radix-2 step in stage 2 and two radix-4 steps in
// each of stages 3 to 6, and the one mantissa that divides 2^31 (m = 2^15)
// adds one. The upper quotient bits leave one and two stages early, for a
// multiplier that starts on them.
module pnt_recip #(
  parameter int WIDTH = pnt_pkg::ACC_P
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [5:0]       lead,
  output logic             nonzero,
  output logic [16:6]      recip_top,
  output logic [16:2]      recip_upper,
  output logic [16:0]      recip
);

  typedef struct packed {
    logic        carry;
    logic [15:0] remainder;
  } radix2_t;

  typedef struct packed {
    logic [1:0]  digit;
    logic [15:0] remainder;
  } radix4_t;

  // one quotient bit of (2 r + 1) / m
  function automatic radix2_t divide_radix2(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] trial;
    radix2_t     result;
    trial = {remainder, 1'b1};
    result.carry = trial >= {1'b0, divisor};
    result.remainder = result.carry ? 16'(trial - {1'b0, divisor}) : trial[15:0];
    return result;
  endfunction

  // two quotient bits of (4 r + 3) / m, from the borrows of 4r + 3 - m, - 2m
  // and - 3m, which are formed in parallel
  function automatic radix4_t divide_radix4(input logic [15:0] remainder, input logic [15:0] divisor,
                                            input logic [17:0] triple);
    logic [17:0] trial;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    radix4_t     result;
    trial = {remainder, 2'b11};
    less_one = {1'b0, trial} - {3'b0, divisor};
    less_two = {1'b0, trial} - {2'b0, divisor, 1'b0};
    less_three = {1'b0, trial} - {1'b0, triple};
    // a remainder below m fits in 16 bits, so bits 17 and 16 of a difference are unused
    if (!less_three[18]) begin
      result.digit = 2'd3;
      result.remainder = less_three[15:0];
    end else if (!less_two[18]) begin
      result.digit = 2'd2;
      result.remainder = less_two[15:0];
    end else if (!less_one[18]) begin
      result.digit = 2'd1;
      result.remainder = less_one[15:0];
    end else begin
      result.digit = 2'd0;
      result.remainder = trial[15:0];
    end
    return result;
  endfunction

  // the last two bits, where no remainder is needed
  function automatic logic [1:0] digit_radix4(input logic [15:0] remainder, input logic [15:0] divisor,
                                              input logic [17:0] triple);
    logic [17:0] trial;
    trial = {remainder, 2'b11};
    if (trial >= triple) begin
      return 2'd3;
    end
    if (trial >= {1'b0, divisor, 1'b0}) begin
      return 2'd2;
    end
    if (trial >= {2'b0, divisor}) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // stage 1: leading one, kept one-hot for the mantissa select
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] value_1;
  logic [WIDTH-1:0] first_1;

  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      above[index] = |(value >> (index + 1));
    end
  end

  always_ff @(posedge clk) begin
    nonzero <= |value;
    value_1 <= value;
    first_1 <= value & ~above;
  end

  always_comb begin
    lead = '0;
    for (int index = 0; index < WIDTH; index++) begin
      if (first_1[index]) begin
        lead = lead | 6'(index);
      end
    end
  end

  // stage 2: mantissa, quotient bit 15 (always set) and bit 14
  logic [15:0] mantissa;

  always_comb begin
    mantissa = '0;
    for (int index = 0; index < WIDTH; index++) begin
      for (int offset = 0; offset < 16; offset++) begin
        if (index - offset >= 0) begin
          mantissa[15-offset] = mantissa[15-offset] | (first_1[index] & value_1[index-offset]);
        end
      end
    end
  end

  radix2_t     step_2;
  logic [15:0] mantissa_2;
  logic [17:0] triple_2;
  logic        exact_2;
  logic [15:0] remainder_2;
  logic [1:0]  quotient_2;

  assign step_2 = divide_radix2(~mantissa, mantissa);

  always_ff @(posedge clk) begin
    mantissa_2 <= mantissa;
    triple_2 <= {2'b0, mantissa} + {1'b0, mantissa, 1'b0};
    exact_2 <= mantissa[14:0] == '0;
    remainder_2 <= step_2.remainder;
    quotient_2 <= {1'b1, step_2.carry};
  end

  // stage 3: bits 13 to 10
  radix4_t     step_3a;
  radix4_t     step_3b;
  logic [15:0] mantissa_3;
  logic [17:0] triple_3;
  logic        exact_3;
  logic [15:0] remainder_3;
  logic [5:0]  quotient_3;

  assign step_3a = divide_radix4(remainder_2, mantissa_2, triple_2);
  assign step_3b = divide_radix4(step_3a.remainder, mantissa_2, triple_2);

  always_ff @(posedge clk) begin
    mantissa_3 <= mantissa_2;
    triple_3 <= triple_2;
    exact_3 <= exact_2;
    remainder_3 <= step_3b.remainder;
    quotient_3 <= {quotient_2, step_3a.digit, step_3b.digit};
  end

  // stage 4: bits 9 to 6
  radix4_t     step_4a;
  radix4_t     step_4b;
  logic [15:0] mantissa_4;
  logic [17:0] triple_4;
  logic        exact_4;
  logic [15:0] remainder_4;
  logic [9:0]  quotient_4;

  assign step_4a = divide_radix4(remainder_3, mantissa_3, triple_3);
  assign step_4b = divide_radix4(step_4a.remainder, mantissa_3, triple_3);

  always_ff @(posedge clk) begin
    mantissa_4 <= mantissa_3;
    triple_4 <= triple_3;
    exact_4 <= exact_3;
    remainder_4 <= step_4b.remainder;
    quotient_4 <= {quotient_3, step_4a.digit, step_4b.digit};
  end

  // stage 5: bits 5 to 2
  radix4_t     step_5a;
  radix4_t     step_5b;
  logic [15:0] mantissa_5;
  logic [17:0] triple_5;
  logic        exact_5;
  logic [15:0] remainder_5;
  logic [13:0] quotient_5;

  assign step_5a = divide_radix4(remainder_4, mantissa_4, triple_4);
  assign step_5b = divide_radix4(step_5a.remainder, mantissa_4, triple_4);

  assign recip_top = {exact_4, quotient_4 & {10{!exact_4}}};

  always_ff @(posedge clk) begin
    mantissa_5 <= mantissa_4;
    triple_5 <= triple_4;
    exact_5 <= exact_4;
    remainder_5 <= step_5b.remainder;
    quotient_5 <= {quotient_4, step_5a.digit, step_5b.digit};
  end

  // For m = 2^15 the divider gives 2^16 - 1, and the result is 2^16.
  assign recip_upper = {exact_5, quotient_5 & {14{!exact_5}}};

  // stage 6: bits 1 and 0
  logic [1:0] digit_6;

  assign digit_6 = digit_radix4(remainder_5, mantissa_5, triple_5);

  always_ff @(posedge clk) begin
    recip <= {exact_5, {quotient_5, digit_6} & {16{!exact_5}}};
  end

endmodule
