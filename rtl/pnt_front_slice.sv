// Decision in units of 64, clamped decision error and qualification of one derotated tone
module pnt_front_slice (
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic               pilot,
  input  logic [3:0]         weight,
  input  logic [5:0]         pilot_amp,
  input  logic [3:0]         wmin,
  input  logic [6:0]         dmax,
  output logic signed [6:0]  k_i,
  output logic signed [6:0]  k_q,
  output logic signed [7:0]  ec_i,
  output logic signed [7:0]  ec_q,
  output logic               used
);

  // nearest level 64 k with k odd, clamped to +-63
  function automatic logic signed [6:0] level(input logic [6:0] coarse);
    if (coarse[6] != coarse[5]) begin
      return coarse[6] ? -7'sd63 : 7'sd63;
    end
    return {coarse[5:0], 1'b1};
  endfunction

  // The data error y - 64 k is the low seven bits less 64 inside the clamp. Beyond it only
  // 4096 .. 4159 and -4160 .. -4097 give an error that fits a byte, so a byte holds the error
  // of every tone that can qualify. The one error of -128 fails the DMAX test by its size.
  typedef struct packed {
    logic              fits;
    logic signed [7:0] error;
  } data_error_t;

  function automatic data_error_t data_error(input logic signed [13:0] value);
    data_error_t result;
    case (value[13:12])
      2'b01: begin
        result.error = {2'b01, value[5:0]};
        result.fits = value[11:6] == 6'd0;
      end
      2'b10: begin
        result.error = {2'b10, value[5:0]};
        result.fits = value[11:6] == 6'h3f;
      end
      default: begin
        result.error = {~value[6], ~value[6], value[5:0]};
        result.fits = 1'b1;
      end
    endcase
    return result;
  endfunction

  function automatic logic signed [7:0] clamp(input logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'sd127;
    end
    if (value < -14'sd127) begin
      return -8'sd127;
    end
    return 8'(value);
  endfunction

  // The pilot error y - 64 k is 64 t + y[5:0] with t = y[13:6] - k, which is within 127 only
  // for t from -2 to 1, so an 8-bit difference decides the clamp. k is PILOT_AMP with the sign
  // of y.
  function automatic logic signed [7:0] pilot_clamp(input logic signed [13:0] value, input logic [5:0] amplitude);
    logic signed [7:0] t;
    t = value[13] ? value[13:6] + 8'(amplitude) : value[13:6] - 8'(amplitude);
    if (t > 8'sd1) begin
      return 8'sd127;
    end
    if (t < -8'sd2 || (t == -8'sd2 && value[5:0] == 6'd0)) begin
      return -8'sd127;
    end
    return {t[1:0], value[5:0]};
  endfunction

  function automatic logic close(input data_error_t value, input logic [6:0] limit);
    logic [7:0] size;
    size = value.error[7] ? 8'(-value.error) : 8'(value.error);
    return value.fits && size <= {1'b0, limit};
  endfunction

  // data tone
  data_error_t error_i;
  data_error_t error_q;
  logic        data_used;

  assign error_i = data_error(y_i);
  assign error_q = data_error(y_q);
  assign data_used = weight >= wmin && close(error_i, dmax) && close(error_q, dmax);

  // pilot: k = (+-PILOT_AMP, 0) by the sign of yI
  logic signed [6:0] pilot_k;

  assign pilot_k = y_i[13] ? -$signed({1'b0, pilot_amp}) : $signed({1'b0, pilot_amp});

  // A used data tone has |e| <= DMAX <= 127, so its byte is already the clamped error.
  assign k_i = pilot ? pilot_k : level(y_i[13:7]);
  assign k_q = pilot ? 7'sd0 : level(y_q[13:7]);
  assign ec_i = pilot ? pilot_clamp(y_i, pilot_amp) : error_i.error;
  assign ec_q = pilot ? clamp(y_q) : error_q.error;
  assign used = weight != 4'd0 && (pilot || data_used);

endmodule
