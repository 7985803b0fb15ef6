// Unit test of pnt_accum: random contributions and symbol ends against per-stream sums
`timescale 1ps / 1ps
module pnt_accum_tb;
  import pnt_pkg::*;

  // contribution widths of one tone, and the shortest time between two last tones of a stream
  localparam int PART_S = 25;
  localparam int PART_M = 19;
  localparam int PART_P = 17;
  localparam int PART_E = 19;
  localparam int SPACING = 512;

  typedef longint sums_t[11];

  typedef struct {
    int     stream;
    bit     par;
    bit     restart;
    sums_t  sums;
    longint cycle;
  } expected_t;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      scan_en = 1'b0;
  logic                      cfg_init = 1'b0;
  logic [SLOTS-1:0]          meas_valid = '0;
  logic [SLOTS-1:0][2:0]     meas_stream;
  logic [SLOTS-1:0]          meas_par;
  logic [SLOTS-1:0]          meas_last;
  logic [SLOTS-1:0]          meas_restart;
  logic [SLOTS-1:0][31:0]    meas_si;
  logic [SLOTS-1:0][31:0]    meas_sq;
  logic [SLOTS-1:0][29:0]    meas_p;
  logic [SLOTS-1:0][31:0]    meas_e;
  logic [SLOTS-1:0][3:0]     meas_w;
  logic [SLOTS-1:0][31:0]    meas_mmi;
  logic [SLOTS-1:0][31:0]    meas_mmq;
  logic [SLOTS-1:0][29:0]    meas_lm;
  logic [SLOTS-1:0][31:0]    meas_mpi;
  logic [SLOTS-1:0][31:0]    meas_mpq;
  logic [SLOTS-1:0][29:0]    meas_lp;
  logic                      meas_abort = 1'b0;
  logic                      ho_valid;
  logic                      ho_ready = 1'b1;
  stats_t                    ho;
  logic                      busy;

  pnt_accum dut (.*);

  always #500 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;
  int     handed = 0;
  int     merged = 0;
  int     restarted = 0;
  int     double_ends = 0;
  int     full_sums = 0;
  int     deepest0 = 0;
  int     deepest1 = 0;
  int     latency_low = 1000;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // A sum must fit its field of stats_t, which the specification sizes for 4,000 tones.
  function automatic bit fits(input longint value, input int bits, input bit is_signed);
    if (is_signed) return value >= -(longint'(1) << (bits - 1)) && value < (longint'(1) << (bits - 1));
    return value >= 0 && value < (longint'(1) << bits);
  endfunction

  function automatic sums_t unpack(input stats_t stats);
    sums_t result;
    result[0] = longint'(stats.si);
    result[1] = longint'(stats.sq);
    result[2] = longint'(stats.p);
    result[3] = longint'(stats.e);
    result[4] = longint'(stats.w);
    result[5] = longint'(stats.mmi);
    result[6] = longint'(stats.mmq);
    result[7] = longint'(stats.lm);
    result[8] = longint'(stats.mpi);
    result[9] = longint'(stats.mpq);
    result[10] = longint'(stats.lp);
    return result;
  endfunction

  // reference sums, exact in 64 bits
  sums_t     sums[STREAMS];
  int        length[STREAMS];
  int        count[STREAMS];
  bit        parity[STREAMS];
  bit        restart[STREAMS];
  longint    ended[STREAMS];
  bit        maximal[STREAMS];
  expected_t expected[$];

  task automatic add(input int k, input longint when);
    int s = meas_stream[k];
    sums[s][0] += longint'($signed(meas_si[k]));
    sums[s][1] += longint'($signed(meas_sq[k]));
    sums[s][2] += longint'(meas_p[k]);
    sums[s][3] += longint'(meas_e[k]);
    sums[s][4] += longint'(meas_w[k]);
    sums[s][5] += longint'($signed(meas_mmi[k]));
    sums[s][6] += longint'($signed(meas_mmq[k]));
    sums[s][7] += longint'(meas_lm[k]);
    sums[s][8] += longint'($signed(meas_mpi[k]));
    sums[s][9] += longint'($signed(meas_mpq[k]));
    sums[s][10] += longint'(meas_lp[k]);
    if (meas_last[k]) begin
      expected.push_back('{s, meas_par[k], meas_restart[k], sums[s], when});
      sums[s] = '{default: 0};
    end
  endtask

  task automatic clear_all();
    for (int s = 0; s < STREAMS; s++) sums[s] = '{default: 0};
  endtask

  // A signed or unsigned contribution of the given width, often at its extremes so that every
  // carry into the upper bits is used, extended to the port as the front end drives it.
  function automatic longint draw(input int bits, input bit is_signed, input bit extreme);
    longint high = is_signed ? (longint'(1) << (bits - 1)) - 1 : (longint'(1) << bits) - 1;
    longint low = is_signed ? -high : 0;
    int     dice = $urandom_range(0, 9);
    if (extreme) return $urandom_range(0, 3) == 0 && is_signed ? low : high;
    if (dice == 0) return high;
    if (dice == 1) return low;
    return low + longint'($urandom) % (high - low + 1);
  endfunction

  task automatic drive_slot(input int k, input int s);
    bit extreme = maximal[s];
    meas_stream[k] <= 3'(s);
    meas_par[k] <= parity[s];
    meas_restart[k] <= restart[s];
    meas_si[k] <= 32'(draw(PART_S, 1'b1, extreme));
    meas_sq[k] <= 32'(draw(PART_S, 1'b1, extreme));
    meas_p[k] <= 30'(draw(PART_P, 1'b0, extreme));
    meas_e[k] <= 32'(draw(PART_E, 1'b0, extreme));
    meas_w[k] <= extreme ? 4'd15 : 4'($urandom);
    meas_mmi[k] <= 32'(draw(PART_M, 1'b1, extreme));
    meas_mmq[k] <= 32'(draw(PART_M, 1'b1, extreme));
    meas_lm[k] <= 30'(draw(PART_P, 1'b0, extreme));
    meas_mpi[k] <= 32'(draw(PART_M, 1'b1, extreme));
    meas_mpq[k] <= 32'(draw(PART_M, 1'b1, extreme));
    meas_lp[k] <= 30'(draw(PART_P, 1'b0, extreme));
    count[s]++;
    // A symbol ends after its length, but no sooner than the specification allows after the
    // stream's last end, because the hand-off queues are sized by that spacing.
    meas_last[k] <= 1'b0;
    if (count[s] >= length[s] && cycle + 1 - ended[s] >= SPACING) begin
      meas_last[k] <= 1'b1;
      if (maximal[s]) full_sums++;
      count[s] = 0;
      ended[s] = cycle + 1;
      parity[s] = !parity[s];
      restart[s] = $urandom_range(0, 3) == 0;
      maximal[s] = 1'b0;
      length[s] = $urandom_range(4, 400);
    end
  endtask

  bit        flood;
  int        ending[$];
  bit        aborts;
  bit        quiet = 1'b1;
  int        first_stream;
  expected_t want;
  sums_t     got;
  int        found;

  always @(posedge clk) begin
    if (!rst) begin
      // the reference sees what the accumulators see this cycle
      for (int k = 0; k < SLOTS; k++) begin
        if (meas_valid[k]) add(k, cycle);
      end
      if (meas_valid == 2'b11 && meas_stream[0] == meas_stream[1]) begin
        if (meas_last[0]) restarted++;
        else merged++;
      end
      if (meas_valid == 2'b11 && meas_last == 2'b11) double_ends++;
      if (meas_abort) clear_all();
      if (dut.count0 > deepest0) deepest0 = dut.count0;
      if (dut.count1 > deepest1) deepest1 = dut.count1;

      if (ho_valid && ho_ready) begin
        // The queues of the two slots may hand off in either order, so the entry is matched
        // by its stream.
        found = -1;
        foreach (expected[j]) begin
          if (found < 0 && expected[j].stream == int'(ho.stream)) found = j;
        end
        if (found < 0) begin
          fail($sformatf("unexpected hand-off of stream %0d", ho.stream));
        end else begin
          want = expected[found];
          expected.delete(found);
          handed++;
          got = unpack(ho);
          if (ho.par !== want.par) fail($sformatf("stream %0d hand-off parity %b", ho.stream, ho.par));
          if (ho.restart !== want.restart) fail($sformatf("stream %0d hand-off restart %b", ho.stream, ho.restart));
          if (got != want.sums) fail($sformatf("stream %0d hand-off %p, expected %p", ho.stream, got, want.sums));
          if (!fits(want.sums[0], ACC_S, 1) || !fits(want.sums[1], ACC_S, 1) || !fits(want.sums[2], ACC_P, 0) ||
              !fits(want.sums[3], ACC_E, 0) || !fits(want.sums[4], ACC_W, 0) || !fits(want.sums[5], ACC_M, 1) ||
              !fits(want.sums[6], ACC_M, 1) || !fits(want.sums[7], ACC_P, 0) || !fits(want.sums[8], ACC_M, 1) ||
              !fits(want.sums[9], ACC_M, 1) || !fits(want.sums[10], ACC_P, 0))
            fail($sformatf("stream %0d sums %p exceed the widths of stats_t", ho.stream, want.sums));
          if (cycle - want.cycle < latency_low) latency_low = int'(cycle - want.cycle);
        end
      end

      // next cycle
      meas_valid <= '0;
      meas_abort <= 1'b0;
      if (ending.size() > 0) begin
        for (int k = 0; k < SLOTS; k++) begin
          first_stream = ending.pop_front();
          count[first_stream] = length[first_stream];
          drive_slot(k, first_stream);
        end
        meas_valid <= 2'b11;
      end else if (!quiet && $urandom_range(0, 99) < 85) begin
        first_stream = $urandom_range(0, STREAMS - 1);
        drive_slot(0, first_stream);
        meas_valid <= 2'b01;
        if ($urandom_range(0, 99) < 70) begin
          drive_slot(1, $urandom_range(0, 2) == 0 ? first_stream : $urandom_range(0, STREAMS - 1));
          meas_valid <= 2'b11;
        end
      end else if (!quiet && aborts && $urandom_range(0, 199) == 0) begin
        meas_abort <= 1'b1;
        for (int s = 0; s < STREAMS; s++) count[s] = 0;
      end
      // the tracker takes an entry every cycle
      ho_ready <= !flood;
    end
  end

  // Eight last tones in four cycles, the deepest the queues can get. The driver takes the
  // streams two per cycle.
  task automatic end_all();
    int order[STREAMS];
    quiet = 1'b1;
    repeat (SPACING) @(posedge clk);
    for (int s = 0; s < STREAMS; s++) order[s] = s;
    order.shuffle();
    foreach (order[s]) ending.push_back(order[s]);
    repeat (20) @(posedge clk);
  endtask

  initial begin
    flood = $test$plusargs("flood");
    for (int s = 0; s < STREAMS; s++) begin
      length[s] = $urandom_range(4, 400);
      count[s] = 0;
      parity[s] = 1'b0;
      restart[s] = 1'b0;
      ended[s] = -SPACING;
      maximal[s] = 1'b0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    for (int round = 0; round < 20; round++) begin
      // Even rounds have no aborts and one stream of 4,000 tones at the largest contributions.
      aborts = round % 2 == 1;
      cfg_init <= 1'b1;
      clear_all();
      for (int s = 0; s < STREAMS; s++) begin
        count[s] = 0;
        maximal[s] = !aborts && s == round % STREAMS;
        length[s] = maximal[s] ? N_MAX : $urandom_range(4, 400);
      end
      @(posedge clk);
      cfg_init <= 1'b0;
      quiet = 1'b0;
      repeat (30000) @(posedge clk);
      quiet = 1'b1;
      repeat (20) @(posedge clk);
      end_all();
      if (busy) fail("busy after the traffic stopped");
    end
    if (expected.size() != 0) fail($sformatf("%0d hand-offs never came", expected.size()));
    $display("%0d hand-offs, %0d merged pairs, %0d restarts in slot 1, %0d double ends, %0d symbols of 4,000 tones at the maximum",
             handed, merged, restarted, double_ends, full_sums);
    $display("queue depth up to %0d for slot 0 and %0d for slot 1", deepest0, deepest1);
    $display("latency from the accumulator input to the hand-off: %0d cycles", latency_low);
    if (merged == 0 || restarted == 0 || double_ends == 0 || full_sums == 0 || deepest0 < 2 || deepest1 < 3)
      fail("a case was not reached");
    if (latency_low != 2) fail($sformatf("shortest hand-off latency %0d cycles, expected 2", latency_low));
    if (errors != 0) $fatal(1, "pnt_accum_tb failed with %0d errors", errors);
    $display("UNIT PASS pnt_accum");
    $finish;
  end

endmodule
