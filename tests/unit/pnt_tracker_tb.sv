// Unit testbench of pnt_tracker: random statistics of 3,984-tone symbols for
// the eight streams, in bursts and in free interleavings, against the reference.
module pnt_tracker_tb;
  import pnt_pkg::*;
  import pnt_tracker_ref::*;

  localparam int UPDATES = 400;
  localparam int SPACING = N_MIN / 2;
  localparam int LATENCY = 14;
  localparam int ROTATION_WAIT = 24;

  logic                        clk;
  logic                        rst;
  cfg_t                        cfg;
  logic                        cfg_init;
  logic                        ho_valid;
  logic                        ho_ready;
  stats_t                      ho;
  logic [2*STREAMS-1:0][31:0]  rot_table;
  logic [2*STREAMS-1:0][95:0]  coef_table;
  logic                        coef_valid;
  logic [2:0]                  coef_stream;
  logic                        coef_par;
  logic [2:0]                  rb_stream;
  logic [2:0]                  rb_field;
  logic [31:0]                 rb_data;
  logic                        busy;

  pnt_tracker dut (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .cfg_init(cfg_init),
    .ho_valid(ho_valid),
    .ho_ready(ho_ready),
    .ho(ho),
    .rot_table(rot_table),
    .coef_table(coef_table),
    .coef_valid(coef_valid),
    .coef_stream(coef_stream),
    .coef_par(coef_par),
    .rb_stream(rb_stream),
    .rb_field(rb_field),
    .rb_data(rb_data),
    .busy(busy)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  model_state_t  reference [STREAMS];
  model_result_t expected [STREAMS];
  logic          pending [STREAMS];
  int            handed [STREAMS];
  int            sent_at [STREAMS];
  longint        cycle;
  int            errors;
  int            checked;
  int            clamped;
  int            saturated;
  int            restarts;
  longint        rotation_due [2*STREAMS];
  logic [31:0]   rotation_want [2*STREAMS];

  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
  end

  // statistics

  function automatic longint clip(longint value, int bits, bit is_signed);
    longint high;
    longint low;
    high = is_signed ? (longint'(1) << (bits - 1)) - 1 : (longint'(1) << bits) - 1;
    low = is_signed ? -high - 1 : 0;
    return value > high ? high : value < low ? low : value;
  endfunction

  // A 3,984-tone symbol at 4096-QAM, with decisions k = d / 64 of about 2,600
  // in energy, has P near 1e8 and SQ near 64 P sin(phase). Used fractions,
  // residual phases, taps and noise are drawn per symbol, with rare extremes.
  function automatic model_stats_t random_stats();
    model_stats_t stats;
    real          used;
    real          angle_error;
    real          tap [4];
    int           kind;
    kind = $urandom_range(99, 0);
    used = $urandom_range(1000, 1) / 1000.0;
    stats.w = longint'(used * 3984.0 * $urandom_range(15, 1));
    stats.p = stats.w * longint'($urandom_range(7938, 2));
    stats.e = stats.w * longint'($urandom_range(2000, 0));
    stats.lm = longint'(stats.p * $urandom_range(1000, 300) / 1000.0);
    stats.lp = longint'(stats.p * $urandom_range(1000, 300) / 1000.0);
    angle_error = ($urandom_range(2000, 0) - 1000.0) / 10000.0;
    for (int k = 0; k < 4; k++) begin
      tap[k] = ($urandom_range(2000, 0) - 1000.0) / 5000.0;
    end

    // phase beyond a quarter turn, to reach the clamp and NORM's saturation
    if (kind < 4) begin
      angle_error = ($urandom_range(1, 0) ? 1.0 : -1.0) * $urandom_range(3000, 1400) / 1000.0;
    end
    // large taps, to reach the tap saturation
    if (kind >= 4 && kind < 8) begin
      tap[0] = ($urandom_range(2000, 0) - 1000.0) / 300.0;
      tap[3] = ($urandom_range(2000, 0) - 1000.0) / 300.0;
    end
    stats.sq = longint'(64.0 * stats.p * angle_error);
    stats.mm[0] = longint'(64.0 * stats.lm * tap[0]);
    stats.mm[1] = longint'(64.0 * stats.lm * tap[1]);
    stats.mp[0] = longint'(64.0 * stats.lp * tap[2]);
    stats.mp[1] = longint'(64.0 * stats.lp * tap[3]);

    // small sums, whose mantissa is shifted left; a pair sum is 0 wherever its
    // pair energy is, as in the accumulators
    if (kind >= 8 && kind < 14) begin
      stats.p = stats.p >> $urandom_range(28, 10);
      stats.sq = stats.sq >>> $urandom_range(28, 10);
      stats.lm = stats.lm >> $urandom_range(28, 10);
      stats.mm[0] = stats.mm[0] >>> $urandom_range(28, 10);
      stats.mm[1] = stats.mm[1] >>> $urandom_range(28, 10);
      if (stats.lm == 0) begin
        stats.mm = '{0, 0};
      end
    end
    // no used tone at all, or no used pair on one side
    if (kind >= 14 && kind < 17) begin
      stats = '{default: 0, mm: '{0, 0}, mp: '{0, 0}};
    end
    if (kind == 17) begin
      stats.lm = 0;
      stats.mm = '{0, 0};
    end
    if (kind == 18) begin
      stats.lp = 0;
      stats.mp = '{0, 0};
    end
    // sums at the limits of their widths
    if (kind == 19) begin
      stats.p = (longint'(1) << ACC_P) - 1;
      stats.sq = -(longint'(1) << (ACC_S - 1));
      stats.e = (longint'(1) << ACC_E) - 1;
      stats.w = 1;
      stats.lm = 1;
      stats.mm[0] = (longint'(1) << (ACC_M - 1)) - 1;
    end

    stats.w = clip(stats.w, ACC_W, 1'b0);
    stats.e = clip(stats.e, ACC_E, 1'b0);
    stats.p = clip(stats.p, ACC_P, 1'b0);
    stats.lm = clip(stats.lm, ACC_P, 1'b0);
    stats.lp = clip(stats.lp, ACC_P, 1'b0);
    stats.sq = clip(stats.sq, ACC_S, 1'b1);
    for (int part = 0; part < 2; part++) begin
      stats.mm[part] = clip(stats.mm[part], ACC_M, 1'b1);
      stats.mp[part] = clip(stats.mp[part], ACC_M, 1'b1);
    end
    return stats;
  endfunction

  // hand-off of one entry, with the reference update and gain step
  // One entry in eight opens a packet: the stream returns to its initial state first,
  // which leaves both applied angles at 0.
  task automatic hand_off(input int s, input model_stats_t stats);
    int parity;
    bit restart;
    parity = handed[s] % 2;
    restart = $urandom_range(7, 0) == 0;
    ho = '0;
    ho.stream = 3'(s);
    ho.par = 1'(parity);
    ho.restart = restart;
    ho.si = ACC_S'($urandom);
    ho.sq = ACC_S'(stats.sq);
    ho.p = ACC_P'(stats.p);
    ho.e = ACC_E'(stats.e);
    ho.w = ACC_W'(stats.w);
    ho.mmi = ACC_M'(stats.mm[0]);
    ho.mmq = ACC_M'(stats.mm[1]);
    ho.lm = ACC_P'(stats.lm);
    ho.mpi = ACC_M'(stats.mp[0]);
    ho.mpq = ACC_M'(stats.mp[1]);
    ho.lp = ACC_P'(stats.lp);
    ho_valid = 1'b1;
    if (stats.p > 0 && (stats.sq > 96 * stats.p || stats.sq < -96 * stats.p)) begin
      clamped++;
    end
    // the gain step of the last hand-off has ended, so the stream's gains, noise and
    // covariances are those of the reference
    if (dut.gain_k0[s] !== 16'(reference[s].k0) || dut.gain_k1[s] !== 16'(reference[s].k1)
        || dut.half_minus[s] !== 32'(reference[s].hm) || dut.half_plus[s] !== 32'(reference[s].hp)
        || dut.noise[s] !== 16'(reference[s].sigma2) || dut.u_gain.p00[s] !== 32'(reference[s].p00)
        || dut.u_gain.p01[s] !== 32'(reference[s].p01) || dut.u_gain.p11[s] !== 32'(reference[s].p11)
        || dut.u_gain.qm[s] !== 16'(reference[s].qm) || dut.u_gain.qp[s] !== 16'(reference[s].qp)) begin
      $error("stream %0d hand-off %0d: gains, noise or covariances differ from the reference", s, handed[s]);
      errors++;
    end
    if (restart) begin
      initial_state(reference[s], longint'(cfg.q_phi), longint'(cfg.q_omega), longint'(cfg.q_tap),
                    int'(cfg.noise_shift));
      restarts++;
    end
    update(reference[s], stats, parity, expected[s]);
    for (int part = 0; part < 2; part++) begin
      if (reference[s].tm[part] == 32767 || reference[s].tm[part] == -32768
          || reference[s].tp[part] == 32767 || reference[s].tp[part] == -32768) begin
        saturated++;
      end
    end
    gain_step(reference[s], stats, longint'(cfg.q_phi), longint'(cfg.q_omega), longint'(cfg.q_tap),
              int'(cfg.noise_shift));
    if (pending[s]) begin
      $error("stream %0d handed off before its last coefficient set", s);
      errors++;
    end
    pending[s] = 1'b1;
    sent_at[s] = int'(cycle);
    handed[s]++;
  endtask

  // coefficient sets and rotations, checked as they are stored
  function automatic logic [15:0] word(longint value);
    return value[15:0];
  endfunction

  always @(posedge clk) begin
    #1;
    if (!rst && coef_valid) begin
      int           s;
      int           index;
      logic [95:0]  want;
      logic [31:0]  want_rotation;
      s = int'(coef_stream);
      index = 2 * s + int'(coef_par);
      want = {word(expected[s].cp[1]), word(expected[s].cp[0]), word(expected[s].cm[1]), word(expected[s].cm[0]),
              word(expected[s].c0[1]), word(expected[s].c0[0])};
      want_rotation = {word(expected[s].rotation[1]), word(expected[s].rotation[0])};
      checked++;
      if (!pending[s]) begin
        $error("coefficient set of stream %0d without a hand-off", s);
        errors++;
      end else if (int'(cycle) - sent_at[s] != LATENCY) begin
        $error("stream %0d stored after %0d cycles", s, int'(cycle) - sent_at[s]);
        errors++;
      end
      if (coef_par != 1'((handed[s] - 1) % 2)) begin
        $error("stream %0d stored at parity %0d", s, coef_par);
        errors++;
      end
      if (coef_table[index] !== want) begin
        $error("stream %0d update %0d: coefficients %h, expected %h", s, handed[s], coef_table[index], want);
        errors++;
      end
      rotation_want[index] = want_rotation;
      rotation_due[index] = cycle + ROTATION_WAIT;

      // the full state, of which the readback shows only a part
      if (dut.phi[s] !== 24'(reference[s].phi) || dut.omega[s] !== 24'(reference[s].omega)
          || dut.tap_minus[s] !== {word(reference[s].tm[1]), word(reference[s].tm[0])}
          || dut.tap_plus[s] !== {word(reference[s].tp[1]), word(reference[s].tp[0])}
          || dut.angle[s] !== {10'(reference[s].angle[1]), 10'(reference[s].angle[0])}
          || dut.updates[s] !== 16'(reference[s].updates)) begin
        $error("stream %0d update %0d: state phi %h omega %h taps %h %h angles %h count %0d, expected %h %h %h%h %h%h %h%h %0d",
               s, handed[s], dut.phi[s], dut.omega[s], dut.tap_minus[s], dut.tap_plus[s], dut.angle[s], dut.updates[s],
               24'(reference[s].phi), 24'(reference[s].omega), word(reference[s].tm[1]), word(reference[s].tm[0]),
               word(reference[s].tp[1]), word(reference[s].tp[0]), 10'(reference[s].angle[1]),
               10'(reference[s].angle[0]), reference[s].updates);
        errors++;
      end
      pending[s] = 1'b0;
    end
  end

  // The rotation of a prediction is looked up when the rotation table is free,
  // so it is checked a few cycles after its coefficient set.
  task automatic check_rotation(input int index, input string when);
    if (rot_table[index] !== rotation_want[index]) begin
      $error("%s: rotation %0d is %h, expected %h", when, index, rot_table[index], rotation_want[index]);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    #1;
    for (int index = 0; index < 2 * STREAMS; index++) begin
      if (!rst && rotation_due[index] == cycle) begin
        check_rotation(index, "rotation due");
      end
    end
  end

  // readback of every stream against the reference
  task automatic check_readback(input string when);
    logic [31:0] want [6];
    for (int s = 0; s < STREAMS; s++) begin
      want[RB_PHASE] = 32'(reference[s].phi >> 8);
      want[RB_RATE] = 32'(reference[s].omega);
      want[RB_TAP_MINUS] = {word(reference[s].tm[1]), word(reference[s].tm[0])};
      want[RB_TAP_PLUS] = {word(reference[s].tp[1]), word(reference[s].tp[0])};
      want[RB_NOISE] = 32'(reference[s].sigma2);
      want[RB_SYMBOLS] = 32'(reference[s].updates & 16'hffff);
      for (int field = 0; field < 6; field++) begin
        rb_stream = 3'(s);
        rb_field = 3'(field);
        #1;
        if (rb_data !== want[field]) begin
          $error("%s: readback %0d of stream %0d is %h, expected %h", when, field, s, rb_data, want[field]);
          errors++;
        end
      end
    end
    for (int index = 0; index < 2 * STREAMS; index++) begin
      check_rotation(index, when);
    end
    rb_field = 3'd6;
    #1;
    if (rb_data !== '0) begin
      $error("%s: unused readback field reads %h", when, rb_data);
      errors++;
    end
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (busy && cycles < 2000) begin
      @(posedge clk);
      #2;
      cycles++;
    end
    if (busy) begin
      $error("tracker still busy");
      errors++;
    end
  endtask

  task automatic start_tracker(input string when);
    cfg.q_phi = $urandom_range(3, 0) == 0 ? 16'($urandom) : 16'd1024;
    cfg.q_omega = $urandom_range(3, 0) == 0 ? 16'($urandom) : 16'd16;
    cfg.q_tap = $urandom_range(3, 0) == 0 ? 16'($urandom) : 16'd256;
    cfg.noise_shift = $urandom_range(3, 0) == 0 ? 3'($urandom) : 3'd3;
    @(posedge clk);
    #2;
    cfg_init = 1'b1;
    @(posedge clk);
    #2;
    cfg_init = 1'b0;

    // the noise estimate restarts a cycle after the rest of the state
    @(posedge clk);
    #2;
    for (int s = 0; s < STREAMS; s++) begin
      initial_state(reference[s], longint'(cfg.q_phi), longint'(cfg.q_omega), longint'(cfg.q_tap),
                    int'(cfg.noise_shift));
      handed[s] = 0;
      pending[s] = 1'b0;
      for (int parity = 0; parity < 2; parity++) begin
        rotation_want[2*s+parity] = 32'h0000_4000;
        rotation_due[2*s+parity] = -1;
      end
      if (rot_table[2*s] !== 32'h0000_4000 || rot_table[2*s+1] !== 32'h0000_4000) begin
        $error("%s: rotation of stream %0d is not ROT(0)", when, s);
        errors++;
      end
    end
    check_readback(when);
    wait_idle();
  endtask

  // Every stream keeps at least SPACING cycles between its hand-offs; the
  // tracker takes at most one entry a cycle, so ties wait a cycle.
  task automatic run_traffic(input int updates, input logic bursts);
    longint due [STREAMS];
    longint symbol_time;
    int     order [STREAMS];
    int     count [STREAMS];
    int     done;
    for (int s = 0; s < STREAMS; s++) begin
      due[s] = cycle + $urandom_range(SPACING, 1);
      count[s] = 0;
    end
    symbol_time = cycle + 4;
    done = 0;
    while (done < updates * STREAMS) begin
      if (bursts) begin
        // all eight streams in consecutive cycles, in a random order
        for (int s = 0; s < STREAMS; s++) begin
          order[s] = s;
        end
        order.shuffle();
        while (cycle < symbol_time) begin
          @(posedge clk);
          #2;
        end
        for (int k = 0; k < STREAMS; k++) begin
          hand_off(order[k], random_stats());
          @(posedge clk);
          #2;
          ho_valid = 1'b0;
          done++;
        end
        symbol_time = symbol_time + SPACING + $urandom_range(40, 0);
      end else begin
        int ready [$];
        for (int s = 0; s < STREAMS; s++) begin
          if (due[s] <= cycle && count[s] < updates) begin
            ready.push_back(s);
          end
        end
        if (ready.size() > 0) begin
          int s;
          ready.shuffle();
          s = ready[0];
          hand_off(s, random_stats());
          count[s]++;
          due[s] = cycle + SPACING + ($urandom_range(3, 0) == 0 ? $urandom_range(3000, 0) : $urandom_range(8, 0));
          done++;
        end
        @(posedge clk);
        #2;
        ho_valid = 1'b0;
      end
      if (errors > 20) begin
        break;
      end
    end
    wait_idle();
  endtask

  task automatic boundary_run();
    longint       level [4] = '{32772, 32826, 32772, 32826};
    longint       sum [4] = '{3294720, 3300160, -3294720, -3300160};
    model_stats_t stats;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < STREAMS; s++) begin
        stats = random_stats();
        stats.p = level[k];
        stats.sq = sum[k];
        hand_off(s, stats);
        @(posedge clk);
        #2;
        ho_valid = 1'b0;
      end
      repeat (SPACING) @(posedge clk);
      #2;
    end
    wait_idle();
  endtask

  initial begin
    errors = 0;
    checked = 0;
    clamped = 0;
    saturated = 0;
    restarts = 0;
    for (int index = 0; index < 2 * STREAMS; index++) begin
      rotation_due[index] = -1;
    end
    rst = 1'b1;
    cfg = '0;
    cfg_init = 1'b0;
    ho_valid = 1'b0;
    ho = '0;
    rb_stream = '0;
    rb_field = '0;
    repeat (4) @(posedge clk);
    #2;
    if (busy !== 1'b0 || coef_valid !== 1'b0) begin
      $error("busy %b coef_valid %b in reset", busy, coef_valid);
      errors++;
    end
    rst = 1'b0;
    if (ho_ready !== 1'b1) begin
      $error("ho_ready is low");
      errors++;
    end

    // reset values, then bursts as in bin-major order
    for (int s = 0; s < STREAMS; s++) begin
      initial_state(reference[s], 0, 0, 0, 0);
    end
    rb_field = RB_NOISE;
    #1;
    if (rb_data !== 32'd4096) begin
      $error("noise after reset reads %0d", rb_data);
      errors++;
    end
    start_tracker("first start");
    run_traffic(UPDATES / 2, 1'b1);
    check_readback("after bursts");

    // phases exactly at the clamp and one step beyond it, found offline from
    // P and SQ: theta of 2^22, 2^22 + 1, -2^22 and -2^22 - 1
    boundary_run();
    check_readback("after the clamp boundaries");

    // free interleaving, then a restart with another configuration
    run_traffic(UPDATES, 1'b0);
    check_readback("after interleaving");
    start_tracker("restart");
    run_traffic(UPDATES / 4, 1'b0);
    check_readback("after restart");

    $display("pnt_tracker_tb: %0d coefficient sets checked, %0d with clamped phase, %0d with a saturated tap, %0d packet restarts, %0d errors",
             checked, clamped, saturated, restarts, errors);
    if (errors == 0 && checked == STREAMS * (UPDATES / 2 + 4 + UPDATES + UPDATES / 4) && clamped > 0 && saturated > 0
        && restarts > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "pnt_tracker_tb failed");
    end
    $finish;
  end

endmodule
