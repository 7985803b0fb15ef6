// Kalman tracker of the eight streams. A fourteen-stage pipeline takes one
// statistics entry a cycle: reciprocals and measurements in stages 1 to 9,
// the state update with the phase gains and half-weight energies that
// pnt_gain prepared a symbol ahead in 9 to 11, the coefficient products in 12
// and 13, and the table in 14. A single rotation table gives C0, and in the
// cycles that no entry needs it, the rotations of the predicted angles. A
// stream's state is read a few stages before it is written, with no bypass,
// because two entries of one stream are at least a symbol apart, and the entry
// of a packet's first symbol returns its stream to the initial state in stage
// 1, before any of it is read.
module pnt_tracker
  import pnt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  cfg_t                          cfg,
  input  logic                          cfg_init,
  input  logic                          ho_valid,
  output logic                          ho_ready,
  input  stats_t                        ho,
  output logic [2*STREAMS-1:0][31:0]    rot_table,
  output logic [2*STREAMS-1:0][95:0]    coef_table,
  output logic                          coef_valid,
  output logic [2:0]                    coef_stream,
  output logic                          coef_par,
  input  logic [2:0]                    rb_stream,
  input  logic [2:0]                    rb_field,
  output logic [31:0]                   rb_data,
  output logic                          busy
);

  localparam int DEPTH = 14;
  localparam logic [31:0] ROTATION_ZERO = {16'sd0, 16'sd16384};

  // per-stream state
  logic [STREAMS-1:0][23:0]        phi;
  logic [STREAMS-1:0][23:0]        omega;
  logic [STREAMS-1:0][1:0][15:0]   tap_minus;
  logic [STREAMS-1:0][1:0][15:0]   tap_plus;
  logic [STREAMS-1:0][1:0][9:0]    angle;
  logic [STREAMS-1:0][15:0]        updates;

  // gains and half-weight energies from pnt_gain
  logic [STREAMS-1:0][15:0]        gain_k0;
  logic [STREAMS-1:0][15:0]        gain_k1;
  logic [STREAMS-1:0][31:0]        half_minus;
  logic [STREAMS-1:0][31:0]        half_plus;
  logic [STREAMS-1:0][15:0]        noise;
  logic [STREAMS-1:0]              gain_ready;
  logic                            gain_busy;

  // pipeline control, index k is stage k; stage 14 is the table itself
  logic [DEPTH-1:1]                valid;
  logic [DEPTH-1:1][2:0]           stream;
  logic [DEPTH-1:1]                par;
  logic                            accept;
  logic                            restart_1;
  logic                            restart;

  assign ho_ready = 1'b1;
  assign accept = ho_valid && ho_ready;

  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    stream <= {stream[DEPTH-2:1], ho.stream};
    par <= {par[DEPTH-2:1], ho.par};
    restart_1 <= ho.restart;
  end

  // The previous entry of the stream has left the pipeline and its gain step has ended, so
  // the restart meets no other write of the stream.
  assign restart = valid[1] && restart_1;

  // gain steps, loaded at the hand-off and started once stage 10 has read the gains
  // The initial steps start a cycle after cfg_init, which keeps the wide fan-out
  // of the restart behind a local register. No statistics arrive that early.
  logic gain_init;

  always_ff @(posedge clk) begin
    gain_init <= !rst && cfg_init;
  end

  pnt_gain u_gain (
    .clk(clk),
    .rst(rst),
    .init(gain_init),
    .restart(restart),
    .restart_stream(stream[1]),
    .load(accept),
    .load_stream(ho.stream),
    .stat_e(ho.e),
    .stat_w(ho.w),
    .stat_p(ho.p),
    .stat_lm(ho.lm),
    .stat_lp(ho.lp),
    .start(valid[10]),
    .start_stream(stream[10]),
    .noise_shift(cfg.noise_shift),
    .q_phi(cfg.q_phi),
    .q_omega(cfg.q_omega),
    .q_tap(cfg.q_tap),
    .k0(gain_k0),
    .k1(gain_k1),
    .hm(half_minus),
    .hp(half_plus),
    .sigma2(noise),
    .ready(gain_ready),
    .busy(gain_busy)
  );

  // stage 1: tap denominators
  // A packet's first symbol takes the initial half-weight energy, because its
  // stream returns to the initial state only in stage 1.
  localparam logic [31:0] HALF_INITIAL = 32'd1 << 17;

  logic [32:0]      denominator_minus_sum;
  logic [32:0]      denominator_plus_sum;

  assign denominator_minus_sum = 33'(ho.lm) + 33'(ho.restart ? HALF_INITIAL : half_minus[ho.stream]);
  assign denominator_plus_sum = 33'(ho.lp) + 33'(ho.restart ? HALF_INITIAL : half_plus[ho.stream]);

  logic [32:0]      minus_denominator_1;
  logic [32:0]      plus_denominator_1;

  always_ff @(posedge clk) begin
    minus_denominator_1 <= denominator_minus_sum;
    plus_denominator_1 <= denominator_plus_sum;
  end

  // stages 1 to 6: reciprocal of P, stages 2 to 7: reciprocals of the tap denominators
  logic [5:0]  lead_p;
  logic [5:0]  lead_lm;
  logic [5:0]  lead_lp;
  logic        nonzero_p;
  logic [16:6] recip_top_p;
  logic [16:2] recip_upper_p;
  logic [16:2] recip_upper_lm;
  logic [16:2] recip_upper_lp;
  logic [16:0] recip_p;
  logic [16:0] recip_lm;
  logic [16:0] recip_lp;

  pnt_recip #(.WIDTH(ACC_P)) u_recip_p (
    .clk(clk),
    .value(ho.p),
    .lead(lead_p),
    .nonzero(nonzero_p),
    .recip_top(recip_top_p),
    .recip_upper(recip_upper_p),
    .recip(recip_p)
  );

  pnt_recip #(.WIDTH(33)) u_recip_lm (
    .clk(clk),
    .value(minus_denominator_1),
    .lead(lead_lm),
    .nonzero(),
    .recip_top(),
    .recip_upper(recip_upper_lm),
    .recip(recip_lm)
  );

  pnt_recip #(.WIDTH(33)) u_recip_lp (
    .clk(clk),
    .value(plus_denominator_1),
    .lead(lead_lp),
    .nonzero(),
    .recip_top(),
    .recip_upper(recip_upper_lp),
    .recip(recip_lp)
  );

  typedef logic signed [15:0] component_t;

  // NORM(u, z + 6) = SAT18(u * 2^15 >>> (z + 6)) = SAT18(u * 2^9 >>> z), for
  // SQ and, narrower, for the pair sums
  function automatic logic signed [17:0] normalize(input logic signed [ACC_S-1:0] value,
                                                   input logic [5:0] lead);
    logic signed [ACC_S+8:0] shifted;
    shifted = $signed({value, 9'd0}) >>> lead;
    if (shifted > (ACC_S+9)'(131071)) begin
      return 18'sd131071;
    end
    if (shifted < -(ACC_S+9)'(131072)) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  function automatic logic signed [17:0] normalize_pair(input logic signed [ACC_M-1:0] value,
                                                        input logic [5:0] lead);
    logic signed [ACC_M+8:0] shifted;
    shifted = $signed({value, 9'd0}) >>> lead;
    if (shifted > (ACC_M+9)'(131071)) begin
      return 18'sd131071;
    end
    if (shifted < -(ACC_M+9)'(131072)) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  function automatic component_t saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sd32767;
    end
    if (value < -24'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // stage 1: statistics of the update
  logic signed [ACC_S-1:0] sq_1;
  logic signed [ACC_M-1:0] minus_sum_1 [2];
  logic signed [ACC_M-1:0] plus_sum_1 [2];
  logic [ACC_P-1:0]        minus_level_1;
  logic [ACC_P-1:0]        plus_level_1;

  always_ff @(posedge clk) begin
    sq_1 <= ho.sq;
    minus_sum_1[0] <= ho.mmi;
    minus_sum_1[1] <= ho.mmq;
    plus_sum_1[0] <= ho.mpi;
    plus_sum_1[1] <= ho.mpq;
    minus_level_1 <= ho.lm;
    plus_level_1 <= ho.lp;
  end

  // stage 2: normalized phase sum, tap sums waiting for their reciprocals
  logic signed [17:0]      sq_2;
  logic signed [ACC_M-1:0] minus_sum_2 [2];
  logic signed [ACC_M-1:0] plus_sum_2 [2];
  logic [ACC_P-1:0]        minus_level_2;
  logic [ACC_P-1:0]        plus_level_2;

  always_ff @(posedge clk) begin
    sq_2 <= normalize(sq_1, lead_p);
    minus_sum_2 <= minus_sum_1;
    plus_sum_2 <= plus_sum_1;
    minus_level_2 <= minus_level_1;
    plus_level_2 <= plus_level_1;
  end

  // NORM(L, z) of a pair energy on its own denominator's lead, below 2^16
  // because the energy is not above the denominator
  function automatic logic [15:0] normalize_level(input logic [ACC_P-1:0] value, input logic [5:0] lead);
    logic [ACC_P+14:0] shifted;
    shifted = {value, 15'd0} >> lead;
    return shifted[15:0];
  endfunction

  // stage 3: the phase scale, 10430 = 2^13 + 2^11 + 2^7 + 2^6 - 2, and the
  // normalized tap sums and energies
  logic signed [31:0] scaled_3;
  logic signed [17:0] minus_3 [2];
  logic signed [17:0] plus_3 [2];
  logic [15:0]        minus_level_3;
  logic [15:0]        plus_level_3;

  always_ff @(posedge clk) begin
    scaled_3 <= (32'(sq_2) <<< 13) + (32'(sq_2) <<< 11) + (32'(sq_2) <<< 7) + (32'(sq_2) <<< 6)
              - (32'(sq_2) <<< 1);
    for (int part = 0; part < 2; part++) begin
      minus_3[part] <= normalize_pair(minus_sum_2[part], lead_lm);
      plus_3[part] <= normalize_pair(plus_sum_2[part], lead_lp);
    end
    minus_level_3 <= normalize_level(minus_level_2, lead_lm);
    plus_level_3 <= normalize_level(plus_level_2, lead_lp);
  end

  // stage 4: wait for the reciprocals
  logic signed [31:0] scaled_4;
  logic signed [17:0] minus_4 [2];
  logic signed [17:0] plus_4 [2];
  logic [15:0]        minus_level_4;
  logic [15:0]        plus_level_4;

  always_ff @(posedge clk) begin
    scaled_4 <= scaled_3;
    minus_4 <= minus_3;
    plus_4 <= plus_3;
    minus_level_4 <= minus_level_3;
    plus_level_4 <= plus_level_3;
  end

  // stage 5: the phase product over the top reciprocal bits
  logic signed [37:0] phase_top_5;
  logic signed [36:0] phase_middle_5;
  logic signed [31:0] scaled_5;
  logic signed [17:0] minus_5 [2];
  logic signed [17:0] plus_5 [2];
  logic [15:0]        minus_level_5;
  logic [15:0]        plus_level_5;
  logic [23:0]        offset_5;

  always_ff @(posedge clk) begin
    phase_top_5 <= 38'(scaled_4) * $signed({1'b0, recip_top_p[16:11]});
    phase_middle_5 <= 37'(scaled_4) * $signed({1'b0, recip_top_p[10:6]});
    scaled_5 <= scaled_4;
    minus_5 <= minus_4;
    plus_5 <= plus_4;
    minus_level_5 <= minus_level_4;
    plus_level_5 <= plus_level_4;
  end

  // measured angle minus prediction, before the measured phase is added
  always_ff @(posedge clk) begin
    offset_5 <= {angle[stream[4]][par[4]], 14'd0} - phi[stream[4]] - omega[stream[4]];
  end

  // stage 6: upper phase product
  // Reciprocal bits 5 to 2 leave the divider late in the cycle, so their
  // product is only added to the two partial products here, and the long sums
  // wait for stage 7.
  logic signed [46:0] phase_upper_6;
  logic signed [31:0] scaled_6;
  logic signed [17:0] minus_6 [2];
  logic signed [17:0] plus_6 [2];
  logic [15:0]        minus_level_6;
  logic [15:0]        plus_level_6;
  logic [23:0]        offset_6;

  always_ff @(posedge clk) begin
    phase_upper_6 <= (47'(phase_top_5) <<< 9) + (47'(phase_middle_5) <<< 4)
                   + 47'(scaled_5) * $signed({1'b0, recip_upper_p[5:2]});
    scaled_6 <= scaled_5;
    minus_6 <= minus_5;
    plus_6 <= plus_5;
    minus_level_6 <= minus_level_5;
    plus_level_6 <= plus_level_5;
    offset_6 <= offset_5;
  end

  logic [7:2] nonzero_p_at;

  always_ff @(posedge clk) begin
    nonzero_p_at <= {nonzero_p_at[6:2], nonzero_p};
  end

  // stage 7: measured phase and innovation sums, tap products over the top
  // eleven reciprocal bits
  // theta = clamp(RND(NORM * R * 10430, 23)). Both sums, the measured phase and
  // the innovation with the offset added above bit 23, take the last two
  // reciprocal bits and the rounding here, so that stage 8 only decides the clamp.
  logic signed [48:0] phase_lower;
  logic signed [48:0] theta_rounding;
  logic signed [48:0] theta_sum;
  logic signed [48:0] innovation_sum;
  logic signed [25:0] theta_7;
  logic [23:0]        innovation_sum_7;
  logic [23:0]        offset_7;
  logic signed [17:0] minus_7 [2];
  logic signed [17:0] plus_7 [2];
  logic signed [28:0] minus_upper_7 [2];
  logic signed [28:0] plus_upper_7 [2];
  logic [15:0]        minus_level_7;
  logic [15:0]        plus_level_7;
  logic [26:0]        minus_level_upper_7;
  logic [26:0]        plus_level_upper_7;

  assign phase_lower = 49'(scaled_6) * $signed({1'b0, recip_p[1:0]});
  assign theta_rounding = scaled_6[31] ? 49'sd4194303 : 49'sd4194304;
  assign theta_sum = (49'(phase_upper_6) <<< 2) + theta_rounding + phase_lower;
  assign innovation_sum = (49'(phase_upper_6) <<< 2) + theta_rounding + phase_lower
                        + $signed({2'b0, offset_6, 23'd0});

  always_ff @(posedge clk) begin
    theta_7 <= theta_sum[48:23];
    innovation_sum_7 <= innovation_sum[46:23];
    offset_7 <= offset_6;
    minus_7 <= minus_6;
    plus_7 <= plus_6;
    minus_level_7 <= minus_level_6;
    plus_level_7 <= plus_level_6;
    for (int part = 0; part < 2; part++) begin
      minus_upper_7[part] <= minus_6[part] * $signed({1'b0, recip_upper_lm[16:6]});
      plus_upper_7[part] <= plus_6[part] * $signed({1'b0, recip_upper_lp[16:6]});
    end
    minus_level_upper_7 <= minus_level_6 * recip_upper_lm[16:6];
    plus_level_upper_7 <= plus_level_6 * recip_upper_lp[16:6];
  end

  // stage 8: innovation, scaled tap measurements and their gains
  // TMM before its saturation: RND(NORM * R, 17), of which NORM times the top
  // eleven bits of R was formed in stage 7
  function automatic logic signed [18:0] measure(input logic signed [17:0] normalized,
                                                 input logic signed [28:0] upper, input logic [5:0] lower);
    logic signed [35:0] product;
    product = (36'(upper) <<< 6) + 36'(normalized) * $signed({1'b0, lower})
            + (normalized < 0 ? 36'sd65535 : 36'sd65536);
    return 19'(product >>> 17);
  endfunction

  // G before its limit: (NORM(L, z) * R) >> 15, at most 2^16
  function automatic logic [16:0] share(input logic [15:0] normalized, input logic [26:0] upper,
                                        input logic [5:0] lower);
    logic [32:0] product;
    product = (33'(upper) << 6) + 33'(normalized) * 33'(lower);
    return 17'(product >> 15);
  endfunction

  logic [23:0]        innovation;
  logic [23:0]        innovation_8;
  logic [15:0]        k0_8;
  logic signed [15:0] k1_8;
  logic signed [18:0] minus_8 [2];
  logic signed [18:0] plus_8 [2];
  logic [16:0]        minus_share_8;
  logic [16:0]        plus_share_8;

  always_comb begin
    if (!nonzero_p_at[7]) begin
      innovation = '0;
    end else if (theta_7 > 26'sd4194304) begin
      innovation = {offset_7[23:22] + 2'd1, offset_7[21:0]};
    end else if (theta_7 < -26'sd4194304) begin
      innovation = {offset_7[23:22] - 2'd1, offset_7[21:0]};
    end else begin
      innovation = innovation_sum_7;
    end
  end

  always_ff @(posedge clk) begin
    innovation_8 <= innovation;
    k0_8 <= gain_k0[stream[7]];
    k1_8 <= gain_k1[stream[7]];
    for (int part = 0; part < 2; part++) begin
      minus_8[part] <= measure(minus_7[part], minus_upper_7[part], recip_lm[5:0]);
      plus_8[part] <= measure(plus_7[part], plus_upper_7[part], recip_lp[5:0]);
    end
    minus_share_8 <= share(minus_level_7, minus_level_upper_7, recip_lm[5:0]);
    plus_share_8 <= share(plus_level_7, plus_level_upper_7, recip_lp[5:0]);
  end

  // stage 9: phase gain products split by gain byte, saturated tap
  // measurements and gains, negated taps
  // A pair energy of 0 comes with pair sums of 0, so TMM and G are 0 and the
  // tap is kept without a test of its own.
  logic signed [31:0] k0_high_9;
  logic signed [31:0] k0_low_9;
  logic signed [31:0] k1_high_9;
  logic signed [31:0] k1_low_9;
  logic               k0_negative_9;
  logic               k1_negative_9;
  component_t         minus_measured_9 [2];
  component_t         plus_measured_9 [2];
  logic [15:0]        minus_gain_9;
  logic [15:0]        plus_gain_9;
  component_t         minus_tap_9 [2];
  component_t         plus_tap_9 [2];
  logic signed [16:0] minus_negated_9 [2];
  logic signed [16:0] plus_negated_9 [2];

  always_ff @(posedge clk) begin
    k0_high_9 <= $signed(innovation_8) * $signed({1'b0, k0_8[15:8]});
    k0_low_9 <= $signed(innovation_8) * $signed({1'b0, k0_8[7:0]});
    k1_high_9 <= $signed(innovation_8) * $signed(k1_8[15:8]);
    k1_low_9 <= $signed(innovation_8) * $signed({1'b0, k1_8[7:0]});
    k0_negative_9 <= innovation_8[23];
    k1_negative_9 <= innovation_8[23] ^ k1_8[15];
    minus_gain_9 <= minus_share_8[16] ? 16'hffff : minus_share_8[15:0];
    plus_gain_9 <= plus_share_8[16] ? 16'hffff : plus_share_8[15:0];
    for (int part = 0; part < 2; part++) begin
      minus_measured_9[part] <= saturate16(24'(minus_8[part]));
      plus_measured_9[part] <= saturate16(24'(plus_8[part]));
      minus_tap_9[part] <= $signed(tap_minus[stream[8]][part]);
      plus_tap_9[part] <= $signed(tap_plus[stream[8]][part]);
      minus_negated_9[part] <= -17'($signed(tap_minus[stream[8]][part]));
      plus_negated_9[part] <= -17'($signed(tap_plus[stream[8]][part]));
    end
  end

  // stage 10: phase and rate, tap gain products
  // phi = pred + RND(K0 innov, 16) is formed as one sum over pred << 16. The sum
  // also adds the 2^13 of ANG, so that the rotation table reads its angle
  // straight from the register, and phi is restored by a decrement before it
  // is stored. A tap takes TM + TMM - RND(G TM, 16) as TM + TMM + RND(G (-TM), 16),
  // since RND is symmetric.
  logic [40:0]        phase_sum;
  logic signed [41:0] rate_sum;
  logic signed [25:0] rate_new;
  logic [23:0]        centred_10;
  logic [23:0]        omega_10;
  logic signed [16:0] minus_base_10 [2];
  logic signed [16:0] plus_base_10 [2];
  logic signed [25:0] minus_high_10 [2];
  logic signed [25:0] minus_low_10 [2];
  logic signed [25:0] plus_high_10 [2];
  logic signed [25:0] plus_low_10 [2];

  assign phase_sum = {phi[stream[9]], 16'd0} + {omega[stream[9]], 16'd0} + (41'(k0_high_9) << 8)
                   + 41'(k0_low_9) + (k0_negative_9 ? 41'h2000_7fff : 41'h2000_8000);
  assign rate_sum = 42'($signed({omega[stream[9]], 16'd0})) + (42'(k1_high_9) <<< 8) + 42'(k1_low_9)
                  + (k1_negative_9 ? 42'sd32767 : 42'sd32768);
  assign rate_new = 26'(rate_sum >>> 16);

  always_ff @(posedge clk) begin
    centred_10 <= phase_sum[39:16];
    if (rate_new > 26'sd8388607) begin
      omega_10 <= 24'h7f_ffff;
    end else if (rate_new < -26'sd8388608) begin
      omega_10 <= 24'h80_0000;
    end else begin
      omega_10 <= rate_new[23:0];
    end
    for (int part = 0; part < 2; part++) begin
      minus_base_10[part] <= 17'(minus_tap_9[part]) + 17'(minus_measured_9[part]);
      plus_base_10[part] <= 17'(plus_tap_9[part]) + 17'(plus_measured_9[part]);
      minus_high_10[part] <= minus_negated_9[part] * $signed({1'b0, minus_gain_9[15:8]});
      minus_low_10[part] <= minus_negated_9[part] * $signed({1'b0, minus_gain_9[7:0]});
      plus_high_10[part] <= plus_negated_9[part] * $signed({1'b0, plus_gain_9[15:8]});
      plus_low_10[part] <= plus_negated_9[part] * $signed({1'b0, plus_gain_9[7:0]});
    end
  end

  // Rotations of the predictions. One rotation table serves C0 and the
  // predicted angles: an entry in stage 10 takes it for C0, and in any other
  // cycle it looks up one angle whose rotation is out of date. The front end
  // needs a prediction only two symbols later, and a burst of hand-offs is at
  // most eight cycles long, so the table entry is always written in time.
  logic [2*STREAMS-1:0] stale;
  logic [3:0]           first_stale;
  logic                 refresh_valid;
  logic [3:0]           refresh_index;
  logic [9:0]           refresh_angle;
  logic                 refresh_done;
  logic                 refresh_pick;
  logic [2*STREAMS-1:0] predicted_at;

  always_comb begin
    first_stale = '0;
    for (int index = 2 * STREAMS - 1; index >= 0; index--) begin
      if (stale[index]) begin
        first_stale = 4'(index);
      end
    end
  end

  assign refresh_done = refresh_valid && !valid[10];
  assign refresh_pick = |stale && (!refresh_valid || refresh_done);

  always_comb begin
    for (int index = 0; index < 2 * STREAMS; index++) begin
      predicted_at[index] = valid[10] && {stream[10], par[10]} == 4'(index);
    end
  end

  // A prediction stored in the cycle that its entry is picked keeps it stale,
  // so the newer angle is looked up as well.
  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      stale <= '0;
      refresh_valid <= 1'b0;
    end else begin
      for (int index = 0; index < 2 * STREAMS; index++) begin
        if (predicted_at[index]) begin
          stale[index] <= 1'b1;
        end else if (refresh_pick && first_stale == 4'(index)) begin
          stale[index] <= 1'b0;
        end
      end
      if (refresh_pick) begin
        refresh_valid <= 1'b1;
      end else if (refresh_done) begin
        refresh_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_pick) begin
      refresh_index <= first_stale;
      refresh_angle <= angle[first_stale[3:1]][first_stale[0]];
    end
  end

  // stage 11: rotation of phi, updated taps
  logic [9:0]  rotation_angle;
  component_t  rotation_real;
  component_t  rotation_imag;
  component_t  c0_real_11;
  component_t  c0_imag_11;
  logic [23:0] phi_new;
  logic [23:0] predicted;
  component_t  minus_11 [2];
  component_t  plus_11 [2];

  assign rotation_angle = valid[10] ? centred_10[23:14] : refresh_angle;

  pnt_sintab u_sintab (
    .angle(rotation_angle),
    .rot_c(rotation_real),
    .rot_s(rotation_imag)
  );

  // phi + 2 omega + 2^13, from phi + 2^13
  assign phi_new = centred_10 - 24'h00_2000;
  assign predicted = centred_10 + {omega_10[22:0], 1'b0};

  // TM + TMM + RND(G (-TM), 16), formed over (TM + TMM) << 16 from the two gain
  // bytes. G is not negative, so the product has the sign of -TM, and a product
  // of zero rounds to zero with either constant.
  function automatic component_t tap_update(input logic signed [16:0] base, input logic signed [25:0] upper,
                                            input logic signed [25:0] lower);
    logic signed [39:0] sum;
    sum = 40'($signed({base, 16'd0})) + (40'(upper) <<< 8) + 40'(lower)
        + (upper < 0 || lower < 0 ? 40'sd32767 : 40'sd32768);
    return saturate16(24'(sum >>> 16));
  endfunction

  always_ff @(posedge clk) begin
    c0_real_11 <= rotation_real;
    c0_imag_11 <= rotation_imag;
    for (int part = 0; part < 2; part++) begin
      minus_11[part] <= tap_update(minus_base_10[part], minus_high_10[part], minus_low_10[part]);
      plus_11[part] <= tap_update(plus_base_10[part], plus_high_10[part], plus_low_10[part]);
    end
  end

  // stage 12: coefficient products, one per C0 component, tap component and tap byte
  // index [tap component][C0 component][byte]: 0 is real and the lower byte
  component_t         c0_real_12;
  component_t         c0_imag_12;
  logic signed [23:0] minus_products_12 [2][2][2];
  logic signed [23:0] plus_products_12 [2][2][2];

  function automatic logic signed [8:0] tap_byte(input component_t tap, input int upper);
    return upper != 0 ? 9'($signed(tap[15:8])) : {1'b0, tap[7:0]};
  endfunction

  always_ff @(posedge clk) begin
    c0_real_12 <= c0_real_11;
    c0_imag_12 <= c0_imag_11;
    for (int part = 0; part < 2; part++) begin
      for (int upper = 0; upper < 2; upper++) begin
        minus_products_12[part][0][upper] <= 24'(c0_real_11) * 24'(tap_byte(minus_11[part], upper));
        minus_products_12[part][1][upper] <= 24'(c0_imag_11) * 24'(tap_byte(minus_11[part], upper));
        plus_products_12[part][0][upper] <= 24'(c0_real_11) * 24'(tap_byte(plus_11[part], upper));
        plus_products_12[part][1][upper] <= 24'(c0_imag_11) * 24'(tap_byte(plus_11[part], upper));
      end
    end
  end

  // stage 13: coefficient sums and rounding
  // CM = -(C0 TM) rounds as RND(-(C0 TM)), because RND is symmetric, so the
  // negation goes into the sums: real s ti - c tr, imaginary -(c ti + s tr).
  // The sum is also formed with either rounding constant, and its sign picks
  // one, so that no adder follows the sum.
  function automatic component_t coefficient(input logic signed [24:0] upper, input logic signed [24:0] lower);
    logic signed [33:0] product;
    logic signed [33:0] rounded_up;
    logic signed [33:0] rounded_down;
    product = (34'(upper) <<< 8) + 34'(lower);
    rounded_up = (34'(upper) <<< 8) + 34'(lower) + 34'sd8192;
    rounded_down = (34'(upper) <<< 8) + 34'(lower) + 34'sd8191;
    return saturate16(24'((product < 0 ? rounded_down : rounded_up) >>> 14));
  endfunction

  function automatic component_t real_coefficient(input logic signed [23:0] products [2][2][2]);
    return coefficient(25'(products[1][1][1]) - 25'(products[0][0][1]), 25'(products[1][1][0]) - 25'(products[0][0][0]));
  endfunction

  function automatic component_t imag_coefficient(input logic signed [23:0] products [2][2][2]);
    return coefficient(-25'(products[1][0][1]) - 25'(products[0][1][1]), -25'(products[1][0][0]) - 25'(products[0][1][0]));
  endfunction

  component_t c0_real_13;
  component_t c0_imag_13;
  component_t minus_coefficient_13 [2];
  component_t plus_coefficient_13 [2];

  always_ff @(posedge clk) begin
    c0_real_13 <= c0_real_12;
    c0_imag_13 <= c0_imag_12;
    minus_coefficient_13[0] <= real_coefficient(minus_products_12);
    minus_coefficient_13[1] <= imag_coefficient(minus_products_12);
    plus_coefficient_13[0] <= real_coefficient(plus_products_12);
    plus_coefficient_13[1] <= imag_coefficient(plus_products_12);
  end

  // stage 14: the table
  logic [95:0] coefficients;

  assign coefficients = {plus_coefficient_13[1], plus_coefficient_13[0], minus_coefficient_13[1],
                         minus_coefficient_13[0], c0_imag_13, c0_real_13};

  // Coefficient sets need no reset, because the drain reads a set only after it was stored.
  always_ff @(posedge clk) begin
    if (valid[13]) begin
      coef_table[{stream[13], par[13]}] <= coefficients;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      coef_stream <= '0;
      coef_par <= 1'b0;
    end else begin
      coef_valid <= valid[13] && !cfg_init;
      coef_stream <= stream[13];
      coef_par <= par[13];
    end
  end

  // state writes
  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      phi <= '0;
      omega <= '0;
      tap_minus <= '0;
      tap_plus <= '0;
      angle <= '0;
      updates <= '0;
      rot_table <= {2*STREAMS{ROTATION_ZERO}};
    end else begin
      if (restart) begin
        phi[stream[1]] <= '0;
        omega[stream[1]] <= '0;
        tap_minus[stream[1]] <= '0;
        tap_plus[stream[1]] <= '0;
        angle[stream[1]] <= '0;
        updates[stream[1]] <= '0;
      end
      if (valid[10]) begin
        phi[stream[10]] <= phi_new;
        omega[stream[10]] <= omega_10;
        angle[stream[10]][par[10]] <= predicted[23:14];
      end
      if (refresh_done) begin
        rot_table[refresh_index] <= {rotation_imag, rotation_real};
      end
      if (valid[11]) begin
        tap_minus[stream[11]] <= {minus_11[1], minus_11[0]};
        tap_plus[stream[11]] <= {plus_11[1], plus_11[0]};
      end
      if (valid[13]) begin
        updates[stream[13]] <= updates[stream[13]] + 16'd1;
      end
    end
  end

  // readback
  always_comb begin
    case (rb_field)
      RB_PHASE: rb_data = {16'd0, phi[rb_stream][23:8]};
      RB_RATE: rb_data = {{8{omega[rb_stream][23]}}, omega[rb_stream]};
      RB_TAP_MINUS: rb_data = {tap_minus[rb_stream][1], tap_minus[rb_stream][0]};
      RB_TAP_PLUS: rb_data = {tap_plus[rb_stream][1], tap_plus[rb_stream][0]};
      RB_NOISE: rb_data = {16'd0, noise[rb_stream]};
      RB_SYMBOLS: rb_data = {16'd0, updates[rb_stream]};
      default: rb_data = '0;
    endcase
  end

  assign busy = |valid || coef_valid || gain_busy || |stale || refresh_valid;

  // hazards
  // Entries of one stream are a symbol apart, so an entry never finds its
  // stream in the pipeline and always finds the gains of its symbol ready.
  always_ff @(posedge clk) begin
    if (!rst && accept) begin
      assert (gain_ready[ho.stream])
        else $error("gains of stream %0d are not ready at its hand-off", ho.stream);
      for (int stage = 1; stage < DEPTH; stage++) begin
        assert (!(valid[stage] && stream[stage] == ho.stream))
          else $error("stream %0d handed off while its last entry is in stage %0d", ho.stream, stage);
      end
      assert (!stale[{ho.stream, 1'b0}] && !stale[{ho.stream, 1'b1}])
        else $error("rotations of stream %0d are out of date at its hand-off", ho.stream);
    end
  end

endmodule
