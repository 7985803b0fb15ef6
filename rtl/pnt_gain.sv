// Gain step of the eight streams: noise estimate, the Riccati recursion of the
// phase filter, and the covariances and half-weight energies of the tap
// filters. One engine serves the streams in turn, round robin over those with a
// step pending, and runs each step as a fixed schedule of 101 cycles around one
// divider (two quotient bits a cycle), one adder and a multiplier that takes two
// gain bits a cycle, so eight steps queued together end within 808 cycles. The
// covariances are written back into the stream's own registers as they are
// formed, so the engine holds no copy of them. The phase results of the first
// step after the enable are kept, and a packet restart loads them into its
// stream.
module pnt_gain
  import pnt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         init,
  input  logic                         restart,
  input  logic [2:0]                   restart_stream,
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
  output logic [STREAMS-1:0][31:0]     hm,
  output logic [STREAMS-1:0][31:0]     hp,
  output logic [STREAMS-1:0][15:0]     sigma2,
  output logic [STREAMS-1:0]           ready,
  output logic                         busy
);

  // Schedule of a step, by cycle. A division loaded in cycle L with 2S
  // quotient bits leaves its quotient to be read in cycle L + S + 1, and a
  // product loaded in cycle L is read in L + 9. A denominator is summed in the
  // cycle before its division is loaded, which takes it from the sum register.
  localparam logic [6:0] AT_PREDICT_PHASE = 7'd0;
  localparam logic [6:0] AT_PREDICT_CROSS = 7'd1;
  localparam logic [6:0] AT_PREDICT_RATE = 7'd2;
  localparam logic [6:0] AT_MINUS_DENOMINATOR = 7'd9;
  localparam logic [6:0] AT_NOISE = 7'd10;
  localparam logic [6:0] AT_PLUS_DENOMINATOR = 7'd19;
  localparam logic [6:0] AT_PLUS_GAIN = 7'd20;
  localparam logic [6:0] AT_MINUS_UPDATE = 7'd29;
  localparam logic [6:0] AT_PHASE_VARIANCE = 7'd30;
  localparam logic [6:0] AT_PLUS_UPDATE = 7'd39;
  localparam logic [6:0] AT_PHASE_DENOMINATOR = 7'd46;
  localparam logic [6:0] AT_RATE_GAIN = 7'd47;
  localparam logic [6:0] AT_PHASE_GAIN = 7'd56;
  localparam logic [6:0] AT_RATE_UPDATE = 7'd65;
  localparam logic [6:0] AT_MINUS_HALF = 7'd66;
  localparam logic [6:0] AT_PHASE_UPDATE = 7'd75;
  localparam logic [6:0] AT_CROSS_PRODUCT = 7'd76;
  localparam logic [6:0] AT_PLUS_HALF = 7'd83;
  localparam logic [6:0] AT_CROSS_UPDATE = 7'd85;
  localparam logic [6:0] AT_DONE = 7'd100;

  // A tap covariance never exceeds the prior variance of a tap, so no run of
  // symbols without pairs makes the next measurement fully trusted.
  localparam logic [15:0] TAP_VARIANCE = 16'h8000;
  localparam logic [31:0] HALF_INITIAL = 32'd1 << 17;

  localparam int GAIN_LIMIT = N_MIN / 2;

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
  logic [STREAMS-1:0][15:0]        qm;
  logic [STREAMS-1:0][15:0]        qp;
  logic [STREAMS-1:0][ACC_E-1:0]   level_e;
  logic [STREAMS-1:0][ACC_W-1:0]   level_w;
  logic [STREAMS-1:0][ACC_P-1:0]   level_p;
  logic [STREAMS-1:0][ACC_P-1:0]   level_lm;
  logic [STREAMS-1:0][ACC_P-1:0]   level_lp;
  logic [STREAMS-1:0]              measured;
  logic [STREAMS-1:0]              pending;

  // engine
  logic                            active;
  logic [2:0]                      current;
  logic [6:0]                      cycle;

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
      cycle <= cycle + 7'd1;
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

  // the initial step's results
  // Every stream starts from the same state and zero statistics, so the first step after the
  // enable gives every stream's initial phase gains and covariances. The copy follows that
  // step's writes until it ends. The tap filters need no copy, because without pairs the step
  // leaves their initial values as they are.
  logic               capture;
  logic [15:0]        initial_k0;
  logic [15:0]        initial_k1;
  logic [31:0]        initial_p00;
  logic [31:0]        initial_p01;
  logic [31:0]        initial_p11;

  // the current stream's registers
  logic [31:0]        phase_variance;
  logic signed [31:0] cross_variance;
  logic [31:0]        rate_variance;
  logic [15:0]        minus_variance;
  logic [15:0]        plus_variance;
  logic [31:0]        cross_magnitude;
  logic [15:0]        noise;
  logic [15:0]        noise_next;
  logic [15:0]        noise_floor;
  logic               weight_zero;
  logic               energy_zero;

  assign phase_variance = p00[current];
  assign cross_variance = p01[current];
  assign rate_variance = p11[current];
  assign minus_variance = qm[current];
  assign plus_variance = qp[current];
  assign cross_magnitude = cross_variance < 0 ? 32'(-cross_variance) : cross_variance;
  assign noise_floor = noise == '0 ? 16'd1 : noise;

  // divider
  logic        divide_load;
  logic        divisor_keep;
  logic [33:0] remainder_start;
  logic [32:0] dividend_low;
  logic [32:0] divisor_start;
  logic        divisor_start_zero;
  logic [32:0] quotient;
  logic        divisor_zero;
  logic        half_limit;

  // adder, for the predictions, the denominators and the updates
  logic signed [35:0] add_first;
  logic signed [35:0] add_second;
  logic signed [35:0] add_third;
  logic [15:0]        add_constant;
  logic signed [35:0] add_sum;
  logic               sum_write;
  target_t            sum_target;

  // multiplier
  logic [15:0]        multiplier;
  logic signed [32:0] multiplicand;
  logic signed [33:0] product;
  logic [3:0]         product_left;

  function automatic logic signed [35:0] word(input logic [31:0] value);
    return $signed({4'd0, value});
  endfunction

  always_comb begin
    add_first = '0;
    add_second = '0;
    add_third = '0;
    add_constant = '0;
    sum_write = 1'b1;
    sum_target = TO_P00;
    case (cycle)
      AT_PREDICT_PHASE: begin
        add_first = word(phase_variance);
        add_second = 36'(cross_variance) <<< 1;
        add_third = word(rate_variance);
        add_constant = q_phi;
      end
      AT_PREDICT_CROSS: begin
        add_first = 36'(cross_variance);
        add_third = word(rate_variance);
        sum_target = TO_P01;
      end
      AT_PREDICT_RATE: begin
        add_third = word(rate_variance);
        add_constant = q_omega;
        sum_target = TO_P11;
      end
      AT_MINUS_DENOMINATOR: begin
        add_first = $signed({7'd0, level_lm[current]});
        add_second = word(hm[current]);
        sum_write = 1'b0;
      end
      AT_PLUS_DENOMINATOR: begin
        add_first = $signed({7'd0, level_lp[current]});
        add_second = word(hp[current]);
        sum_write = 1'b0;
      end
      AT_PHASE_DENOMINATOR: begin
        add_first = word(phase_variance);
        add_second = divisor_zero ? '0 : word({2'd0, quotient[29:0]});
        sum_write = 1'b0;
      end
      AT_RATE_UPDATE: begin
        add_second = ~36'(product);
        add_third = word(rate_variance);
        add_constant = 16'd1;
        sum_target = TO_P11;
      end
      AT_PHASE_UPDATE: begin
        add_first = word(phase_variance);
        add_second = ~36'(product);
        add_constant = 16'd1;
      end
      AT_CROSS_UPDATE: begin
        add_first = 36'(cross_variance);
        add_second = ~36'(product);
        add_constant = 16'd1;
        sum_target = TO_P01;
      end
      AT_MINUS_UPDATE: begin
        add_first = word(32'(minus_variance));
        add_second = ~36'(product);
        add_third = word(32'(q_tap));
        add_constant = 16'd1;
        sum_target = TO_QM;
      end
      AT_PLUS_UPDATE: begin
        add_first = word(32'(plus_variance));
        add_second = ~36'(product);
        add_third = word(32'(q_tap));
        add_constant = 16'd1;
        sum_target = TO_QP;
      end
      default: begin
        sum_write = 1'b0;
      end
    endcase
  end

  assign add_sum = add_first + add_second + add_third + $signed({20'd0, add_constant});

  // Sums are written a cycle later, from a register, so that the saturation
  // and the write select stay off the adder's cycle.
  logic signed [35:0] sum;
  logic               write;
  target_t            write_target;

  always_ff @(posedge clk) begin
    if (rst || init) begin
      write <= 1'b0;
    end else begin
      write <= active && sum_write;
    end
  end

  always_ff @(posedge clk) begin
    sum <= add_sum;
    write_target <= sum_target;
  end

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

  // A tap covariance is never negative here, because the product is below it.
  logic [31:0] covariance_next;
  logic [15:0] tap_variance_next;

  assign covariance_next = write_target == TO_P01 ? saturate_signed(sum) : saturate_unsigned(sum);
  assign tap_variance_next = sum > 36'(TAP_VARIANCE) ? TAP_VARIANCE : sum[15:0];

  // Divisions, each with 2S quotient bits:
  //   cycle 0,  E / W, 18 bits, of which bit 17 or 16 saturates the mean
  //   cycle 10, GM = (LM << 16) / (LM + HM), 18 bits
  //   cycle 20, GP = (LP << 16) / (LP + HP), 18 bits
  //   cycle 30, RPHI = (SIGMA2 << 14) / P, 30 bits
  //   cycle 47, K1 = (|a01| << 16) / den, 16 bits, with den = a00 + RPHI
  //   cycle 56, K0 = (a00 << 16) / den, 18 bits, on the same divisor
  //   cycle 66, HM = (max(SIGMA2, 1) << 20) / QM, 32 bits
  //   cycle 83, HP = (max(SIGMA2, 1) << 20) / QP, 32 bits
  // SIGMA2 << 14 is below 2^30, so RPHI reaches its limit only for a zero
  // divisor, where it counts as 0. After a symbol with P = 0 the K1 division is
  // flagged as one by zero instead, and K0 keeps that flag with the divisor, so
  // both gains are 0. HM and HP overflow exactly when the dividend bits above
  // the quotient are not below the divisor, which a zero divisor also meets,
  // and then take their limit.
  always_comb begin
    divide_load = active;
    divisor_keep = 1'b0;
    remainder_start = '0;
    dividend_low = '0;
    divisor_start = '0;
    case (cycle)
      AT_PREDICT_PHASE: begin
        remainder_start = 34'(level_e[current] >> 18);
        dividend_low = {level_e[current][17:0], 15'd0};
        divisor_start = 33'(level_w[current]);
      end
      AT_NOISE: begin
        remainder_start = 34'(level_lm[current] >> 2);
        dividend_low = {level_lm[current][1:0], 31'd0};
        divisor_start = sum[32:0];
      end
      AT_PLUS_GAIN: begin
        remainder_start = 34'(level_lp[current] >> 2);
        dividend_low = {level_lp[current][1:0], 31'd0};
        divisor_start = sum[32:0];
      end
      AT_PHASE_VARIANCE: begin
        dividend_low = {noise, 17'd0};
        divisor_start = 33'(level_p[current]);
      end
      AT_RATE_GAIN: begin
        remainder_start = 34'(cross_magnitude);
        divisor_start = sum[32:0];
      end
      AT_PHASE_GAIN: begin
        remainder_start = 34'(phase_variance[31:2]);
        dividend_low = {phase_variance[1:0], 31'd0};
        divisor_keep = 1'b1;
      end
      AT_MINUS_HALF: begin
        remainder_start = 34'(noise_floor[15:12]);
        dividend_low = {noise_floor[11:0], 21'd0};
        divisor_start = 33'(minus_variance);
      end
      AT_PLUS_HALF: begin
        remainder_start = 34'(noise_floor[15:12]);
        dividend_low = {noise_floor[11:0], 21'd0};
        divisor_start = 33'(plus_variance);
      end
      default: begin
        divide_load = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (cycle)
      AT_NOISE: divisor_start_zero = sum[32:0] == '0;
      AT_PLUS_GAIN: divisor_start_zero = sum[32:0] == '0;
      AT_RATE_GAIN: divisor_start_zero = sum[32:0] == '0 || energy_zero;
      AT_PHASE_VARIANCE: divisor_start_zero = level_p[current] == '0;
      AT_MINUS_HALF: divisor_start_zero = minus_variance == '0;
      AT_PLUS_HALF: divisor_start_zero = plus_variance == '0;
      default: divisor_start_zero = level_w[current] == '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (active && cycle == AT_MINUS_HALF) begin
      half_limit <= 16'(noise_floor[15:12]) >= minus_variance;
    end else if (active && cycle == AT_PLUS_HALF) begin
      half_limit <= 16'(noise_floor[15:12]) >= plus_variance;
    end
  end

  pnt_gain_divider u_divider (
    .clk(clk),
    .step(active),
    .load(divide_load),
    .divisor_keep(divisor_keep),
    .remainder_start(remainder_start),
    .dividend_low(dividend_low),
    .divisor_start(divisor_start),
    .divisor_start_zero(divisor_start_zero),
    .quotient(quotient),
    .divisor_zero(divisor_zero)
  );

  // The noise estimate, W = 0 and P = 0 are fetched at the start of the step,
  // which keeps the stream select off the noise update and the gain divisions.
  // P = 0 counts only after a symbol, so the step at the enable keeps RPHI 0.
  always_ff @(posedge clk) begin
    if (active && cycle == AT_PREDICT_PHASE) begin
      noise <= sigma2[current];
      weight_zero <= level_w[current] == '0;
      energy_zero <= measured[current] && level_p[current] == '0;
    end else if (active && cycle == AT_NOISE) begin
      noise <= noise_next;
    end
  end

  // gains and the mean from the quotient: 0 for a zero divisor, saturated on overflow
  logic [15:0]        saturated;
  logic [15:0]        rate_magnitude;
  logic [15:0]        gain;
  logic signed [16:0] noise_step;

  assign saturated = quotient[17] || quotient[16] ? 16'hffff : quotient[15:0];
  assign rate_magnitude = divisor_zero ? 16'd0 : quotient[15] ? 16'd32767 : {1'b0, quotient[14:0]};
  assign noise_step = ($signed({1'b0, saturated}) - $signed({1'b0, noise})) >>> noise_shift;
  assign noise_next = weight_zero ? noise : 16'($signed({1'b0, noise}) + noise_step);

  always_comb begin
    if (cycle == AT_PHASE_GAIN) begin
      gain = cross_variance < 0 ? 16'(-rate_magnitude) : rate_magnitude;
    end else begin
      gain = divisor_zero ? 16'd0 : saturated;
    end
  end

  // Multiplier: floor(K X / 2^16), from the lowest two bits of K a cycle. K
  // rotates, so after a product it is in place again for the next one, which
  // is how K0 serves both a00 and a01.
  logic               product_load;
  logic signed [34:0] partial_first;
  logic signed [34:0] partial_second;

  assign product_load = active && (cycle == AT_PLUS_GAIN || cycle == AT_PHASE_VARIANCE || cycle == AT_PHASE_GAIN
                                   || cycle == AT_MINUS_HALF || cycle == AT_CROSS_PRODUCT);

  assign partial_first = 35'(product) + (multiplier[0] ? 35'(multiplicand) : 35'sd0);
  assign partial_second = (partial_first >>> 1) + (multiplier[1] ? 35'(multiplicand) : 35'sd0);

  always_ff @(posedge clk) begin
    if (rst || init) begin
      product_left <= '0;
    end else if (product_load) begin
      product_left <= 4'd8;
    end else if (product_left != '0) begin
      product_left <= product_left - 4'd1;
    end
  end

  // Operands need no reset: a load writes them before any product is used.
  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= '0;
      case (cycle)
        AT_PLUS_GAIN: begin
          multiplier <= gain;
          multiplicand <= $signed({17'd0, minus_variance});
        end
        AT_PHASE_VARIANCE: begin
          multiplier <= gain;
          multiplicand <= $signed({17'd0, plus_variance});
        end
        AT_PHASE_GAIN: begin
          multiplier <= rate_magnitude;
          multiplicand <= $signed({1'b0, cross_magnitude});
        end
        AT_CROSS_PRODUCT: begin
          multiplicand <= 33'(cross_variance);
        end
        default: begin
          multiplier <= gain;
          multiplicand <= $signed({1'b0, phase_variance});
        end
      endcase
    end else if (product_left != '0) begin
      product <= 34'(partial_second >>> 1);
      multiplier <= {multiplier[1:0], multiplier[15:2]};
    end
  end

  // results into the stream's registers
  logic [STREAMS-1:0] selected;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      selected[s] = active && current == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst || init) begin
        sigma2[s] <= 16'd4096;
      end else if (restart && restart_stream == 3'(s)) begin
        sigma2[s] <= 16'd4096;
      end else if (selected[s] && cycle == AT_NOISE) begin
        sigma2[s] <= noise_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (init) begin
        p00[s] <= 32'd1 << 24;
        p01[s] <= '0;
        p11[s] <= 32'd1 << 16;
        qm[s] <= TAP_VARIANCE;
        qp[s] <= TAP_VARIANCE;
      end else if (restart && restart_stream == 3'(s)) begin
        p00[s] <= initial_p00;
        p01[s] <= initial_p01;
        p11[s] <= initial_p11;
        qm[s] <= TAP_VARIANCE;
        qp[s] <= TAP_VARIANCE;
      end else if (write && current == 3'(s)) begin
        case (write_target)
          TO_P00: p00[s] <= covariance_next;
          TO_P01: p01[s] <= covariance_next;
          TO_P11: p11[s] <= covariance_next;
          TO_QM: qm[s] <= tap_variance_next;
          default: qp[s] <= tap_variance_next;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (restart && restart_stream == 3'(s)) begin
        k0[s] <= initial_k0;
        k1[s] <= initial_k1;
      end else if (selected[s]) begin
        case (cycle)
          AT_PHASE_GAIN: k1[s] <= gain;
          AT_MINUS_HALF: k0[s] <= gain;
          default: begin
          end
        endcase
      end
    end
  end

  // half-weight energies
  logic [31:0] half;

  assign half = half_limit ? '1 : quotient[31:0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (init || (restart && restart_stream == 3'(s))) begin
        hm[s] <= HALF_INITIAL;
        hp[s] <= HALF_INITIAL;
      end else if (selected[s] && cycle == AT_PLUS_HALF) begin
        hm[s] <= half;
      end else if (selected[s] && cycle == AT_DONE) begin
        hp[s] <= half;
      end
    end
  end

  // copy of the initial step
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else if (init) begin
      capture <= 1'b1;
    end else if (active && cycle == AT_DONE) begin
      capture <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && active) begin
      case (cycle)
        AT_PHASE_GAIN: initial_k1 <= gain;
        AT_MINUS_HALF: initial_k0 <= gain;
        default: begin
        end
      endcase
    end
    if (capture && write) begin
      case (write_target)
        TO_P00: initial_p00 <= covariance_next;
        TO_P01: initial_p01 <= covariance_next;
        TO_P11: initial_p11 <= covariance_next;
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

  always_ff @(posedge clk) begin
    if (rst || init) begin
      measured <= '0;
    end else if (load) begin
      measured[load_stream] <= 1'b1;
    end
  end

  // The step of a stream must end within GAIN_LIMIT cycles of its hand-off,
  // the shortest time to its next one. These counters serve the check alone.
  logic [STREAMS-1:0][11:0] waited;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst) begin
        waited[s] <= '0;
      end else if (init || (load && load_stream == 3'(s))) begin
        waited[s] <= 12'd1;
      end else if (ready[s]) begin
        waited[s] <= '0;
      end else if (waited[s] != '0) begin
        waited[s] <= waited[s] + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        assert (waited[s] <= 12'(GAIN_LIMIT))
          else $error("gain step of stream %0d not done %0d cycles after its hand-off", s, GAIN_LIMIT);
      end
    end
  end

  // A restart needs the copy complete and its stream's previous step ended.
  always_ff @(posedge clk) begin
    if (!rst && restart) begin
      assert (!capture)
        else $error("restart of stream %0d before the initial step ended", restart_stream);
      assert (!(active && current == restart_stream) && !pending[restart_stream])
        else $error("restart of stream %0d during its gain step", restart_stream);
    end
  end

endmodule
