// Derotation of one tone by its symbol's rotation: the four products in one stage, their sums,
// rounding and saturation in the next
module pnt_front_derotate (
  input  logic               clk,
  input  logic signed [13:0] x_i,
  input  logic signed [13:0] x_q,
  input  logic signed [15:0] rot_re,
  input  logic signed [15:0] rot_im,
  output logic signed [13:0] y_i,
  output logic signed [13:0] y_q
);

  // Only the bits above the rounding point, the half bit and a sticky bit of the rest are
  // kept, which is all that RND(v, 14) needs.
  typedef struct packed {
    logic signed [16:0] upper;
    logic               half;
    logic               sticky;
  } product_t;

  function automatic product_t split(input logic signed [30:0] value);
    product_t result;
    result.upper = value[30:14];
    result.half = value[13];
    result.sticky = |value[12:0];
    return result;
  endfunction

  // RND(v, 14) then SAT14: a negative value rounds up only above the half
  function automatic logic signed [13:0] round_saturate(input product_t value);
    logic               up;
    logic signed [17:0] rounded;
    up = value.half && (!value.upper[16] || value.sticky);
    rounded = 18'(value.upper) + 18'(up);
    if (rounded > 18'sd8191) begin
      return 14'sd8191;
    end
    if (rounded < -18'sd8192) begin
      return -14'sd8192;
    end
    return 14'(rounded);
  endfunction

  // stage 1: x * r as four products
  logic signed [29:0] real_real;
  logic signed [29:0] imag_imag;
  logic signed [29:0] real_imag;
  logic signed [29:0] imag_real;

  always_ff @(posedge clk) begin
    real_real <= 30'(x_i * rot_re);
    imag_imag <= 30'(x_q * rot_im);
    real_imag <= 30'(x_i * rot_im);
    imag_real <= 30'(x_q * rot_re);
  end

  // stage 2: sums, rounding and saturation
  logic signed [30:0] real_full;
  logic signed [30:0] imag_full;

  assign real_full = 31'(real_real) - 31'(imag_imag);
  assign imag_full = 31'(real_imag) + 31'(imag_real);

  always_ff @(posedge clk) begin
    y_i <= round_saturate(split(real_full));
    y_q <= round_saturate(split(imag_full));
  end

endmodule
