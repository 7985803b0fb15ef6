// Reference of the tracker's gain step and update for the unit testbenches.
package pnt_tracker_ref;

  typedef struct {
    longint phi;
    longint omega;
    longint tm[2];
    longint tp[2];
    longint sigma2;
    longint p00;
    longint p01;
    longint p11;
    longint qm;
    longint qp;
    longint hm;
    longint hp;
    longint k0;
    longint k1;
    longint angle[2];
    longint updates;
  } model_state_t;

  typedef struct {
    longint e;
    longint w;
    longint p;
    longint lm;
    longint lp;
    longint sq;
    longint mm[2];
    longint mp[2];
  } model_stats_t;

  typedef struct {
    longint c0[2];
    longint cm[2];
    longint cp[2];
    longint rotation[2];
  } model_result_t;

  localparam longint LIMIT32 = (longint'(1) << 32) - 1;
  localparam longint TURN = longint'(1) << 24;
  localparam longint TAP_VARIANCE = longint'(1) << 15;
  localparam longint HALF_INITIAL = longint'(1) << 17;

  // rounding, saturation and wrapping

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) << (shift - 1)) - (value < 0 ? 1 : 0)) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint low;
    longint high;
    low = -(longint'(1) << (bits - 1));
    high = (longint'(1) << (bits - 1)) - 1;
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic longint wrap_signed(longint value, int bits);
    longint masked;
    masked = value & ((longint'(1) << bits) - 1);
    return masked >= (longint'(1) << (bits - 1)) ? masked - (longint'(1) << bits) : masked;
  endfunction

  function automatic longint modulo_turn(longint value);
    return value & (TURN - 1);
  endfunction

  function automatic longint sat32(longint value);
    return clamp(value, 0, LIMIT32);
  endfunction

  function automatic longint sat32s(longint value);
    return sat(value, 32);
  endfunction

  function automatic longint sign(longint value);
    return value > 0 ? 1 : value < 0 ? -1 : 0;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // rotation table

  function automatic longint sintab(int index);
    return longint'($floor(16384.0 * $sin(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
  endfunction

  // (cos, -sin) of a 10-bit angle
  function automatic void rot(input longint angle, output longint value[2]);
    int     quadrant;
    int     index;
    longint near;
    longint far;
    longint sine;
    longint cosine;
    quadrant = int'((angle >> 8) & 3);
    index = int'(angle & 255);
    near = sintab(index);
    far = sintab(256 - index);
    case (quadrant)
      0: begin
        sine = near;
        cosine = far;
      end
      1: begin
        sine = far;
        cosine = -near;
      end
      2: begin
        sine = -near;
        cosine = -far;
      end
      default: begin
        sine = -far;
        cosine = near;
      end
    endcase
    value[0] = cosine;
    value[1] = -sine;
  endfunction

  function automatic longint ang(longint phi);
    return ((phi + (longint'(1) << 13)) >> 14) % 1024;
  endfunction

  // reciprocal

  function automatic int lead(longint value);
    int position;
    position = 0;
    for (int index = 0; index < 63; index++) begin
      if (value[index]) begin
        position = index;
      end
    end
    return position;
  endfunction

  function automatic longint mantissa(longint value);
    int z;
    z = lead(value);
    return z >= 15 ? value >> (z - 15) : value << (15 - z);
  endfunction

  function automatic longint reciprocal(longint value);
    return (longint'(1) << 31) / mantissa(value);
  endfunction

  function automatic longint norm(longint value, int z);
    return z >= 15 ? sat(value >>> (z - 15), 18) : sat(value << (15 - z), 18);
  endfunction

  // initial state, with the gains of symbol 0
  function automatic void initial_state(output model_state_t state, input longint q_phi, input longint q_omega,
                                        input longint q_tap, input int noise_shift);
    model_stats_t zero;
    state.phi = 0;
    state.omega = 0;
    state.tm = '{0, 0};
    state.tp = '{0, 0};
    state.sigma2 = 4096;
    state.p00 = longint'(1) << 24;
    state.p01 = 0;
    state.p11 = longint'(1) << 16;
    state.qm = TAP_VARIANCE;
    state.qp = TAP_VARIANCE;
    state.hm = HALF_INITIAL;
    state.hp = HALF_INITIAL;
    state.angle = '{0, 0};
    state.updates = 0;
    zero = '{default: 0, mm: '{0, 0}, mp: '{0, 0}};
    gain_step(state, zero, q_phi, q_omega, q_tap, noise_shift, 1'b0);
  endfunction

  // covariance and half-weight energy for the next symbol, from the pair energy of the last
  // one and the half-weight energy that its update used
  function automatic void tap_step(inout longint covariance, inout longint half, input longint level,
                                   input longint sigma2, input longint q_tap);
    longint gain;
    gain = level == 0 ? 0 : (level << 16) / (level + half);
    gain = gain > 65535 ? 65535 : gain;
    covariance = covariance - ((gain * covariance) >> 16) + q_tap;
    covariance = covariance > TAP_VARIANCE ? TAP_VARIANCE : covariance;
    half = covariance == 0 ? LIMIT32 : ((sigma2 < 1 ? longint'(1) : sigma2) << 20) / covariance;
    half = half > LIMIT32 ? LIMIT32 : half;
  endfunction

  // gain step from the statistics of the last symbol, or with measured 0 the one at the enable
  function automatic void gain_step(inout model_state_t state, input model_stats_t stats, input longint q_phi,
                                    input longint q_omega, input longint q_tap, input int noise_shift,
                                    input bit measured = 1'b1);
    longint mean;
    longint r_phi;
    longint a00;
    longint a01;
    longint a11;
    longint den;

    // noise
    if (stats.w > 0) begin
      mean = stats.e / stats.w;
      if (mean > 65535) begin
        mean = 65535;
      end
      state.sigma2 = state.sigma2 + ((mean - state.sigma2) >>> noise_shift);
    end

    // measurement variance of the phase
    r_phi = stats.p == 0 ? 0 : (state.sigma2 << 14) / stats.p;
    r_phi = r_phi > LIMIT32 ? LIMIT32 : r_phi;

    // phase filter
    a00 = sat32(state.p00 + 2 * state.p01 + state.p11 + q_phi);
    a01 = sat32s(state.p01 + state.p11);
    a11 = sat32(state.p11 + q_omega);
    den = a00 + r_phi;
    if ((measured && stats.p == 0) || den == 0) begin
      state.k0 = 0;
      state.k1 = 0;
    end else begin
      state.k0 = (a00 << 16) / den;
      state.k0 = state.k0 > 65535 ? 65535 : state.k0;
      state.k1 = (magnitude(a01) << 16) / den;
      state.k1 = sign(a01) * (state.k1 > 32767 ? 32767 : state.k1);
    end
    state.p00 = a00 - ((state.k0 * a00) >>> 16);
    state.p01 = a01 - ((state.k0 * a01) >>> 16);
    state.p11 = a11 - ((state.k1 * a01) >>> 16);
    state.p11 = state.p11 < 0 ? 0 : state.p11;

    // tap filters
    tap_step(state.qm, state.hm, stats.lm, state.sigma2, q_tap);
    tap_step(state.qp, state.hp, stats.lp, state.sigma2, q_tap);
  endfunction

  function automatic void tap_update(inout longint tap[2], input longint measured[2], input longint level,
                                     input longint half);
    int     z;
    longint recip;
    longint estimate;
    longint gain;
    if (level == 0) begin
      return;
    end
    z = lead(level + half);
    recip = reciprocal(level + half);
    gain = (norm(level, z) * recip) >> 15;
    gain = gain > 65535 ? 65535 : gain;
    for (int part = 0; part < 2; part++) begin
      estimate = sat(rnd(norm(measured[part], z + 6) * recip, 17), 16);
      tap[part] = sat(tap[part] + estimate - rnd(gain * tap[part], 16), 16);
    end
  endfunction

  // update at the hand-off of a symbol of the given parity
  function automatic void update(inout model_state_t state, input model_stats_t stats, input int parity,
                                 output model_result_t result);
    longint pred;
    longint theta;
    longint meas;
    longint innov;
    longint product[2];

    // phase
    pred = modulo_turn(state.phi + state.omega);
    if (stats.p > 0) begin
      theta = clamp(rnd(norm(stats.sq, lead(stats.p) + 6) * reciprocal(stats.p) * 10430, 23),
                    -(longint'(1) << 22), longint'(1) << 22);
      meas = modulo_turn((state.angle[parity] << 14) + theta);
      innov = wrap_signed(meas - pred, 24);
      state.phi = modulo_turn(pred + rnd(state.k0 * innov, 16));
      state.omega = sat(state.omega + rnd(state.k1 * innov, 16), 24);
    end else begin
      state.phi = pred;
    end

    // taps
    tap_update(state.tm, stats.mm, stats.lm, state.hm);
    tap_update(state.tp, stats.mp, stats.lp, state.hp);

    // coefficients
    rot(ang(state.phi), result.c0);
    product[0] = result.c0[0] * state.tm[0] - result.c0[1] * state.tm[1];
    product[1] = result.c0[0] * state.tm[1] + result.c0[1] * state.tm[0];
    result.cm[0] = sat(-rnd(product[0], 14), 16);
    result.cm[1] = sat(-rnd(product[1], 14), 16);
    product[0] = result.c0[0] * state.tp[0] - result.c0[1] * state.tp[1];
    product[1] = result.c0[0] * state.tp[1] + result.c0[1] * state.tp[0];
    result.cp[0] = sat(-rnd(product[0], 14), 16);
    result.cp[1] = sat(-rnd(product[1], 14), 16);

    // prediction for two symbols ahead
    state.angle[parity] = ang(modulo_turn(state.phi + 2 * state.omega));
    rot(state.angle[parity], result.rotation);
    state.updates = state.updates + 1;
  endfunction

endpackage
