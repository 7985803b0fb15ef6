// Gain step of the eight streams: noise estimate, measurement variances and
// the Riccati recursion of the phase and tap filters. One engine serves the
// streams in turn, round robin over those with a step pending, and runs each
// step as a fixed schedule of 52 cycles on three dividers (two quotient bits a
// cycle), one adder and a three-stage multiplier. Eight steps queued at once
// therefore end within 416 cycles. Statistics are stored at the hand-off, and
// the step is queued once the update has read the old gains.
module pnt_gain
  import pnt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         init,
  input  logic                         load,
  input  logic [2:0]                   load_stream,
  input  logic [ACC_E-1:0]             stat_e,
  input  logic [ACC_W-1:0]             stat_w,
  input  logic [ACC_P-1:0]             stat_p,
  input  logic [ACC_P-1:0]             stat_lm,
  input  logic [ACC_P-1:0]             stat_lp,
  input  logic                         start,
  input  logic [2:0]                   start_stream,
  input  logic [2:0]                   noise_shift,
  input  logic [15:0]                  q_phi,
  input  logic [15:0]                  q_omega,
  input  logic [15:0]                  q_tap,
  output logic [STREAMS-1:0][15:0]     k0,
  output logic [STREAMS-1:0][15:0]     k1,
  output logic [STREAMS-1:0][15:0]     gm,
  output logic [STREAMS-1:0][15:0]     gp,
  output logic [STREAMS-1:0][15:0]     sigma2,
  output logic [STREAMS-1:0]           ready,
  output logic                         busy
);

  // schedule of a step, by cycle
  localparam logic [5:0] AT_FETCH = 6'd0;
  localparam logic [5:0] AT_PHASE = 6'd1;
  localparam logic [5:0] AT_PHASE_RATE = 6'd2;
  localparam logic [5:0] AT_RATE = 6'd3;
  localparam logic [5:0] AT_MINUS = 6'd4;
  localparam logic [5:0] AT_PLUS = 6'd5;
  localparam logic [5:0] AT_NOISE_SET = 6'd10;
  localparam logic [5:0] AT_VARIANCES = 6'd11;
  localparam logic [5:0] AT_PHASE_DENOMINATOR = 6'd27;
  localparam logic [5:0] AT_MINUS_DENOMINATOR = 6'd28;
  localparam logic [5:0] AT_PLUS_DENOMINATOR = 6'd29;
  localparam logic [5:0] AT_PHASE_GAIN = 6'd28;
  localparam logic [5:0] AT_MINUS_GAIN = 6'd29;
  localparam logic [5:0] AT_PLUS_GAIN = 6'd30;
  localparam logic [5:0] AT_K0 = 6'd38;
  localparam logic [5:0] AT_GM = 6'd39;
  localparam logic [5:0] AT_GP = 6'd40;
  localparam logic [5:0] AT_PHASE_RATE_PRODUCT = 6'd41;
  localparam logic [5:0] AT_K1 = 6'd47;
  localparam logic [5:0] AT_DONE = 6'd50;

  // products and the covariance each one updates
  typedef enum logic [2:0] {
    TO_P00,
    TO_P01,
    TO_P11,
    TO_QM,
    TO_QP
  } target_t;

  // per-stream state and statistics
  logic [STREAMS-1:0][31:0]        p00;
  logic [STREAMS-1:0][31:0]        p01;
  logic [STREAMS-1:0][31:0]        p11;
  logic [STREAMS-1:0][31:0]        qm;
  logic [STREAMS-1:0][31:0]        qp;
  logic [STREAMS-1:0][ACC_E-1:0]   level_e;
  logic [STREAMS-1:0][ACC_W-1:0]   level_w;
  logic [STREAMS-1:0][ACC_P-1:0]   level_p;
  logic [STREAMS-1:0][ACC_P-1:0]   level_lm;
  logic [STREAMS-1:0][ACC_P-1:0]   level_lp;
  logic [STREAMS-1:0]              pending;

  // engine
  logic                            active;
  logic [2:0]                      current;
  logic [5:0]                      cycle;
  logic [31:0]                     phase_variance;
  logic signed [31:0]              phase_rate;
  logic [31:0]                     phase_rate_magnitude;
  logic [31:0]                     rate_variance;
  logic [31:0]                     minus_variance;
  logic [31:0]                     plus_variance;
  logic [15:0]                     noise;
  logic                            weight_zero;
  logic [32:0]                     phase_denominator;
  logic [15:0]                     phase_gain;

  // next stream, round robin after the current one
  logic [2*STREAMS-1:0]            doubled;
  logic [STREAMS-1:0]              rotated;
  logic [2:0]                      offset;
  logic [2:0]                      chosen;

  assign doubled = {pending, pending} >> (current + 3'd1);
  assign rotated = doubled[STREAMS-1:0];

  always_comb begin
    offset = '0;
    for (int index = STREAMS - 1; index >= 0; index--) begin
      if (rotated[index]) begin
        offset = 3'(index);
      end
    end
  end

  assign chosen = current + 3'd1 + offset;

  always_ff @(posedge clk) begin
    if (rst || init) begin
      active <= 1'b0;
      current <= '0;
      cycle <= '0;
    end else if (!active) begin
      if (|pending) begin
        active <= 1'b1;
        current <= chosen;
        cycle <= '0;
      end
    end else begin
      cycle <= cycle + 6'd1;
      if (cycle == AT_DONE) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      ready <= '0;
    end else if (init) begin
      pending <= '1;
      ready <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (start && start_stream == 3'(s)) begin
          pending[s] <= 1'b1;
        end else if (!active && |pending && chosen == 3'(s)) begin
          pending[s] <= 1'b0;
        end
        if (load && load_stream == 3'(s)) begin
          ready[s] <= 1'b0;
        end else if (active && cycle == AT_DONE && current == 3'(s)) begin
          ready[s] <= 1'b1;
        end
      end
    end
  end

  assign busy = active || |pending;

  // the adder: predicted covariances, then the denominators of the gains
  logic signed [35:0] add_a;
  logic signed [35:0] add_b;
  logic signed [35:0] add_c;
  logic signed [35:0] add_d;
  logic signed [35:0] add_sum;

  function automatic logic signed [35:0] word(input logic [31:0] value);
    return $signed({4'd0, value});
  endfunction

  function automatic logic [31:0] saturate_unsigned(input logic signed [35:0] value);
    if (value < 0) begin
      return '0;
    end
    if (value > 36'sh0_ffff_ffff) begin
      return '1;
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] saturate_signed(input logic signed [35:0] value);
    if (value < -36'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    if (value > 36'sh0_7fff_ffff) begin
      return 32'h7fff_ffff;
    end
    return value[31:0];
  endfunction

  logic [32:0] quotient_phase;
  logic [32:0] quotient_minus;
  logic [32:0] quotient_plus;
  logic        zero_phase;
  logic        zero_minus;
  logic        zero_plus;

  // The covariances of the stream are fetched into the working registers first,
  // so the stream select stays off the adder. Each prediction then replaces its
  // own covariance, after the last sum that reads it.
  always_comb begin
    add_a = word(phase_variance);
    add_b = $signed({{4{phase_rate[31]}}, phase_rate}) <<< 1;
    add_c = word(rate_variance);
    add_d = word({16'd0, q_phi});
    case (cycle)
      AT_PHASE_RATE: begin
        add_a = $signed({{4{phase_rate[31]}}, phase_rate});
        add_b = '0;
        add_d = '0;
      end
      AT_RATE: begin
        add_a = '0;
        add_b = '0;
        add_d = word({16'd0, q_omega});
      end
      AT_MINUS: begin
        add_a = word(minus_variance);
        add_b = '0;
        add_c = '0;
        add_d = word({16'd0, q_tap});
      end
      AT_PLUS: begin
        add_a = word(plus_variance);
        add_b = '0;
        add_c = '0;
        add_d = word({16'd0, q_tap});
      end
      AT_PHASE_DENOMINATOR: begin
        add_a = word(phase_variance);
        add_b = zero_phase ? '0 : word({2'd0, quotient_phase[29:0]});
        add_c = '0;
        add_d = '0;
      end
      AT_MINUS_DENOMINATOR: begin
        add_a = word(minus_variance);
        add_b = zero_minus ? '0 : word(quotient_minus[31:0]);
        add_c = '0;
        add_d = '0;
      end
      AT_PLUS_DENOMINATOR: begin
        add_a = word(plus_variance);
        add_b = zero_plus ? '0 : word(quotient_plus[31:0]);
        add_c = '0;
        add_d = '0;
      end
      default: begin
      end
    endcase
  end

  assign add_sum = add_a + add_b + add_c + add_d;

  // predicted covariances of the step
  always_ff @(posedge clk) begin
    if (active) begin
      case (cycle)
        AT_FETCH: begin
          phase_variance <= p00[current];
          phase_rate <= p01[current];
          rate_variance <= p11[current];
          minus_variance <= qm[current];
          plus_variance <= qp[current];
        end
        AT_PHASE: phase_variance <= saturate_unsigned(add_sum);
        AT_PHASE_RATE: phase_rate <= saturate_signed(add_sum);
        AT_RATE: rate_variance <= saturate_unsigned(add_sum);
        AT_MINUS: minus_variance <= saturate_unsigned(add_sum);
        AT_PLUS: plus_variance <= saturate_unsigned(add_sum);
        default: begin
        end
      endcase
    end
  end

  // denominators of the gains, a cycle before their divisions start
  logic [32:0] minus_denominator;
  logic [32:0] plus_denominator;

  always_ff @(posedge clk) begin
    case (cycle)
      AT_PHASE_DENOMINATOR: phase_denominator <= add_sum[32:0];
      AT_MINUS_DENOMINATOR: minus_denominator <= add_sum[32:0];
      AT_PLUS_DENOMINATOR: plus_denominator <= add_sum[32:0];
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    phase_rate_magnitude <= phase_rate < 0 ? 32'(-phase_rate) : phase_rate;
  end

  // dividers
  logic        load_phase;
  logic        load_minus;
  logic        load_plus;
  logic [33:0] start_phase;
  logic [32:0] low_phase;
  logic [32:0] divisor_phase;
  logic [5:0]  steps_phase;
  logic [33:0] start_minus;
  logic [32:0] low_minus;
  logic [32:0] divisor_minus;
  logic [33:0] start_plus;
  logic [32:0] low_plus;
  logic [32:0] divisor_plus;
  logic [5:0]  steps_tap;

  // m = E / W with an overflow step, then RPHI = (SIGMA2 << 14) / P, K0 and K1.
  // SIGMA2 << 14 is below 2^30 and SIGMA2 << 16 below 2^32, so RPHI, RM and RP
  // reach their limit only for a zero divisor and need no overflow step.
  always_comb begin
    load_phase = active;
    start_phase = '0;
    low_phase = '0;
    divisor_phase = phase_denominator;
    steps_phase = '0;
    case (cycle)
      AT_FETCH: begin
        start_phase = 34'(level_e[current] >> 17);
        low_phase = {level_e[current][16:0], 16'd0};
        divisor_phase = 33'(level_w[current]);
        steps_phase = 6'd17;
      end
      AT_VARIANCES: begin
        low_phase = {noise, 14'd0, 3'd0};
        divisor_phase = 33'(level_p[current]);
        steps_phase = 6'd30;
      end
      AT_PHASE_GAIN: begin
        start_phase = 34'(phase_variance[31:1]);
        low_phase = {phase_variance[0], 32'd0};
        steps_phase = 6'd17;
      end
      AT_K0: begin
        start_phase = 34'(phase_rate_magnitude);
        steps_phase = 6'd16;
      end
      default: begin
        load_phase = 1'b0;
      end
    endcase
  end

  // RM = (SIGMA2 << 16) / LM, then GM; the same for the plus tap
  always_comb begin
    load_minus = active && (cycle == AT_VARIANCES || cycle == AT_MINUS_GAIN);
    load_plus = active && (cycle == AT_VARIANCES || cycle == AT_PLUS_GAIN);
    steps_tap = cycle == AT_VARIANCES ? 6'd32 : 6'd17;
    if (cycle == AT_VARIANCES) begin
      start_minus = '0;
      low_minus = {noise, 16'd0, 1'b0};
      divisor_minus = 33'(level_lm[current]);
      start_plus = '0;
      low_plus = {noise, 16'd0, 1'b0};
      divisor_plus = 33'(level_lp[current]);
    end else begin
      start_minus = 34'(minus_variance[31:1]);
      low_minus = {minus_variance[0], 32'd0};
      divisor_minus = minus_denominator;
      start_plus = 34'(plus_variance[31:1]);
      low_plus = {plus_variance[0], 32'd0};
      divisor_plus = plus_denominator;
    end
  end

  pnt_gain_divider u_divider_phase (
    .clk(clk),
    .rst(rst),
    .load(load_phase),
    .remainder_start(start_phase),
    .dividend_low(low_phase),
    .divisor_start(divisor_phase),
    .steps(steps_phase),
    .quotient(quotient_phase),
    .divisor_zero(zero_phase)
  );

  pnt_gain_divider u_divider_minus (
    .clk(clk),
    .rst(rst),
    .load(load_minus),
    .remainder_start(start_minus),
    .dividend_low(low_minus),
    .divisor_start(divisor_minus),
    .steps(steps_tap),
    .quotient(quotient_minus),
    .divisor_zero(zero_minus)
  );

  pnt_gain_divider u_divider_plus (
    .clk(clk),
    .rst(rst),
    .load(load_plus),
    .remainder_start(start_plus),
    .dividend_low(low_plus),
    .divisor_start(divisor_plus),
    .steps(steps_tap),
    .quotient(quotient_plus),
    .divisor_zero(zero_plus)
  );

  // gains from the quotients: 0 for a zero divisor, saturated on overflow
  logic [15:0] mean;
  logic [15:0] gain_phase;
  logic [15:0] gain_minus;
  logic [15:0] gain_plus;
  logic [15:0] rate_gain;
  logic signed [16:0] noise_step;
  logic [15:0] noise_next;

  assign mean = quotient_phase[16] ? 16'hffff : quotient_phase[15:0];
  assign noise_step = ($signed({1'b0, mean}) - $signed({1'b0, noise})) >>> noise_shift;
  assign noise_next = weight_zero ? noise : 16'($signed({1'b0, noise}) + noise_step);
  assign gain_phase = zero_phase ? 16'd0 : quotient_phase[16] ? 16'hffff : quotient_phase[15:0];
  assign gain_minus = zero_minus ? 16'd0 : quotient_minus[16] ? 16'hffff : quotient_minus[15:0];
  assign gain_plus = zero_plus ? 16'd0 : quotient_plus[16] ? 16'hffff : quotient_plus[15:0];
  assign rate_gain = zero_phase ? 16'd0 : quotient_phase[15] ? 16'd32767 : {1'b0, quotient_phase[14:0]};

  // the noise estimate and W are fetched with the statistics, to keep the
  // stream select off the noise update
  always_ff @(posedge clk) begin
    if (active && cycle == AT_FETCH) begin
      noise <= sigma2[current];
      weight_zero <= level_w[current] == '0;
    end
    if (active && cycle == AT_NOISE_SET) begin
      noise <= noise_next;
    end
    if (active && cycle == AT_K0) begin
      phase_gain <= gain_phase;
    end
  end

  // multiplier: (K X) >>> 16 in three stages, operands, bytes of the gain, sum
  logic               multiply;
  logic [15:0]        multiplier;
  logic signed [32:0] multiplicand;
  target_t            target;
  logic               operand_valid;
  logic [15:0]        operand_gain;
  logic signed [32:0] operand_covariance;
  target_t            operand_target;
  logic               product_valid;
  target_t            product_target;
  logic signed [40:0] product_high;
  logic signed [40:0] product_low;
  logic signed [48:0] product;
  logic signed [32:0] covariance;
  logic signed [33:0] updated;

  always_comb begin
    multiply = active;
    multiplier = gain_phase;
    multiplicand = $signed({1'b0, phase_variance});
    target = TO_P00;
    case (cycle)
      AT_K0: begin
      end
      AT_GM: begin
        multiplier = gain_minus;
        multiplicand = $signed({1'b0, minus_variance});
        target = TO_QM;
      end
      AT_GP: begin
        multiplier = gain_plus;
        multiplicand = $signed({1'b0, plus_variance});
        target = TO_QP;
      end
      AT_PHASE_RATE_PRODUCT: begin
        multiplier = phase_gain;
        multiplicand = $signed({phase_rate[31], phase_rate});
        target = TO_P01;
      end
      AT_K1: begin
        multiplier = rate_gain;
        multiplicand = $signed({1'b0, phase_rate_magnitude});
        target = TO_P11;
      end
      default: begin
        multiply = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || init) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= multiply;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_gain <= multiplier;
    operand_covariance <= multiplicand;
    operand_target <= target;
    product_target <= operand_target;
    product_high <= operand_covariance * $signed({1'b0, operand_gain[15:8]});
    product_low <= operand_covariance * $signed({1'b0, operand_gain[7:0]});
  end

  assign product = (49'(product_high) <<< 8) + 49'(product_low);

  always_comb begin
    case (product_target)
      TO_P00: covariance = $signed({1'b0, phase_variance});
      TO_P01: covariance = $signed({phase_rate[31], phase_rate});
      TO_P11: covariance = $signed({1'b0, rate_variance});
      TO_QM: covariance = $signed({1'b0, minus_variance});
      default: covariance = $signed({1'b0, plus_variance});
    endcase
  end

  assign updated = 34'(covariance) - 34'(product >>> 16);

  // results into the stream's state
  always_ff @(posedge clk) begin
    if (rst || init) begin
      sigma2 <= {STREAMS{16'd4096}};
    end else if (active && cycle == AT_NOISE_SET) begin
      sigma2[current] <= noise_next;
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      p00 <= {STREAMS{32'd1 << 24}};
      p01 <= '0;
      p11 <= {STREAMS{32'd1 << 16}};
      qm <= {STREAMS{32'd1 << 20}};
      qp <= {STREAMS{32'd1 << 20}};
    end else if (product_valid) begin
      case (product_target)
        TO_P00: p00[current] <= updated[31:0];
        TO_P01: p01[current] <= updated[31:0];
        TO_P11: p11[current] <= updated < 0 ? 32'd0 : updated[31:0];
        TO_QM: qm[current] <= updated[31:0];
        default: qp[current] <= updated[31:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      case (cycle)
        AT_K0: k0[current] <= gain_phase;
        AT_GM: gm[current] <= gain_minus;
        AT_GP: gp[current] <= gain_plus;
        AT_K1: k1[current] <= phase_rate < 0 ? 16'(-rate_gain) : rate_gain;
        default: begin
        end
      endcase
    end
  end

  // statistics of the next step; the symbol 0 step sees zeros
  always_ff @(posedge clk) begin
    if (init) begin
      level_e <= '0;
      level_w <= '0;
      level_p <= '0;
      level_lm <= '0;
      level_lp <= '0;
    end else if (load) begin
      level_e[load_stream] <= stat_e;
      level_w[load_stream] <= stat_w;
      level_p[load_stream] <= stat_p;
      level_lm[load_stream] <= stat_lm;
      level_lp[load_stream] <= stat_lp;
    end
  end

endmodule
