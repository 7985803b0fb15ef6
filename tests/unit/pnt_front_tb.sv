// Unit test of pnt_front: random tones and rotations against the arithmetic of the front end,
// then whole symbols against sums taken from the reference model
`timescale 1ps / 1ps
module pnt_front_tb;
  import pnt_pkg::*;

  // six register stages; inputs are driven at an edge and seen by the first stage one edge later
  localparam int LATENCY = 6;
  localparam int DELAY = LATENCY + 1;

  typedef struct {
    bit       valid;
    bit       abort;
    bit [2:0] stream;
    bit       par;
    bit       last;
    bit       restart;
    longint   si;
    longint   sq;
    longint   p;
    longint   e;
    longint   w;
    longint   mmi;
    longint   mmq;
    longint   lm;
    longint   mpi;
    longint   mpq;
    longint   lp;
  } result_t;

  typedef struct {
    bit     used;
    longint w;
    longint k_i;
    longint k_q;
    longint ec_i;
    longint ec_q;
  } kept_t;

  logic                           clk = 1'b0;
  logic                           rst = 1'b1;
  logic                           scan_en = 1'b0;
  cfg_t                           cfg;
  tone_t [SLOTS-1:0]              tone;
  logic                           abort = 1'b0;
  logic [2*STREAMS-1:0][31:0]     rot_table;
  logic [SLOTS-1:0]               meas_valid;
  logic [SLOTS-1:0][2:0]          meas_stream;
  logic [SLOTS-1:0]               meas_par;
  logic [SLOTS-1:0]               meas_last;
  logic [SLOTS-1:0]               meas_restart;
  logic [SLOTS-1:0][31:0]         meas_si;
  logic [SLOTS-1:0][31:0]         meas_sq;
  logic [SLOTS-1:0][29:0]         meas_p;
  logic [SLOTS-1:0][31:0]         meas_e;
  logic [SLOTS-1:0][3:0]          meas_w;
  logic [SLOTS-1:0][31:0]         meas_mmi;
  logic [SLOTS-1:0][31:0]         meas_mmq;
  logic [SLOTS-1:0][29:0]         meas_lm;
  logic [SLOTS-1:0][31:0]         meas_mpi;
  logic [SLOTS-1:0][31:0]         meas_mpq;
  logic [SLOTS-1:0][29:0]         meas_lp;
  logic                           meas_abort;
  logic                           busy;

  pnt_front dut (.*);

  always #500 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;
  int     used_count = 0;
  int     pair_count = 0;
  int     pilot_pairs = 0;
  int     saturated = 0;
  int     pilot_clamped = 0;
  int     edge_used = 0;
  int     pilot_tones = 0;
  int     repeat_tones = 0;
  int     across_tones = 0;
  int     tail_tones = 0;
  int     spare_tones = 0;
  int     empty_tones = 0;
  int     full_tones = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // RND and SAT of the specification
  function automatic longint rnd(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1)) - (value < 0 ? 1 : 0)) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint clamp(input longint value, input longint limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic longint level(input longint value);
    return clamp(((value >>> 7) <<< 7) + 64, 4032);
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // pilot table
  // The bench keeps the first NP entries in pilot_list and the rest in spare_list. The spare
  // entries are driven as bins as well, and they must not be marked.
  int pilot_list[$];
  int spare_list[$];

  function automatic bit is_pilot(input logic [11:0] bin);
    foreach (pilot_list[k]) begin
      if (pilot_list[k] == int'(bin)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_spare(input logic [11:0] bin);
    foreach (spare_list[k]) begin
      if (spare_list[k] == int'(bin)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int pilot_count(input logic [11:0] bin);
    pilot_count = 0;
    foreach (pilot_list[k]) begin
      if (pilot_list[k] == int'(bin)) pilot_count++;
    end
  endfunction

  // a bin repeated from the last entry of one group of four into the next
  function automatic bit repeated_across(input logic [11:0] bin);
    for (int k = 3; k + 1 < pilot_list.size(); k += 4) begin
      if (pilot_list[k] == int'(bin) && pilot_list[k+1] == int'(bin)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // An ascending table of the given size. With repeats set, runs of equal bins are common and
  // often cross a group of four.
  task automatic make_pilots(input int count, input bit repeats);
    int bin;
    pilot_list.delete();
    spare_list.delete();
    for (int k = 0; k < count; k++) begin
      case ($urandom_range(0, 19))
        0: bin = 0;
        1: bin = 4095;
        default: bin = $urandom_range(0, 4095);
      endcase
      if (k > 0 && $urandom_range(0, 9) < (repeats ? 6 : 1)) bin = pilot_list[k-1];
      pilot_list.push_back(bin);
    end
    pilot_list.sort();
    // Spare entries above the last pilot sit where an unmasked compare would find them.
    for (int k = count; k < PILOTS; k++) begin
      if (count > 0 && $urandom_range(0, 1) == 1) spare_list.push_back($urandom_range(pilot_list[count-1], 4095));
      else spare_list.push_back($urandom_range(0, 4095));
    end
  endtask

  // the EHT 320 MHz pilots
  task automatic default_pilots();
    int offsets[8] = '{24, 92, 158, 226, 302, 370, 436, 468};
    pilot_list.delete();
    spare_list.delete();
    for (int c = 0; c < 4; c++) begin
      foreach (offsets[k]) begin
        pilot_list.push_back(512 + 1024 * c - offsets[k]);
        pilot_list.push_back(512 + 1024 * c + offsets[k]);
      end
    end
    pilot_list.sort();
  endtask

  task automatic apply_pilots();
    cfg.np <= 7'(pilot_list.size());
    for (int k = 0; k < PILOTS; k++) begin
      cfg.pilot[k] <= 12'(k < pilot_list.size() ? pilot_list[k] : spare_list[k - pilot_list.size()]);
    end
  endtask

  // bin of a random tone
  function automatic logic [11:0] pick_bin();
    int dice = $urandom_range(0, 9);
    if (dice < 2 && pilot_list.size() > 0) return 12'(pilot_list[$urandom_range(0, pilot_list.size() - 1)]);
    if (dice == 2 && spare_list.size() > 0) return 12'(spare_list[$urandom_range(0, spare_list.size() - 1)]);
    if (dice == 3 && pilot_list.size() > 0) return 12'(pilot_list[$urandom_range(0, pilot_list.size() - 1)] + ($urandom_range(0, 1) == 1 ? 1 : -1));
    if (dice == 4) return $urandom_range(0, 1) == 1 ? 12'd0 : 12'd4095;
    return 12'($urandom);
  endfunction

  // reference
  kept_t   kept[STREAMS];
  result_t pending0[8];
  result_t pending1[8];

  function automatic result_t reference(input tone_t t, input logic [31:0] rotation);
    result_t r;
    longint  x_i = longint'($signed(t.i));
    longint  x_q = longint'($signed(t.q));
    longint  r_i = longint'($signed(rotation[15:0]));
    longint  r_q = longint'($signed(rotation[31:16]));
    longint  y_i = sat(rnd(x_i * r_i - x_q * r_q, 14), 14);
    longint  y_q = sat(rnd(x_i * r_q + x_q * r_i, 14), 14);
    longint  d_i;
    longint  d_q;
    longint  e_i;
    longint  e_q;
    longint  k_i;
    longint  k_q;
    longint  ec_i;
    longint  ec_q;
    longint  w = t.weight;
    bit      used;
    bit      pair;
    bit      pilot = is_pilot(t.bin);
    int      np = pilot_list.size();
    kept_t   neighbour = kept[t.stream];
    if (y_i == 8191 || y_i == -8192) saturated++;

    // pilot cases, counted where the mark shows in the sums
    if (w != 0) begin
      if (pilot) pilot_tones++;
      if (pilot_count(t.bin) > 1) repeat_tones++;
      if (repeated_across(t.bin)) across_tones++;
      if (np % 4 != 0 && pilot_list[np-1] == int'(t.bin)) tail_tones++;
      if (!pilot && is_spare(t.bin)) spare_tones++;
      if (np == 0) empty_tones++;
      if (np == PILOTS && pilot) full_tones++;
    end

    if (pilot) begin
      d_i = y_i < 0 ? -64 * longint'(cfg.pilot_amp) : 64 * longint'(cfg.pilot_amp);
      d_q = 0;
    end else begin
      d_i = level(y_i);
      d_q = level(y_q);
    end
    e_i = y_i - d_i;
    e_q = y_q - d_q;
    k_i = d_i / 64;
    k_q = d_q / 64;
    ec_i = clamp(e_i, 127);
    ec_q = clamp(e_q, 127);
    used = w != 0 && (pilot || (w >= cfg.wmin && magnitude(e_i) <= cfg.dmax && magnitude(e_q) <= cfg.dmax));
    pair = t.adj_prev && used && neighbour.used;
    r = '{default: 0};
    r.valid = 1'b1;
    r.stream = t.stream;
    r.par = t.par;
    r.last = t.last;
    r.restart = t.restart;
    if (used) begin
      used_count++;
      if (pilot && (ec_i != e_i || ec_q != e_q)) pilot_clamped++;
      if (!pilot && (magnitude(y_i) >= 4096 || magnitude(y_q) >= 4096)) edge_used++;
      r.si = w * (y_i * k_i + y_q * k_q);
      r.sq = w * (y_q * k_i - y_i * k_q);
      r.p = w * (k_i * k_i + k_q * k_q);
      r.e = w * (ec_i * ec_i + ec_q * ec_q);
      r.w = w;
    end
    if (pair) begin
      pair_count++;
      if (pilot || neighbour.k_q == 0) pilot_pairs++;
      r.mmi = w * (ec_i * neighbour.k_i + ec_q * neighbour.k_q);
      r.mmq = w * (ec_q * neighbour.k_i - ec_i * neighbour.k_q);
      r.lm = w * (neighbour.k_i * neighbour.k_i + neighbour.k_q * neighbour.k_q);
      r.mpi = neighbour.w * (neighbour.ec_i * k_i + neighbour.ec_q * k_q);
      r.mpq = neighbour.w * (neighbour.ec_q * k_i - neighbour.ec_i * k_q);
      r.lp = neighbour.w * (k_i * k_i + k_q * k_q);
    end
    kept[t.stream] = '{used, w, k_i, k_q, ec_i, ec_q};
    return r;
  endfunction

  // stimulus
  bit seen[STREAMS];
  int sweep = -1;
  logic [11:0] sweep_bin;

  // rotation of a tone: none in the first two symbols of a packet
  function automatic logic [31:0] applied(input tone_t t);
    return t.unrotated ? {16'd0, 16'd16384} : rot_table[{t.stream, t.par}];
  endfunction

  function automatic logic [31:0] pick_rotation();
    int dice = $urandom_range(0, 9);
    if (dice < 3) return {16'd0, 16'd16384};
    if (dice == 3) return {16'h8000, 16'h7fff};
    if (dice == 4) return {16'd16384, 16'hc000};
    if (dice == 5) return {16'h8000, 16'h8000};
    return $urandom;
  endfunction

  // Mostly tones near a 4096-QAM point, so that data tones qualify, with full-range ones mixed in.
  function automatic logic [13:0] component();
    int dice = $urandom_range(0, 9);
    if (dice < 6) return 14'(($urandom_range(0, 63) - 32) * 128 + 64 + $urandom_range(0, 40) - 20);
    if (dice == 6) return $urandom_range(0, 1) ? 14'h1fff : 14'h2000;
    if (dice == 7) return 14'(($urandom_range(0, 1) ? 4032 : -4032) + $urandom_range(0, 254) - 127);
    return 14'($urandom);
  endfunction

  function automatic tone_t make_tone(input int stream);
    tone_t t;
    t.valid = 1'b1;
    t.stream = 3'(stream);
    t.pos = 12'($urandom);
    t.bin = pick_bin();
    t.par = 1'($urandom);
    t.last = $urandom_range(0, 20) == 0;
    t.adj_prev = seen[stream] && $urandom_range(0, 4) != 0;
    t.restart = $urandom_range(0, 3) == 0;
    t.unrotated = $urandom_range(0, 3) == 0;
    t.weight = $urandom_range(0, 5) == 0 ? 4'd0 : 4'($urandom);
    t.i = component();
    t.q = component();
    // Under the identity rotation y = x, so a sweep takes every value of yI through the slicer.
    if (sweep >= 0 && sweep < 16384) begin
      t.i = 14'(sweep);
      t.q = 14'(sweep * 5 + 4096);
      t.bin = sweep_bin;
      t.weight = $urandom_range(1, 15);
      sweep++;
    end
    seen[stream] = 1'b1;
    return t;
  endfunction

  // the checker compares what entered six stages ago
  bit    hold = 1'b1;
  bit    random_phase = 1'b1;
  tone_t first;
  tone_t second;

  always @(posedge clk) begin
    result_t due;
    if (!rst && random_phase) begin
      for (int k = 0; k < SLOTS; k++) begin
        due = k == 0 ? pending0[(cycle - DELAY) % 8] : pending1[(cycle - DELAY) % 8];
        if (meas_valid[k] !== due.valid) begin
          fail($sformatf("slot %0d valid %b, expected %b", k, meas_valid[k], due.valid));
        end else if (due.valid) begin
          checked++;
          if (meas_stream[k] !== due.stream || meas_par[k] !== due.par || meas_last[k] !== due.last)
            fail($sformatf("slot %0d stream, parity or last differ", k));
          if (meas_restart[k] !== due.restart) fail($sformatf("slot %0d restart %b", k, meas_restart[k]));
          if (longint'($signed(meas_si[k])) != due.si) fail($sformatf("slot %0d SI %0d, expected %0d", k, $signed(meas_si[k]), due.si));
          if (longint'($signed(meas_sq[k])) != due.sq) fail($sformatf("slot %0d SQ %0d, expected %0d", k, $signed(meas_sq[k]), due.sq));
          if (longint'(meas_p[k]) != due.p) fail($sformatf("slot %0d P %0d, expected %0d", k, meas_p[k], due.p));
          if (longint'(meas_e[k]) != due.e) fail($sformatf("slot %0d E %0d, expected %0d", k, meas_e[k], due.e));
          if (longint'(meas_w[k]) != due.w) fail($sformatf("slot %0d W %0d, expected %0d", k, meas_w[k], due.w));
          if (longint'($signed(meas_mmi[k])) != due.mmi) fail($sformatf("slot %0d MMI %0d, expected %0d", k, $signed(meas_mmi[k]), due.mmi));
          if (longint'($signed(meas_mmq[k])) != due.mmq) fail($sformatf("slot %0d MMQ %0d, expected %0d", k, $signed(meas_mmq[k]), due.mmq));
          if (longint'(meas_lm[k]) != due.lm) fail($sformatf("slot %0d LM %0d, expected %0d", k, meas_lm[k], due.lm));
          if (longint'($signed(meas_mpi[k])) != due.mpi) fail($sformatf("slot %0d MPI %0d, expected %0d", k, $signed(meas_mpi[k]), due.mpi));
          if (longint'($signed(meas_mpq[k])) != due.mpq) fail($sformatf("slot %0d MPQ %0d, expected %0d", k, $signed(meas_mpq[k]), due.mpq));
          if (longint'(meas_lp[k]) != due.lp) fail($sformatf("slot %0d LP %0d, expected %0d", k, meas_lp[k], due.lp));
        end
      end
      if (meas_abort !== pending0[(cycle - DELAY) % 8].abort) fail("abort out of step");

      // next inputs, which the reference takes in slot order
      pending0[cycle % 8] = '{default: 0};
      pending1[cycle % 8] = '{default: 0};
      tone[0] <= '0;
      tone[1] <= '0;
      abort <= 1'b0;
      if (hold) begin
        tone[0] <= '0;
      end else if ($urandom_range(0, 99) < 80) begin
        first = make_tone($urandom_range(0, STREAMS - 1));
        tone[0] <= first;
        pending0[cycle % 8] = reference(first, applied(first));
        if ($urandom_range(0, 99) < 70) begin
          second = make_tone($urandom_range(0, 2) == 0 ? int'(first.stream) : $urandom_range(0, STREAMS - 1));
          tone[1] <= second;
          pending1[cycle % 8] = reference(second, applied(second));
        end
      end else if ($urandom_range(0, 9) == 0) begin
        abort <= 1'b1;
        pending0[cycle % 8].abort = 1'b1;
      end
    end
  end

  // Directed symbols: a 36-position plan of two ranges (bins 200 to 215 and 220 to 239) with
  // pilots at positions 3, 10, 17, 26 and 35, streams 0 and 5 with fixed rotations, and tones
  // from a fixed generator. The expected sums per symbol come from the reference model
  // (Stream.take) for the same tones.
  localparam int PLAN_N = 36;

  function automatic int plan_bin(input int pos);
    return pos < 16 ? 200 + pos : 204 + pos;
  endfunction

  typedef longint sums_t[11];

  sums_t   model_sums[2][2][2];
  sums_t   dut_sums[STREAMS];
  int      dut_symbol[STREAMS];
  int      symbols_checked = 0;
  bit      collect = 1'b0;
  int      setting;
  int      model_stream[2] = '{0, 5};

  function automatic bit plan_pilot(input int pos);
    return pos == 3 || pos == 10 || pos == 17 || pos == 26 || pos == 35;
  endfunction

  function automatic logic [31:0] rotation_of(input int angle);
    case (angle)
      37: return {16'(-3688), 16'(15964)};
      700: return {16'(14978), 16'(-6639)};
      300: return {16'(-15791), 16'(-4370)};
      default: return {16'(101), 16'(16384)};
    endcase
  endfunction

  // the generator of the directed tones, also run by the script that made the sums
  bit [31:0] state;

  function automatic tone_t model_tone(input int stream, input int symbol, input int pos, input logic [31:0] rotation);
    tone_t     t;
    bit [31:0] a;
    bit [31:0] b;
    int        span;
    longint    off_i;
    longint    off_q;
    longint    t_i;
    longint    t_q;
    longint    r_i = longint'($signed(rotation[15:0]));
    longint    r_q = longint'($signed(rotation[31:16]));
    state = state * 32'd1664525 + 32'd1013904223;
    a = state;
    state = state * 32'd1664525 + 32'd1013904223;
    b = state;
    t = '0;
    t.valid = 1'b1;
    t.stream = 3'(stream);
    t.pos = 12'(pos);
    t.par = 1'(symbol);
    t.bin = 12'(plan_bin(pos));
    t.last = pos == PLAN_N - 1;
    t.adj_prev = pos != 0 && pos != 16;
    t.weight = a[31:28];
    if (b[31:29] == 3'd7) begin
      t.i = b[13:0];
      t.q = b[27:14];
      return t;
    end
    span = b[31:29] == 3'd6 ? 127 : 40;
    off_i = longint'(a[15:8] % (2 * span + 1)) - span;
    off_q = longint'(a[7:0] % (2 * span + 1)) - span;
    if (plan_pilot(pos)) begin
      t_i = (b[28] ? -64 : 64) * longint'(cfg.pilot_amp) + off_i;
      t_q = off_q;
    end else begin
      t_i = (longint'(a[27:22]) - 32) * 128 + 64 + off_i;
      t_q = (longint'(a[21:16]) - 32) * 128 + 64 + off_q;
    end
    t.i = 14'(sat(rnd(t_i * r_i + t_q * r_q, 14), 14));
    t.q = 14'(sat(rnd(t_q * r_i - t_i * r_q, 14), 14));
    return t;
  endfunction

  // sums of the directed symbols, taken from the outputs in any slot
  always @(posedge clk) begin
    int s;
    int index;
    if (!rst && collect) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (meas_valid[k]) begin
          s = meas_stream[k];
          dut_sums[s][0] += longint'($signed(meas_si[k]));
          dut_sums[s][1] += longint'($signed(meas_sq[k]));
          dut_sums[s][2] += longint'(meas_p[k]);
          dut_sums[s][3] += longint'(meas_e[k]);
          dut_sums[s][4] += longint'(meas_w[k]);
          dut_sums[s][5] += longint'($signed(meas_mmi[k]));
          dut_sums[s][6] += longint'($signed(meas_mmq[k]));
          dut_sums[s][7] += longint'(meas_lm[k]);
          dut_sums[s][8] += longint'($signed(meas_mpi[k]));
          dut_sums[s][9] += longint'($signed(meas_mpq[k]));
          dut_sums[s][10] += longint'(meas_lp[k]);
          if (meas_last[k]) begin
            index = s == 5 ? 1 : 0;
            if (meas_par[k] !== 1'(dut_symbol[s])) fail($sformatf("stream %0d symbol %0d has parity %b", s, dut_symbol[s], meas_par[k]));
            if (dut_sums[s] != model_sums[setting][index][dut_symbol[s]]) begin
              fail($sformatf("stream %0d symbol %0d sums %p, model %p", s, dut_symbol[s], dut_sums[s],
                             model_sums[setting][index][dut_symbol[s]]));
            end
            symbols_checked++;
            dut_symbol[s]++;
            dut_sums[s] = '{default: 0};
          end
        end
      end
    end
  end

  task automatic send(input tone_t slot0, input tone_t slot1);
    tone[0] <= slot0;
    tone[1] <= slot1;
    @(posedge clk);
  endtask

  task automatic model_phase(input int index, input int amp, input int wmin, input int dmax);
    tone_t queue[$];
    setting = index;
    cfg.pilot_amp <= 6'(amp);
    cfg.wmin <= 4'(wmin);
    cfg.dmax <= 7'(dmax);
    // The spare entries of the table hold data bins of the plan.
    pilot_list = '{plan_bin(3), plan_bin(10), plan_bin(17), plan_bin(26), plan_bin(35)};
    spare_list.delete();
    for (int k = pilot_list.size(); k < PILOTS; k++) begin
      int pos = k % PLAN_N;
      while (plan_pilot(pos)) pos = (pos + 1) % PLAN_N;
      spare_list.push_back(plan_bin(pos));
    end
    apply_pilots();
    rot_table[0] <= rotation_of(37);
    rot_table[1] <= rotation_of(700);
    rot_table[10] <= rotation_of(300);
    rot_table[11] <= rotation_of(1023);
    for (int s = 0; s < STREAMS; s++) begin
      dut_sums[s] = '{default: 0};
      dut_symbol[s] = 0;
    end
    @(posedge clk);
    collect = 1'b1;
    state = 32'h1234567 + 32'(amp);
    // symbol 0 in bin-major order, streams 0 and 5 side by side
    for (int p = 0; p < PLAN_N; p++) begin
      tone_t t0 = model_tone(0, 0, p, rotation_of(37));
      tone_t t5 = model_tone(5, 0, p, rotation_of(300));
      send(t0, t5);
    end
    // symbol 1 in stream-major order, two positions of one stream per cycle
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < PLAN_N; p++) begin
        queue.push_back(model_tone(model_stream[n], 1, p, rotation_of(n == 0 ? 700 : 1023)));
      end
    end
    while (queue.size() > 0) begin
      tone_t t0 = queue.pop_front();
      send(t0, queue.pop_front());
    end
    tone <= '0;
    repeat (DELAY + 2) @(posedge clk);
    collect = 1'b0;
  endtask

  initial begin
    // pilot_amp 52, wmin 5, dmax 70
    model_sums[0][0][0] = '{42607969, 4400911, 619802, 673201, 197, -33314, 65498, 287164, -9825, -74143, 346014};
    model_sums[0][0][1] = '{53498330, 750362, 810962, 1237445, 288, 15956, 98308, 592878, 17722, 38056, 553988};
    model_sums[0][1][0] = '{32570182, -115616, 505470, 759505, 218, -86131, -85737, 318380, 21361, -46329, 349854};
    model_sums[0][1][1] = '{51036145, 59465, 797268, 313855, 293, 16389, 62901, 539932, -123027, 51955, 538718};
    // pilot_amp 63, wmin 1, dmax 127
    model_sums[1][0][0] = '{41766037, 88487, 651221, 447421, 270, -81341, -39909, 584657, 75106, 60975, 567647};
    model_sums[1][0][1] = '{57931588, 105483, 906667, 448022, 243, -14819, 40577, 748480, -5440, -1680, 620454};
    model_sums[1][1][0] = '{45575435, 3474, 711964, 787662, 262, -88382, -5576, 592186, 65331, 97917, 610546};
    model_sums[1][1][1] = '{36524087, -1443316, 547589, 454417, 182, 52640, 80746, 453296, 137203, 53709, 457079};

    cfg = '0;
    tone = '0;
    for (int k = 0; k < 2 * STREAMS; k++) rot_table[k] = pick_rotation();
    for (int k = 0; k < 8; k++) begin
      pending0[k] = '{default: 0};
      pending1[k] = '{default: 0};
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    for (int round = 0; round < 40; round++) begin
      // The table and thresholds change only while no tone is in flight.
      hold = 1'b1;
      repeat (DELAY + 1) @(posedge clk);
      for (int k = 0; k < 2 * STREAMS; k++) begin
        if ($urandom_range(0, 1) == 1) rot_table[k] <= pick_rotation();
      end
      cfg.pilot_amp <= round % 5 == 0 ? 6'd63 : round % 5 == 1 ? 6'd0 : 6'($urandom);
      cfg.wmin <= 4'($urandom);
      cfg.dmax <= round % 4 == 0 ? 7'd127 : 7'($urandom);
      case (round % 8)
        0: make_pilots(0, 1'b0);
        1: make_pilots(PILOTS, 1'b0);
        2: make_pilots(4 * $urandom_range(1, 15), 1'b0);
        3: make_pilots(4 * $urandom_range(0, 15) + $urandom_range(1, 3), 1'b0);
        4: make_pilots(PILOTS, 1'b1);
        5: make_pilots($urandom_range(1, PILOTS - 1), 1'b1);
        6: default_pilots();
        default: make_pilots($urandom_range(0, PILOTS), 1'($urandom));
      endcase
      apply_pilots();
      repeat (2) @(posedge clk);
      hold = 1'b0;
      repeat (2000) @(posedge clk);
    end
    // every yI of a pilot for several amplitudes, and of a data tone (DC bin) for two limits
    for (int run = 0; run < 7; run++) begin
      hold = 1'b1;
      repeat (DELAY + 1) @(posedge clk);
      for (int k = 0; k < 2 * STREAMS; k++) rot_table[k] <= {16'd0, 16'd16384};
      default_pilots();
      apply_pilots();
      sweep_bin = run < 5 ? 12'(pilot_list[13 * run]) : 12'd2048;
      cfg.pilot_amp <= run == 0 ? 6'd0 : run == 1 ? 6'd1 : run == 2 ? 6'd31 : run == 3 ? 6'd52 : 6'd63;
      cfg.wmin <= 4'd0;
      cfg.dmax <= run == 6 ? 7'd64 : 7'd127;
      sweep = 0;
      repeat (2) @(posedge clk);
      hold = 1'b0;
      wait (sweep >= 16384);
    end
    hold = 1'b1;
    repeat (DELAY + 1) @(posedge clk);
    random_phase = 1'b0;
    $display("checked %0d slots, %0d used tones, %0d pairs, %0d with a pilot, %0d saturated, %0d clamped pilots, %0d used edge tones",
             checked, used_count, pair_count, pilot_pairs, saturated, pilot_clamped, edge_used);
    $display("pilot table: %0d marked tones, %0d on a repeated entry (%0d across groups), %0d on the last entry of a partly used group, %0d on a spare entry, %0d with NP 0, %0d marked with NP 64",
             pilot_tones, repeat_tones, across_tones, tail_tones, spare_tones, empty_tones, full_tones);
    if (used_count == 0 || pair_count == 0 || pilot_pairs == 0 || saturated == 0 || pilot_clamped == 0 || edge_used == 0
        || pilot_tones == 0 || repeat_tones == 0 || across_tones == 0 || tail_tones == 0 || spare_tones == 0 || empty_tones == 0 || full_tones == 0)
      fail("a case was not reached");

    model_phase(0, 52, 5, 70);
    model_phase(1, 63, 1, 127);
    $display("checked %0d directed symbols against the reference model", symbols_checked);
    if (symbols_checked != 8) fail($sformatf("%0d directed symbols completed, expected 8", symbols_checked));

    if (errors != 0) $fatal(1, "pnt_front_tb failed with %0d errors", errors);
    $display("UNIT PASS pnt_front");
    $finish;
  end

endmodule
