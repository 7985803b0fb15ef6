// Transaction-level, bit-exact model of the PNT block
package pnt_model_pkg;

  localparam int STREAMS     = 8;
  localparam int BINS        = 4096;
  localparam int RANGES      = 16;
  localparam int PILOTS      = 64;
  localparam int N_MIN       = 2048;
  localparam int N_MAX       = 4000;
  localparam int COUNTER_MAX = 65535;
  localparam int LEVEL_MAX   = 4032;

  // error flags, in the bit order of ERRORS
  localparam logic [4:0] FLAG_OUTSIDE  = 5'h01;
  localparam logic [4:0] FLAG_UNFRAMED = 5'h02;
  localparam logic [4:0] FLAG_MISSING  = 5'h04;
  localparam logic [4:0] FLAG_REPEAT   = 5'h08;
  localparam logic [4:0] FLAG_PARTIAL  = 5'h10;

  // register map
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_ERRORS      = 12'h008;
  localparam logic [11:0] ADDR_DROPS       = 12'h00C;
  localparam logic [11:0] ADDR_FILLS       = 12'h010;
  localparam logic [11:0] ADDR_PLAN_INFO   = 12'h014;
  localparam logic [11:0] ADDR_PILOT_AMP   = 12'h020;
  localparam logic [11:0] ADDR_QUALIFY     = 12'h024;
  localparam logic [11:0] ADDR_NOISE_SHIFT = 12'h028;
  localparam logic [11:0] ADDR_Q_PHI       = 12'h02C;
  localparam logic [11:0] ADDR_Q_OMEGA     = 12'h030;
  localparam logic [11:0] ADDR_Q_TAP       = 12'h034;
  localparam logic [11:0] ADDR_PLAN_NR     = 12'h03C;
  localparam logic [11:0] ADDR_RANGE       = 12'h080;
  localparam logic [11:0] ADDR_PILOT_NP    = 12'h100;
  localparam logic [11:0] ADDR_PILOT       = 12'h200;
  localparam logic [11:0] ADDR_READBACK    = 12'h400;

  // EHT 320 MHz full-band plan
  localparam int PLAN_CENTRE [4] = '{512, 1536, 2560, 3584};
  localparam int PILOT_OFFSET [8] = '{18, 86, 152, 220, 266, 334, 400, 468};

  localparam real PI = 3.141592653589793;

  typedef struct packed {
    longint re;
    longint im;
  } complex_t;

  typedef struct packed {
    longint si;
    longint sq;
    longint p;
    longint e;
    longint w;
    longint mmi;
    longint mmq;
    longint lm;
    longint mpi;
    longint mpq;
    longint lp;
  } sums_t;

  typedef struct packed {
    longint k0;
    longint k1;
  } gains_t;

  // tap filters: prior variance of a tap, also the ceiling of its covariance, and the
  // half-weight pair energy at the initial noise estimate
  localparam longint TAP_VARIANCE = longint'(1) <<< 15;
  localparam longint HALF_INITIAL = longint'(1) <<< 17;

  // arithmetic helpers

  function automatic longint rnd(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    return (value + half - ((value < 0) ? longint'(1) : longint'(0))) >>> shift;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    return clamp(value, -high - 1, high);
  endfunction

  function automatic longint sat32(input longint value);
    return clamp(value, 0, 64'sh0000_0000_FFFF_FFFF);
  endfunction

  function automatic longint wrap_signed(input longint value, input int bits);
    longint modulus;
    longint field;
    modulus = longint'(1) <<< bits;
    field = value & (modulus - 1);
    return (field >= (modulus >>> 1)) ? field - modulus : field;
  endfunction

  function automatic longint wrap24(input longint value);
    return value & 64'sh0000_0000_00FF_FFFF;
  endfunction

  function automatic longint absolute(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint sign(input longint value);
    return (value > 0) ? longint'(1) : ((value < 0) ? -longint'(1) : longint'(0));
  endfunction

  function automatic complex_t make(input longint re, input longint im);
    complex_t result;
    result.re = re;
    result.im = im;
    return result;
  endfunction

  function automatic complex_t product(input complex_t u, input complex_t v);
    return make(u.re * v.re - u.im * v.im, u.re * v.im + u.im * v.re);
  endfunction

  function automatic complex_t product_conj(input complex_t u, input complex_t v);
    return make(u.re * v.re + u.im * v.im, u.im * v.re - u.re * v.im);
  endfunction

  function automatic longint energy(input complex_t u);
    return u.re * u.re + u.im * u.im;
  endfunction

  // rotation table and angles

  function automatic longint sintab(input int index);
    return longint'($floor(16384.0 * $sin(2.0 * PI * real'(index) / 1024.0) + 0.5));
  endfunction

  function automatic complex_t rot(input longint angle);
    int     quadrant;
    int     index;
    longint near;
    longint far;
    longint sine;
    longint cosine;
    quadrant = int'((angle >>> 8) & 3);
    index = int'(angle & 255);
    near = sintab(index);
    far = sintab(256 - index);
    case (quadrant)
      0: begin sine = near; cosine = far; end
      1: begin sine = far; cosine = -near; end
      2: begin sine = -near; cosine = -far; end
      default: begin sine = -far; cosine = near; end
    endcase
    return make(cosine, -sine);
  endfunction

  function automatic longint ang(input longint phi);
    return ((phi + (longint'(1) <<< 13)) >>> 14) & 1023;
  endfunction

  // reciprocal of the leading 16 bits

  function automatic int leading_one(input longint value);
    for (int bit_index = 62; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return bit_index;
    return -1;
  endfunction

  function automatic longint inverse(input longint value, input int lead);
    longint mantissa;
    mantissa = (lead >= 15) ? (value >>> (lead - 15)) : (value <<< (15 - lead));
    return (longint'(1) <<< 31) / mantissa;
  endfunction

  function automatic longint norm(input longint value, input int lead);
    if (lead >= 15)
      return sat(value >>> (lead - 15), 18);
    return sat(value <<< (15 - lead), 18);
  endfunction

  // front end

  function automatic longint slice_level(input longint component);
    return clamp(((component >>> 7) <<< 7) + 64, -LEVEL_MAX, LEVEL_MAX);
  endfunction

  function automatic complex_t derotate(input complex_t tone, input complex_t rotation);
    complex_t turned;
    turned = product(tone, rotation);
    return make(sat(rnd(turned.re, 14), 14), sat(rnd(turned.im, 14), 14));
  endfunction

  function automatic complex_t decide(input complex_t y, input bit pilot, input longint pilot_amp);
    if (pilot)
      return make((y.re < 0) ? -64 * pilot_amp : 64 * pilot_amp, 0);
    return make(slice_level(y.re), slice_level(y.im));
  endfunction

  function automatic logic [47:0] pack_tone(input int stream, input int bin, input longint weight,
                                            input longint i, input longint q);
    return {1'b0, 3'(stream), 12'(bin), 4'(weight), 14'(q), 14'(i)};
  endfunction

  // tone plan and parameters as they stood at the enable
  class pnt_plan;
    int     n;
    int     position [BINS];
    int     bin_of [BINS];
    bit     adjacent_prev [BINS];
    bit     pilot [BINS];
    longint pilot_amp;
    longint wmin;
    longint dmax;
    int     noise_shift;
    longint q_phi;
    longint q_omega;
    longint q_tap;

    function new();
      n = 0;
      foreach (position[b]) position[b] = -1;
      foreach (bin_of[p]) bin_of[p] = 0;
      foreach (adjacent_prev[p]) adjacent_prev[p] = 1'b0;
      foreach (pilot[p]) pilot[p] = 1'b0;
      pilot_amp = 52;
      wmin = 8;
      dmax = 64;
      noise_shift = 3;
      q_phi = 1024;
      q_omega = 16;
      q_tap = 256;
    endfunction

    function void add_range(input int start, input int stop);
      for (int b = start; b <= stop; b++) begin
        position[b] = n;
        adjacent_prev[n] = (b != start);
        bin_of[n] = b;
        n++;
      end
    endfunction

    function void mark_pilot(input int bin);
      if (position[bin] >= 0)
        pilot[position[bin]] = 1'b1;
    endfunction

    function bit adjacent_next(input int p);
      return p + 1 < n && adjacent_prev[p + 1];
    endfunction
  endclass

  // one stream: framing, front end, accumulators, tracker and correction
  class pnt_stream;
    int          index;
    pnt_plan     plan;

    // tracker state
    longint      phi;
    longint      omega;
    complex_t    tm;
    complex_t    tp;
    longint      sigma2;
    longint      p00;
    longint      p01;
    longint      p11;
    longint      qm;
    longint      qp;
    longint      hm;
    longint      hp;
    longint      angles [2];
    longint      updates;
    gains_t      gains;

    // framing and packet marks
    int          expected;
    int          number;
    bit          packet_start;
    bit          follows_start;
    complex_t    rotation;

    // symbol in progress
    sums_t       sums;
    bit          previous_used;
    longint      previous_weight;
    complex_t    previous_k;
    complex_t    previous_ec;
    longint      stored_weight [BINS];
    complex_t    stored_tone [BINS];

    // corrected tones of every completed symbol, in position order, and whether the lane
    // clipped each one
    logic [47:0] corrected [$];
    bit          clipped [$];

    function new(input int stream_index, input pnt_plan stream_plan);
      index = stream_index;
      plan = stream_plan;
      foreach (stored_weight[p]) stored_weight[p] = 0;
      foreach (stored_tone[p]) stored_tone[p] = '0;
      corrected.delete();
      clipped.delete();
      restart_tracker();
      expected = 0;
      number = 0;
      packet_start = 1'b0;
      follows_start = 1'b0;
      rotation = rot(0);
      start_symbol();
    endfunction

    function void restart_tracker();
      sums_t empty;
      phi = 0;
      omega = 0;
      tm = '0;
      tp = '0;
      sigma2 = 4096;
      p00 = longint'(1) <<< 24;
      p01 = 0;
      p11 = longint'(1) <<< 16;
      qm = TAP_VARIANCE;
      qp = TAP_VARIANCE;
      hm = HALF_INITIAL;
      hp = HALF_INITIAL;
      angles[0] = 0;
      angles[1] = 0;
      updates = 0;
      empty = '0;
      gains = gain_step(empty, 1'b0);
    endfunction

    function void start_symbol();
      sums = '0;
      previous_used = 1'b0;
    endfunction

    function int symbols();
      return (plan.n > 0) ? corrected.size() / plan.n : 0;
    endfunction

    // framing, returning the flags, drops and fills of one arriving tone
    function logic [4:0] push(input int bin, input longint weight, input longint i, input longint q,
                              input bit first, output int drops, output int fills);
      int p;
      p = plan.position[bin];
      drops = 0;
      fills = 0;
      if (p < 0) begin
        drops = 1;
        return FLAG_OUTSIDE;
      end
      if (expected == 0 && p > 0) begin
        drops = 1;
        return FLAG_UNFRAMED;
      end
      if (p == expected) begin
        take(p, weight, i, q, first);
        return '0;
      end
      if (p > expected) begin
        fills = p - expected;
        for (int position = expected; position < p; position++)
          take(position, 0, 0, 0, 1'b0);
        take(p, weight, i, q, 1'b0);
        return FLAG_MISSING;
      end
      if (p == 0 && expected == 1) begin
        drops = 1;
        return FLAG_REPEAT;
      end
      if (p == 0) begin
        fills = plan.n - expected;
        for (int position = expected; position < plan.n; position++)
          take(position, 0, 0, 0, 1'b0);
        take(0, weight, i, q, first);
        return FLAG_MISSING;
      end
      drops = 1;
      return FLAG_REPEAT;
    endfunction

    // discard a partial symbol, and tell whether there was one
    function bit abort();
      bit partial;
      partial = expected != 0;
      expected = 0;
      start_symbol();
      return partial;
    endfunction

    function complex_t upcoming_rotation(input bit first);
      if (first || follows_start)
        return rot(0);
      return rot(angles[number & 1]);
    endfunction

    // front end and accumulators
    function void take(input int p, input longint weight, input longint i, input longint q, input bit first);
      complex_t y;
      complex_t d;
      complex_t e;
      complex_t k;
      complex_t ec;
      complex_t correlation;
      complex_t minus;
      complex_t plus;
      bit       pilot;
      bit       used;

      // The mark counts only where a symbol starts, and the first symbol of a packet and
      // the one after it are derotated by angle 0.
      if (p == 0) begin
        packet_start = first;
        rotation = upcoming_rotation(first);
      end

      pilot = plan.pilot[p];
      y = derotate(make(i, q), rotation);
      d = decide(y, pilot, plan.pilot_amp);
      e = make(y.re - d.re, y.im - d.im);
      k = make(d.re / 64, d.im / 64);
      ec = make(clamp(e.re, -127, 127), clamp(e.im, -127, 127));

      if (pilot)
        used = weight != 0;
      else
        used = weight != 0 && weight >= plan.wmin && absolute(e.re) <= plan.dmax && absolute(e.im) <= plan.dmax;

      if (used) begin
        correlation = product_conj(y, k);
        sums.si += weight * correlation.re;
        sums.sq += weight * correlation.im;
        sums.p += weight * energy(k);
        sums.e += weight * energy(ec);
        sums.w += weight;
      end

      // adjacent pairs
      if (used && previous_used && plan.adjacent_prev[p]) begin
        minus = product_conj(ec, previous_k);
        sums.mmi += weight * minus.re;
        sums.mmq += weight * minus.im;
        sums.lm += weight * energy(previous_k);
        plus = product_conj(previous_ec, k);
        sums.mpi += previous_weight * plus.re;
        sums.mpq += previous_weight * plus.im;
        sums.lp += previous_weight * energy(k);
      end
      previous_used = used;
      previous_weight = weight;
      previous_k = k;
      previous_ec = ec;

      stored_weight[p] = weight;
      stored_tone[p] = make(i, q);
      expected = p + 1;
      if (p == plan.n - 1)
        hand_off();
    endfunction

    function void hand_off();
      complex_t coefficients [3];
      if (packet_start)
        restart_tracker();
      update(coefficients);
      if (packet_start)
        angles[(number + 1) & 1] = 0;
      follows_start = packet_start;
      correct(coefficients[0], coefficients[1], coefficients[2]);
      gains = gain_step(sums, 1'b1);
      expected = 0;
      number++;
      start_symbol();
    endfunction

    // gains and half-weight energies for the next symbol, from this symbol's statistics;
    // measured is 0 only for the step at the enable, which follows no symbol
    function gains_t gain_step(input sums_t statistics, input bit measured);
      gains_t result;
      longint limit;
      longint mean;
      longint r_phi;
      longint a00;
      longint a01;
      longint a11;
      longint den;

      // noise
      if (statistics.w > 0) begin
        mean = statistics.e / statistics.w;
        if (mean > COUNTER_MAX)
          mean = COUNTER_MAX;
        sigma2 = sigma2 + ((mean - sigma2) >>> plan.noise_shift);
      end

      // measurement variance of the phase
      limit = 64'sh0000_0000_FFFF_FFFF;
      r_phi = (statistics.p != 0) ? clamp((sigma2 <<< 14) / statistics.p, 0, limit) : 0;

      // phase filter
      a00 = sat32(p00 + 2 * p01 + p11 + plan.q_phi);
      a01 = sat(p01 + p11, 32);
      a11 = sat32(p11 + plan.q_omega);
      den = a00 + r_phi;
      if ((measured && statistics.p == 0) || den == 0) begin
        result.k0 = 0;
        result.k1 = 0;
      end else begin
        result.k0 = clamp((a00 <<< 16) / den, 0, 65535);
        result.k1 = sign(a01) * clamp((absolute(a01) <<< 16) / den, 0, 32767);
      end
      p00 = a00 - ((result.k0 * a00) >>> 16);
      p01 = a01 - ((result.k0 * a01) >>> 16);
      p11 = a11 - ((result.k1 * a01) >>> 16);
      if (p11 < 0)
        p11 = 0;

      // tap filters
      tap_step(qm, hm, statistics.lm);
      tap_step(qp, hp, statistics.lp);
      return result;
    endfunction

    // The gain is the one that this symbol's update gave its measurement, with the
    // half-weight energy that the update used.
    function void tap_step(inout longint covariance, inout longint half, input longint level);
      longint gain;
      gain = (level == 0) ? 0 : clamp((level <<< 16) / (level + half), 0, 65535);
      covariance = clamp(covariance - ((gain * covariance) >>> 16) + plan.q_tap, 0, TAP_VARIANCE);
      if (covariance == 0)
        half = 64'sh0000_0000_FFFF_FFFF;
      else
        half = clamp((((sigma2 < 1) ? longint'(1) : sigma2) <<< 20) / covariance, 0, 64'sh0000_0000_FFFF_FFFF);
    endfunction

    // tracker update at the hand-off, giving the coefficients C0, CM and CP
    function void update(output complex_t coefficients [3]);
      int       parity;
      int       lead;
      longint   pred;
      longint   theta;
      longint   meas;
      longint   innov;
      complex_t c0;
      complex_t turned;

      parity = number & 1;

      // phase
      pred = wrap24(phi + omega);
      if (sums.p > 0) begin
        lead = leading_one(sums.p);
        theta = clamp(rnd(norm(sums.sq, lead + 6) * inverse(sums.p, lead) * 10430, 23),
                      -(longint'(1) <<< 22), longint'(1) <<< 22);
        meas = wrap24((angles[parity] <<< 14) + theta);
        innov = wrap_signed(meas - pred, 24);
        phi = wrap24(pred + rnd(gains.k0 * innov, 16));
        omega = sat(omega + rnd(gains.k1 * innov, 16), 24);
      end else begin
        phi = pred;
      end

      // taps
      tm = tap_update(tm, sums.mmi, sums.mmq, sums.lm, hm);
      tp = tap_update(tp, sums.mpi, sums.mpq, sums.lp, hp);

      // coefficients
      c0 = rot(ang(phi));
      coefficients[0] = c0;
      turned = product(c0, tm);
      coefficients[1] = make(sat(-rnd(turned.re, 14), 16), sat(-rnd(turned.im, 14), 16));
      turned = product(c0, tp);
      coefficients[2] = make(sat(-rnd(turned.re, 14), 16), sat(-rnd(turned.im, 14), 16));

      // prediction for symbol n+2
      angles[parity] = ang(wrap24(phi + 2 * omega));
      updates++;
    endfunction

    // The measurement's weight follows its own pair energy against the half-weight energy,
    // so a symbol without pairs leaves the tap as it was.
    function complex_t tap_update(input complex_t tap, input longint real_sum, input longint imag_sum,
                                  input longint level, input longint half);
      int       lead;
      longint   reciprocal;
      longint   gain;
      complex_t measured;
      if (level == 0)
        return tap;
      lead = leading_one(level + half);
      reciprocal = inverse(level + half, lead);
      measured = make(sat(rnd(norm(real_sum, lead + 6) * reciprocal, 17), 16),
                      sat(rnd(norm(imag_sum, lead + 6) * reciprocal, 17), 16));
      gain = clamp((norm(level, lead) * reciprocal) >>> 15, 0, 65535);
      return make(sat(tap.re + measured.re - rnd(gain * tap.re, 16), 16),
                  sat(tap.im + measured.im - rnd(gain * tap.im, 16), 16));
    endfunction

    // three-tap correction of the stored symbol
    function void correct(input complex_t c0, input complex_t cm, input complex_t cp);
      complex_t z;
      complex_t side;
      longint   zi;
      longint   zq;
      for (int p = 0; p < plan.n; p++) begin
        if (stored_weight[p] == 0) begin
          corrected.push_back(pack_tone(index, plan.bin_of[p], 0, 0, 0));
          clipped.push_back(1'b0);
          continue;
        end
        z = product(c0, stored_tone[p]);
        if (plan.adjacent_prev[p] && stored_weight[p - 1] != 0) begin
          side = product(cm, stored_tone[p - 1]);
          z = make(z.re + side.re, z.im + side.im);
        end
        if (plan.adjacent_next(p) && stored_weight[p + 1] != 0) begin
          side = product(cp, stored_tone[p + 1]);
          z = make(z.re + side.re, z.im + side.im);
        end
        zi = rnd(z.re, 14);
        zq = rnd(z.im, 14);
        corrected.push_back(pack_tone(index, plan.bin_of[p], stored_weight[p], sat(zi, 14), sat(zq, 14)));
        clipped.push_back(sat(zi, 14) != zi || sat(zq, 14) != zq);
      end
    endfunction

    function logic [31:0] readback(input int field);
      case (field)
        0: return 32'(phi >>> 8);
        1: return 32'(omega);
        2: return {16'(tm.im), 16'(tm.re)};
        3: return {16'(tp.im), 16'(tp.re)};
        4: return 32'(sigma2);
        default: return {16'd0, 16'(updates)};
      endcase
    endfunction
  endclass

  // the block with its registers
  class pnt_model;
    bit          in_reset;
    bit          enabled;
    logic [4:0]  errors;
    int          drops;
    int          fills;
    int          saturations [STREAMS];

    // configuration registers
    logic [5:0]  pilot_amp;
    logic [3:0]  wmin;
    logic [6:0]  dmax;
    logic [2:0]  noise_shift;
    logic [15:0] q_phi;
    logic [15:0] q_omega;
    logic [15:0] q_tap;
    logic [4:0]  plan_nr;
    logic [11:0] range_start [RANGES];
    logic [11:0] range_stop [RANGES];
    logic [6:0]  pilot_np;
    logic [11:0] pilot_bin [PILOTS];

    pnt_plan     plan;
    pnt_stream   streams [STREAMS];

    function new();
      in_reset = 1'b0;
      reset();
    endfunction

    // power-up state, as after a core reset
    function void reset();
      int index;
      enabled = 1'b0;
      errors = '0;
      drops = 0;
      fills = 0;
      foreach (saturations[s]) saturations[s] = 0;
      pilot_amp = 6'd52;
      wmin = 4'd8;
      dmax = 7'd64;
      noise_shift = 3'd3;
      q_phi = 16'd1024;
      q_omega = 16'd16;
      q_tap = 16'd256;
      plan_nr = 5'd8;
      foreach (range_start[r]) begin
        range_start[r] = '0;
        range_stop[r] = '0;
      end
      for (int c = 0; c < 4; c++) begin
        range_start[2 * c] = 12'(PLAN_CENTRE[c] - 500);
        range_stop[2 * c] = 12'(PLAN_CENTRE[c] - 3);
        range_start[2 * c + 1] = 12'(PLAN_CENTRE[c] + 3);
        range_stop[2 * c + 1] = 12'(PLAN_CENTRE[c] + 500);
      end
      pilot_np = 7'd64;
      index = 0;
      for (int c = 0; c < 4; c++) begin
        for (int k = 7; k >= 0; k--)
          pilot_bin[index++] = 12'(PLAN_CENTRE[c] - PILOT_OFFSET[k]);
        for (int k = 0; k < 8; k++)
          pilot_bin[index++] = 12'(PLAN_CENTRE[c] + PILOT_OFFSET[k]);
      end
      plan = new();
      foreach (streams[s]) streams[s] = new(s, plan);
    endfunction

    // The core reset is held as a level. While it is asserted the state stays at power-up, and
    // every access ends with pslverr and read data 0.
    function void core_reset(input bit asserted);
      in_reset = asserted;
      if (asserted)
        reset();
    endfunction

    // Each range counts STOP - START + 1 in 13 bits, so an empty range counts 0 and a STOP
    // further below its START gives a count above N_MAX.
    function int tone_count();
      int total;
      total = 0;
      for (int r = 0; r < RANGES && r < int'(plan_nr); r++)
        total += int'(13'({1'b0, range_stop[r]} - {1'b0, range_start[r]} + 13'd1));
      return total;
    endfunction

    // APB write, returning pslverr
    function bit write(input logic [11:0] address, input logic [31:0] data);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (in_reset)
        return 1'b1;

      // always writable
      case (word)
        ADDR_CTRL: begin
          if (data[0] && !enabled)
            return !enable();
          if (!data[0] && enabled)
            disable_core();
          return 1'b0;
        end
        ADDR_ERRORS: begin
          errors &= ~data[4:0];
          return 1'b0;
        end
        ADDR_STATUS, ADDR_DROPS, ADDR_FILLS, ADDR_PLAN_INFO:
          return 1'b0;
        default: ;
      endcase
      if (word >= ADDR_READBACK && word < ADDR_READBACK + 12'(32 * STREAMS))
        return !readback_mapped(word);

      // written only while idle
      if (!config_mapped(word))
        return 1'b1;
      if (enabled)
        return 1'b1;
      if (word >= ADDR_RANGE && word < ADDR_RANGE + 12'(4 * RANGES)) begin
        range_start[(word - ADDR_RANGE) >> 2] = data[11:0];
        range_stop[(word - ADDR_RANGE) >> 2] = data[27:16];
      end else if (word >= ADDR_PILOT && word < ADDR_PILOT + 12'(4 * PILOTS)) begin
        pilot_bin[(word - ADDR_PILOT) >> 2] = data[11:0];
      end else begin
        case (word)
          ADDR_PILOT_AMP:   pilot_amp = data[5:0];
          ADDR_QUALIFY: begin
            wmin = data[3:0];
            dmax = data[14:8];
          end
          ADDR_NOISE_SHIFT: noise_shift = data[2:0];
          ADDR_Q_PHI:       q_phi = data[15:0];
          ADDR_Q_OMEGA:     q_omega = data[15:0];
          ADDR_Q_TAP:       q_tap = data[15:0];
          ADDR_PLAN_NR:     plan_nr = data[4:0];
          ADDR_PILOT_NP:    pilot_np = data[6:0];
          default: ;
        endcase
      end
      return 1'b0;
    endfunction

    // APB reset in the given cycle of an access (0 is its setup phase), which is never answered.
    // The request to the core is raised as the setup phase ends, or a cycle later when the
    // access follows another at once, and the core still serves an access whose request is up.
    // A write takes effect then. A read is served at its own time, so the caller reads the
    // model at the core's answer when this returns 1 for a read of SATURATIONS. The token that
    // the APB side turns after the reset carries no access. Returns whether the core serves the
    // access.
    function bit apb_reset(input int cycle, input bit follows, input bit write_access,
                           input logic [11:0] address, input logic [31:0] data);
      bit error;
      if (cycle < (follows ? 2 : 1))
        return 1'b0;
      if (write_access)
        error = write(address, data);
      return write_access || saturations_stream(address) >= 0;
    endfunction

    function bit config_mapped(input logic [11:0] word);
      if (word >= ADDR_RANGE && word < ADDR_RANGE + 12'(4 * RANGES))
        return 1'b1;
      if (word >= ADDR_PILOT && word < ADDR_PILOT + 12'(4 * PILOTS))
        return 1'b1;
      return word inside {ADDR_PILOT_AMP, ADDR_QUALIFY, ADDR_NOISE_SHIFT, ADDR_Q_PHI, ADDR_Q_OMEGA,
                          ADDR_Q_TAP, ADDR_PLAN_NR, ADDR_PILOT_NP};
    endfunction

    function bit readback_mapped(input logic [11:0] word);
      return word[4:2] <= 3'd6;
    endfunction

    // stream of a SATURATIONS address, or -1
    function int saturations_stream(input logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word >= ADDR_READBACK && word < ADDR_READBACK + 12'(32 * STREAMS) && word[4:2] == 3'd6)
        return int'((word - ADDR_READBACK) >> 5);
      return -1;
    endfunction

    // APB read, with pslverr for an address that is not listed
    function logic [31:0] read(input logic [11:0] address, output bit error);
      logic [11:0] word;
      int          count;
      word = {address[11:2], 2'b00};
      error = 1'b0;
      if (in_reset) begin
        error = 1'b1;
        return '0;
      end
      if (word >= ADDR_READBACK && word < ADDR_READBACK + 12'(32 * STREAMS)) begin
        if (!readback_mapped(word)) begin
          error = 1'b1;
          return '0;
        end
        if (saturations_stream(word) >= 0)
          return saturation_read(saturations_stream(word));
        return streams[(word - ADDR_READBACK) >> 5].readback(int'(word[4:2]));
      end
      if (word >= ADDR_RANGE && word < ADDR_RANGE + 12'(4 * RANGES))
        return {4'd0, range_stop[(word - ADDR_RANGE) >> 2], 4'd0, range_start[(word - ADDR_RANGE) >> 2]};
      if (word >= ADDR_PILOT && word < ADDR_PILOT + 12'(4 * PILOTS))
        return {20'd0, pilot_bin[(word - ADDR_PILOT) >> 2]};
      case (word)
        ADDR_CTRL:        return {31'd0, enabled};
        ADDR_STATUS:      return {30'd0, enabled, !enabled};
        ADDR_ERRORS:      return {27'd0, errors};
        ADDR_DROPS:       return 32'(drops);
        ADDR_FILLS:       return 32'(fills);
        ADDR_PLAN_INFO: begin
          count = tone_count();
          return {7'd0, 9'((count + 7) / 8), 4'd0, 12'(count)};
        end
        ADDR_PILOT_AMP:   return {26'd0, pilot_amp};
        ADDR_QUALIFY:     return {17'd0, dmax, 4'd0, wmin};
        ADDR_NOISE_SHIFT: return {29'd0, noise_shift};
        ADDR_Q_PHI:       return {16'd0, q_phi};
        ADDR_Q_OMEGA:     return {16'd0, q_omega};
        ADDR_Q_TAP:       return {16'd0, q_tap};
        ADDR_PLAN_NR:     return {27'd0, plan_nr};
        ADDR_PILOT_NP:    return {25'd0, pilot_np};
        default: begin
          error = 1'b1;
          return '0;
        end
      endcase
    endfunction

    // enable and traffic

    function bit enable();
      int count;
      count = tone_count();
      if (count < N_MIN || count > N_MAX)
        return 1'b0;
      plan = new();
      for (int r = 0; r < RANGES && r < int'(plan_nr); r++)
        plan.add_range(int'(range_start[r]), int'(range_stop[r]));
      for (int i = 0; i < PILOTS && i < int'(pilot_np); i++)
        plan.mark_pilot(int'(pilot_bin[i]));
      plan.pilot_amp = longint'(pilot_amp);
      plan.wmin = longint'(wmin);
      plan.dmax = longint'(dmax);
      plan.noise_shift = int'(noise_shift);
      plan.q_phi = longint'(q_phi);
      plan.q_omega = longint'(q_omega);
      plan.q_tap = longint'(q_tap);
      foreach (streams[s]) streams[s] = new(s, plan);
      foreach (saturations[s]) saturations[s] = 0;
      enabled = 1'b1;
      return 1'b1;
    endfunction

    function void disable_core();
      foreach (streams[s])
        if (streams[s].abort())
          errors |= FLAG_PARTIAL;
      enabled = 1'b0;
    endfunction

    // one tone taken at the detector port, refused while disabled or in reset
    function bit push(input logic [47:0] tone);
      logic [4:0] flags;
      int         dropped;
      int         filled;
      if (in_reset || !enabled)
        return 1'b0;
      flags = streams[tone[46:44]].push(int'(tone[43:32]), longint'(tone[31:28]),
                                        longint'($signed(tone[13:0])), longint'($signed(tone[27:14])),
                                        tone[47], dropped, filled);
      errors |= flags;
      drops = (drops + dropped > COUNTER_MAX) ? COUNTER_MAX : drops + dropped;
      fills = (fills + filled > COUNTER_MAX) ? COUNTER_MAX : fills + filled;
      return 1'b1;
    endfunction

    // corrected tones

    function int symbols(input int stream);
      return streams[stream].symbols();
    endfunction

    function logic [47:0] corrected(input int stream, input int symbol, input int position);
      return streams[stream].corrected[symbol * plan.n + position];
    endfunction

    function bit clipped(input int stream, input int symbol, input int position);
      return streams[stream].clipped[symbol * plan.n + position];
    endfunction

    // saturation counts
    // The model has no timing. The testbench passes each clipped tone as it is transferred,
    // and reads a count at the start of the cycle in which the core answers the read.

    function void saturation_transfer(input int stream);
      if (saturations[stream] < COUNTER_MAX)
        saturations[stream]++;
    endfunction

    function logic [31:0] saturation_read(input int stream);
      logic [31:0] count;
      count = 32'(saturations[stream]);
      saturations[stream] = 0;
      return count;
    endfunction

    function int saturation_count(input int stream);
      return saturations[stream];
    endfunction
  endclass

endpackage
