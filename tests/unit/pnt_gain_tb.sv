// Unit testbench of pnt_gain against the reference gain step, with hand-offs
// of the eight streams in bursts and in free interleavings.
module pnt_gain_tb;
  import pnt_pkg::*;
  import pnt_tracker_ref::*;

  localparam int ROUNDS = 300;
  localparam int LIMIT = pnt_pkg::N_MIN / 2;
  localparam int SPACING = pnt_pkg::N_MIN / 2;
  localparam int START_DELAY = 9;

  logic                     clk;
  logic                     rst;
  logic                     init;
  logic                     load;
  logic [2:0]               load_stream;
  logic [ACC_E-1:0]         stat_e;
  logic [ACC_W-1:0]         stat_w;
  logic [ACC_P-1:0]         stat_p;
  logic [ACC_P-1:0]         stat_lm;
  logic [ACC_P-1:0]         stat_lp;
  logic                     start;
  logic [2:0]               start_stream;
  logic [2:0]               noise_shift;
  logic [15:0]              q_phi;
  logic [15:0]              q_omega;
  logic [15:0]              q_tap;
  logic [STREAMS-1:0][15:0] k0;
  logic [STREAMS-1:0][15:0] k1;
  logic [STREAMS-1:0][31:0] hm;
  logic [STREAMS-1:0][31:0] hp;
  logic [STREAMS-1:0][15:0] sigma2;
  logic [STREAMS-1:0]       ready;
  logic                     busy;

  pnt_gain dut (
    .clk(clk),
    .rst(rst),
    .init(init),
    .restart(1'b0),
    .restart_stream(3'd0),
    .load(load),
    .load_stream(load_stream),
    .stat_e(stat_e),
    .stat_w(stat_w),
    .stat_p(stat_p),
    .stat_lm(stat_lm),
    .stat_lp(stat_lp),
    .start(start),
    .start_stream(start_stream),
    .noise_shift(noise_shift),
    .q_phi(q_phi),
    .q_omega(q_omega),
    .q_tap(q_tap),
    .k0(k0),
    .k1(k1),
    .hm(hm),
    .hp(hp),
    .sigma2(sigma2),
    .ready(ready),
    .busy(busy)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  model_state_t reference [STREAMS];
  model_state_t previous [STREAMS];
  longint       cycle;
  longint       loaded_at [STREAMS];
  logic         waiting [STREAMS];
  int           errors;
  int           steps;
  longint       longest;

  // how often the saturating and sign cases came up
  int           rate_negative;
  int           rate_limit;
  int           phase_limit;
  int           half_limit;
  int           tap_ceiling;
  int           tap_small;

  // a statistic of about the given number of bits, sometimes 0
  function automatic longint random_level(int bits);
    longint value;
    int     length;
    if ($urandom_range(15, 0) == 0) begin
      return 0;
    end
    length = $urandom_range(bits, 1);
    value = longint'({$urandom, $urandom}) & ((longint'(1) << length) - 1);
    return value | (longint'(1) << (length - 1));
  endfunction

  function automatic logic gains_equal(int s, model_state_t state);
    return k0[s] === 16'(state.k0) && k1[s] === 16'(state.k1) && hm[s] === 32'(state.hm)
        && hp[s] === 32'(state.hp) && sigma2[s] === 16'(state.sigma2) && dut.qm[s] === 16'(state.qm)
        && dut.qp[s] === 16'(state.qp);
  endfunction

  task automatic report(int s, model_state_t state, string when);
    $error("%s, stream %0d: gains %0d %0d halves %0d %0d tap covariances %0d %0d noise %0d, expected %0d %0d %0d %0d %0d %0d %0d",
           when, s, k0[s], $signed(k1[s]), hm[s], hp[s], dut.qm[s], dut.qp[s], sigma2[s], state.k0, state.k1,
           state.hm, state.hp, state.qm, state.qp, state.sigma2);
    errors++;
  endtask

  // finished steps, checked as their ready rises
  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
    #1;
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst && waiting[s] && ready[s]) begin
        waiting[s] = 1'b0;
        steps++;
        longest = cycle - loaded_at[s] > longest ? cycle - loaded_at[s] : longest;
        if (!gains_equal(s, reference[s])) begin
          report(s, reference[s], "after its step");
        end
        rate_negative += reference[s].k1 < 0 ? 1 : 0;
        rate_limit += reference[s].k1 == 32767 || reference[s].k1 == -32767 ? 1 : 0;
        phase_limit += reference[s].k0 == 65535 ? 1 : 0;
        half_limit += reference[s].hm == LIMIT32 || reference[s].hp == LIMIT32 ? 1 : 0;
        tap_ceiling += reference[s].qm == TAP_VARIANCE || reference[s].qp == TAP_VARIANCE ? 1 : 0;
        tap_small += reference[s].qm < 16 || reference[s].qp < 16 ? 1 : 0;
      end
      if (!rst && waiting[s] && cycle - loaded_at[s] > LIMIT) begin
        $error("stream %0d has no gains %0d cycles after its hand-off", s, LIMIT);
        errors++;
        waiting[s] = 1'b0;
      end
    end
  end

  // The first configuration is the usual one, the second random, and the third
  // has no tap noise, so that a tap covariance can fall below 16 and a large
  // noise estimate then takes the half-weight energy to its limit.
  task automatic configure(input int kind);
    noise_shift = 3'($urandom_range(7, 0));
    q_phi = 16'($urandom);
    q_omega = 16'($urandom);
    q_tap = 16'($urandom);
    if (kind == 0) begin
      q_phi = 16'd1024;
      q_omega = 16'd16;
      q_tap = 16'd256;
      noise_shift = 3'd3;
    end
    if (kind == 2) begin
      q_phi = 16'($urandom_range(64, 0));
      q_omega = 16'($urandom_range(4, 0));
      q_tap = 16'd0;
    end
  endtask

  task automatic restart(input int kind);
    configure(kind);
    init = 1'b1;
    @(posedge clk);
    #2;
    init = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      initial_state(reference[s], longint'(q_phi), longint'(q_omega), longint'(q_tap), int'(noise_shift));
      loaded_at[s] = cycle - 1;
      waiting[s] = 1'b1;
    end
  endtask

  // From the initial state P01 never goes negative, so a negative one is set
  // by hand now and then to reach the sign handling of K1.
  task automatic negative_covariance(int s);
    logic [STREAMS-1:0][31:0] value;
    reference[s].p01 = -longint'($urandom_range(32'h7fff_ffff, 0)) >>> $urandom_range(20, 0);
    value = dut.p01;
    value[s] = 32'(reference[s].p01);
    force dut.p01 = value;
    #1;
    release dut.p01;
  endtask

  // one cycle of traffic: a load now, and the start of an earlier load
  longint start_due [STREAMS];

  task automatic step_cycle(input int s_load);
    model_stats_t stats;
    load = 1'b0;
    start = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (start_due[s] == cycle) begin
        if (!gains_equal(s, previous[s])) begin
          report(s, previous[s], "gains changed before the update read them");
        end
        start = 1'b1;
        start_stream = 3'(s);
      end
    end
    if (s_load >= 0) begin
      if (waiting[s_load] || !ready[s_load]) begin
        $error("stream %0d handed off before its gains were ready", s_load);
        errors++;
      end
      stats.w = $urandom_range(3, 0) == 0 ? longint'($urandom_range(65535, 0)) : longint'($urandom_range(60000, 0));
      stats.e = random_level(ACC_E);
      if ($urandom_range(1, 0) == 0) begin
        stats.e = stats.w * longint'($urandom_range(40000, 0));
        stats.e = stats.e >= (longint'(1) << ACC_E) ? (longint'(1) << ACC_E) - 1 : stats.e;
      end
      stats.p = random_level(ACC_P);
      stats.lm = random_level(ACC_P);
      stats.lp = random_level(ACC_P);
      if ($urandom_range(7, 0) == 0) begin
        stats.w = 0;
      end
      if ($urandom_range(6, 0) == 0) begin
        negative_covariance(s_load);
      end
      load = 1'b1;
      load_stream = 3'(s_load);
      stat_e = ACC_E'(stats.e);
      stat_w = ACC_W'(stats.w);
      stat_p = ACC_P'(stats.p);
      stat_lm = ACC_P'(stats.lm);
      stat_lp = ACC_P'(stats.lp);
      previous[s_load] = reference[s_load];
      gain_step(reference[s_load], stats, longint'(q_phi), longint'(q_omega), longint'(q_tap), int'(noise_shift));
      loaded_at[s_load] = cycle;
      waiting[s_load] = 1'b1;
      start_due[s_load] = cycle + START_DELAY;
    end
    @(posedge clk);
    #2;
  endtask

  function automatic logic outstanding();
    for (int s = 0; s < STREAMS; s++) begin
      if (waiting[s] || start_due[s] >= cycle) begin
        return 1'b1;
      end
    end
    return busy;
  endfunction

  task automatic wait_all();
    int cycles;
    cycles = 0;
    while (outstanding() && cycles < 2 * LIMIT) begin
      step_cycle(-1);
      cycles++;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (waiting[s] || !ready[s]) begin
        $error("stream %0d still without gains", s);
        errors++;
      end
    end
  endtask

  initial begin
    longint due [STREAMS];
    int     order [STREAMS];
    errors = 0;
    steps = 0;
    longest = 0;
    rate_negative = 0;
    rate_limit = 0;
    phase_limit = 0;
    half_limit = 0;
    tap_ceiling = 0;
    tap_small = 0;
    rst = 1'b1;
    init = 1'b0;
    load = 1'b0;
    start = 1'b0;
    load_stream = '0;
    start_stream = '0;
    stat_e = '0;
    stat_w = '0;
    stat_p = '0;
    stat_lm = '0;
    stat_lp = '0;
    for (int s = 0; s < STREAMS; s++) begin
      waiting[s] = 1'b0;
      start_due[s] = -1;
    end
    configure(0);
    repeat (3) @(posedge clk);
    #2;
    rst = 1'b0;
    if (sigma2 !== {STREAMS{16'd4096}} || ready !== '0 || busy !== 1'b0) begin
      $error("reset state: noise %h ready %b busy %b", sigma2, ready, busy);
      errors++;
    end

    for (int round = 0; round < ROUNDS; round++) begin
      if (round % 100 == 0) begin
        restart(round / 100);
        wait_all();
      end

      // all eight streams in consecutive cycles, in a random order
      if (round % 2 == 0) begin
        for (int s = 0; s < STREAMS; s++) begin
          order[s] = s;
        end
        order.shuffle();
        for (int k = 0; k < STREAMS; k++) begin
          step_cycle(order[k]);
        end
        repeat (SPACING - STREAMS) begin
          step_cycle(-1);
        end

      // each stream on its own, at least SPACING cycles apart
      end else begin
        for (int s = 0; s < STREAMS; s++) begin
          due[s] = cycle + $urandom_range(SPACING, 0);
        end
        for (int span = 0; span < 3 * SPACING; span++) begin
          automatic int ready_streams [$];
          for (int s = 0; s < STREAMS; s++) begin
            if (due[s] <= cycle) begin
              ready_streams.push_back(s);
            end
          end
          if (ready_streams.size() > 0) begin
            ready_streams.shuffle();
            due[ready_streams[0]] = cycle + SPACING + $urandom_range(200, 0);
            step_cycle(ready_streams[0]);
          end else begin
            step_cycle(-1);
          end
        end
        wait_all();
      end
      if (errors > 10) begin
        break;
      end
    end
    wait_all();

    $display("pnt_gain_tb: %0d gain steps, longest %0d cycles from hand-off to gains, %0d errors", steps, longest,
             errors);
    $display("pnt_gain_tb: K1 negative %0d, K1 limited %0d, K0 limited %0d, half-weight energy limited %0d, tap covariance at its ceiling %0d, below 16 %0d",
             rate_negative, rate_limit, phase_limit, half_limit, tap_ceiling, tap_small);
    if (errors == 0 && longest <= LIMIT && steps > 2000 && rate_negative > 0 && rate_limit > 0 && phase_limit > 0
        && half_limit > 0 && tap_ceiling > 0 && tap_small > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "pnt_gain_tb failed");
    end
    $finish;
  end

endmodule
