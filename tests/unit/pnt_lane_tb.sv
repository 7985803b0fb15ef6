// Unit test of pnt_lane: three-tap correction against a reference written from the specification
`timescale 1ps / 1ps
module pnt_lane_tb;
  import pnt_pkg::*;

  localparam int MAX_RUNS  = 1200;
  localparam int MAX_TONES = 128;
  localparam int WATCHDOG  = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  initial begin
    forever #347 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane
  logic              ready = 1'b0;
  logic [15:0][95:0] coef_table;
  logic              coef_load = 1'b0;
  logic [3:0]        coef_index = '0;
  logic              rd_valid = 1'b0;
  logic [255:0]      rd_data = '0;
  logic              land_word = 1'b0;
  logic              land_prev = 1'b0;
  logic              land_next = 1'b0;
  logic              land_set = 1'b0;
  logic              cmd_valid = 1'b0;
  logic [7:0]        cmd_tone = '0;
  logic              cmd_pop = 1'b0;
  logic              cmd_first = 1'b0;
  logic              cmd_last = 1'b0;
  logic              cmd_adj_prev = 1'b0;
  logic              cmd_adj_next = 1'b0;
  logic              cmd_set = 1'b0;
  logic [2:0]        cmd_stream = '0;
  logic [11:0]       cmd_bin = '0;
  logic              out_valid;
  logic [13:0]       out_i;
  logic [13:0]       out_q;
  logic [3:0]        out_weight;
  logic [2:0]        out_stream;
  logic [11:0]       out_bin;
  logic              busy;

  pnt_lane u_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .ready        (ready),
    .coef_table   (coef_table),
    .coef_load    (coef_load),
    .coef_index   (coef_index),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .land_word    (land_word),
    .land_prev    (land_prev),
    .land_next    (land_next),
    .land_set     (land_set),
    .cmd_valid    (cmd_valid),
    .cmd_tone     (cmd_tone),
    .cmd_pop      (cmd_pop),
    .cmd_first    (cmd_first),
    .cmd_last     (cmd_last),
    .cmd_adj_prev (cmd_adj_prev),
    .cmd_adj_next (cmd_adj_next),
    .cmd_set      (cmd_set),
    .cmd_stream   (cmd_stream),
    .cmd_bin      (cmd_bin),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_weight   (out_weight),
    .out_stream   (out_stream),
    .out_bin      (out_bin),
    .busy         (busy)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // reference, from the specification
  function automatic longint rnd14(input longint value);
    return (value + 8192 - ((value < 0) ? 1 : 0)) >>> 14;
  endfunction

  function automatic int sat14(input longint value);
    return (value > 8191) ? 8191 : (value < -8192) ? -8192 : int'(value);
  endfunction

  function automatic longint real_part(input logic [31:0] c, input logic [31:0] x);
    return longint'($signed(c[15:0])) * longint'($signed(x[13:0]))
         - longint'($signed(c[31:16])) * longint'($signed(x[27:14]));
  endfunction

  function automatic longint imag_part(input logic [31:0] c, input logic [31:0] x);
    return longint'($signed(c[15:0])) * longint'($signed(x[27:14]))
         + longint'($signed(c[31:16])) * longint'($signed(x[13:0]));
  endfunction

  function automatic logic [32:0] reference(input logic [95:0] c, input logic [31:0] center,
                                            input logic [31:0] left, input logic [31:0] right,
                                            input bit use_left, input bit use_right);
    longint z_i;
    longint z_q;
    if (center[31:28] == 4'd0) begin
      return {1'b1, 32'd0};
    end
    z_i = real_part(c[31:0], center);
    z_q = imag_part(c[31:0], center);
    if (use_left && left[31:28] != 4'd0) begin
      z_i += real_part(c[63:32], left);
      z_q += imag_part(c[63:32], left);
    end
    if (use_right && right[31:28] != 4'd0) begin
      z_i += real_part(c[95:64], right);
      z_q += imag_part(c[95:64], right);
    end
    return {1'b1, center[31:28], 14'(sat14(rnd14(z_q))), 14'(sat14(rnd14(z_i)))};
  endfunction

  // runs
  int          run_count = 0;
  int          run_words [MAX_RUNS];
  int          run_tones [MAX_RUNS];
  bit          run_prev [MAX_RUNS];
  bit          run_next [MAX_RUNS];
  int          run_index [MAX_RUNS];
  logic [95:0] run_coef [MAX_RUNS];
  logic [2:0]  run_stream [MAX_RUNS];
  logic [31:0] run_tone [MAX_RUNS][-1:MAX_TONES];
  bit          run_adj_prev [MAX_RUNS][MAX_TONES];
  bit          run_adj_next [MAX_RUNS][MAX_TONES];
  int          zero_percent = 10;

  function automatic logic [31:0] random_tone();
    logic [13:0] i;
    logic [13:0] q;
    i = ($urandom_range(7) == 0) ? 14'h2000 : ($urandom_range(7) == 0) ? 14'h1fff : 14'($urandom);
    q = ($urandom_range(7) == 0) ? 14'h2000 : ($urandom_range(7) == 0) ? 14'h1fff : 14'($urandom);
    return {($urandom_range(99) < zero_percent) ? 4'd0 : 4'($urandom_range(15, 1)), q, i};
  endfunction

  function automatic logic [15:0] random_coefficient();
    case ($urandom_range(9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(int'($urandom_range(64)) - 32);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void add_random_run(input int words);
    int r;
    r = run_count;
    run_count++;
    run_words[r] = words;
    run_tones[r] = ($urandom_range(3) == 0) ? 8 * (words - 1) + int'($urandom_range(8, 1)) : 8 * words;
    run_prev[r] = ($urandom_range(4) != 0);
    run_next[r] = (run_tones[r] == 8 * words) && ($urandom_range(4) != 0);
    run_index[r] = $urandom_range(15);
    run_coef[r] = {random_coefficient(), random_coefficient(), random_coefficient(),
                   random_coefficient(), random_coefficient(), random_coefficient()};
    run_stream[r] = 3'($urandom);
    for (int p = -1; p <= 8 * words; p++) begin
      run_tone[r][p] = random_tone();
    end
    for (int p = 0; p < run_tones[r]; p++) begin
      run_adj_prev[r][p] = ($urandom_range(9) != 0) && (p > 0 || run_prev[r]);
      run_adj_next[r][p] = ($urandom_range(9) != 0) && (p < run_tones[r] - 1 || run_next[r]);
    end
  endfunction

  // Ties of RND: C0 = (k, 0) with x = odd multiples of 2^13 / k, and the saturation
  // corners, each as a one-word run with neighbours off or on.
  function automatic void add_directed_runs();
    int r;
    int values [8] = '{4096, -4096, 8191, -8192, 1, -1, 8192 / 3, -8192 / 3};
    for (int k = 0; k < 4; k++) begin
      r = run_count;
      run_count++;
      run_words[r] = 1;
      run_tones[r] = 8;
      run_prev[r] = 1'b1;
      run_next[r] = 1'b1;
      run_index[r] = k;
      run_stream[r] = 3'(k);
      case (k)
        0: run_coef[r] = {32'd0, 32'd0, 16'd0, 16'd2};
        1: run_coef[r] = {32'd0, 32'd0, 16'd0, 16'd6};
        2: run_coef[r] = {16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000};
        default: run_coef[r] = {16'h7fff, 16'h8000, 16'h7fff, 16'h8000, 16'h7fff, 16'h8000};
      endcase
      for (int p = -1; p <= 8; p++) begin
        automatic int v = values[(p + 8) % 8];
        run_tone[r][p] = (k >= 2) ? {4'd15, (p % 2 == 0) ? 14'h2000 : 14'h1fff, 14'h2000}
                                  : {4'(1 + (p + 1) % 15), 14'(v), 14'(v)};
      end
      for (int p = 0; p < 8; p++) begin
        run_adj_prev[r][p] = (k >= 2);
        run_adj_next[r][p] = (k >= 2);
      end
    end
  endfunction

  // bench drain: landings, coefficient loads and tone commands
  int land_run = 0;
  int land_item = 0;
  int landed_words = 0;
  int landed_of [MAX_RUNS];
  bit prev_landed [MAX_RUNS];
  bit next_landed [MAX_RUNS];
  int issue_run = 0;
  int issue_tone = 0;
  int consumed_runs = 0;
  logic cmd_final = 1'b0;
  int load_run = 0;
  bit load_pending = 1'b0;
  bit load_done [MAX_RUNS];
  bit first_issued [MAX_RUNS];
  int bubble_percent = 20;
  int ready_percent = 70;
  logic [32:0] expect_queue [$];
  int outputs = 0;

  // Landing order per run: the word before, the words, the word after. A run's
  // carries wait until the run two before, which used the same set, has left the
  // window. The commands see a landing one edge after the lane has stored it.
  always @(posedge clk) begin
    rd_valid <= 1'b0;
    land_word <= 1'b0;
    land_prev <= 1'b0;
    land_next <= 1'b0;
    if (!rst && land_run < run_count && $urandom_range(3) != 0) begin
      automatic int r = land_run;
      automatic int items = run_words[r] + int'(run_prev[r]) + int'(run_next[r]);
      automatic bit is_prev = run_prev[r] && land_item == 0;
      automatic bit is_next = run_next[r] && land_item == items - 1;
      automatic int w = land_item - int'(run_prev[r]);
      automatic bit set_free = (r < 2) || (consumed_runs >= r - 1);
      if (is_prev && set_free) begin
        rd_valid <= 1'b1;
        land_prev <= 1'b1;
        land_set <= r[0];
        rd_data <= {run_tone[r][-1], {7{32'hffffffff}}};
        prev_landed[r] <= 1'b1;
        land_item++;
      end else if (is_next && set_free) begin
        rd_valid <= 1'b1;
        land_next <= 1'b1;
        land_set <= r[0];
        rd_data <= {{7{32'hffffffff}}, run_tone[r][8 * run_words[r]]};
        next_landed[r] <= 1'b1;
        land_item++;
      end else if (!is_prev && !is_next && landed_words < 3) begin
        automatic logic [255:0] word;
        for (int t = 0; t < 8; t++) begin
          word[32*t +: 32] = (8 * w + t < run_tones[r]) ? run_tone[r][8 * w + t] : 32'h5a5a5a5a;
        end
        rd_valid <= 1'b1;
        land_word <= 1'b1;
        rd_data <= word;
        landed_words++;
        landed_of[r] <= landed_of[r] + 1;
        land_item++;
      end
      if (land_item == items) begin
        land_run++;
        land_item = 0;
      end
    end
  end

  // Commands change only at edges that end a cycle with ready high, as the
  // drain's registers do, and the lane consumes them at those same edges.
  always @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      coef_load <= 1'b0;
    end else if (ready) begin
      if (cmd_valid && cmd_pop) begin
        landed_words--;
      end
      if (cmd_valid && cmd_final) begin
        consumed_runs++;
      end
      if (coef_load) begin
        load_pending = 1'b0;
        load_done[load_run] = 1'b1;
        load_run++;
      end

      // spare set for the next run, once the run before has copied its own
      coef_load <= 1'b0;
      if (!load_pending && load_run < run_count && (load_run == 0 || first_issued[load_run - 1])) begin
        coef_table[run_index[load_run]] <= run_coef[load_run];
        coef_index <= 4'(run_index[load_run]);
        coef_load <= 1'b1;
        load_pending = 1'b1;
      end

      cmd_valid <= 1'b0;
      if (issue_run < run_count && load_done[issue_run] && $urandom_range(99) >= bubble_percent) begin
        automatic int r = issue_run;
        automatic int p = issue_tone;
        automatic int w = p / 8;
        automatic int j = p % 8;
        automatic bit last_word = (w == run_words[r] - 1);
        automatic bit final_tone = (p == run_tones[r] - 1);
        automatic bit ok = (landed_of[r] > w);
        if (p == 0 && run_prev[r] && !prev_landed[r]) begin
          ok = 1'b0;
        end
        if (j == 7 && !last_word && landed_of[r] <= w + 1) begin
          ok = 1'b0;
        end
        if (j == 7 && last_word && run_next[r] && !next_landed[r]) begin
          ok = 1'b0;
        end
        if (ok) begin
          cmd_valid <= 1'b1;
          cmd_tone <= 8'(1 << j);
          cmd_pop <= (j == 7) || final_tone;
          cmd_first <= (w == 0);
          cmd_last <= last_word;
          cmd_adj_prev <= run_adj_prev[r][p];
          cmd_adj_next <= run_adj_next[r][p];
          cmd_set <= r[0];
          cmd_stream <= run_stream[r];
          cmd_bin <= 12'(p);
          cmd_final <= final_tone;
          expect_queue.push_back(reference(run_coef[r], run_tone[r][p], run_tone[r][p - 1],
                                           run_tone[r][p + 1], run_adj_prev[r][p], run_adj_next[r][p]));
          first_issued[r] = 1'b1;
          if (final_tone) begin
            issue_run++;
            issue_tone = 0;
          end else begin
            issue_tone++;
          end
        end
      end
    end
  end

  // outputs, taken at edges that end a cycle with ready high
  logic [31:0] last_out;
  logic        last_out_valid;
  logic        last_ready = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (!last_ready) begin
        check(out_valid == last_out_valid && (!out_valid || {out_weight, out_q, out_i} == last_out),
              "lane output moved in a stall");
      end
      if (ready && out_valid) begin
        automatic logic [32:0] want = expect_queue.pop_front();
        outputs++;
        check({1'b1, out_weight, out_q, out_i} == want,
              $sformatf("output %0d: got w%0d (%0d, %0d), expected w%0d (%0d, %0d)", outputs, out_weight,
                        $signed(out_i), $signed(out_q), want[31:28], $signed(want[13:0]), $signed(want[27:14])));
      end
    end
    last_out <= {out_weight, out_q, out_i};
    last_out_valid <= out_valid;
    last_ready <= ready;
  end

  // multiplier operands stay put for a weight-0 tone
  logic [83:0] operands_before;
  bit          zero_consumed;

  always @(posedge clk) begin
    automatic logic [83:0] operands = {u_lane.x0_i, u_lane.x0_q, u_lane.xm_i, u_lane.xm_q,
                                       u_lane.xp_i, u_lane.xp_q};
    if (!rst && zero_consumed) begin
      check(operands == operands_before, "operands changed for a weight-0 tone");
    end
    zero_consumed = ready && cmd_valid && !u_lane.center_live;
    operands_before = operands;
  end

  // A tone leaves exactly five moving cycles after its command: window, products,
  // sums by byte, exact sum, and rounding into the output register.
  localparam int STAGES = 5;
  int moves = 0;
  int command_moves [$];

  always @(posedge clk) begin
    if (!rst && ready) begin
      if (cmd_valid) begin
        command_moves.push_back(moves);
      end
      if (out_valid) begin
        automatic int taken = command_moves.pop_front();
        check(moves - taken == STAGES, $sformatf("tone left %0d moving cycles after its command", moves - taken));
      end
      moves++;
    end
  end

  // demapper ready
  always @(posedge clk) begin
    ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic run_all(input string phase);
    int quiet;
    quiet = 0;
    while (issue_run < run_count || expect_queue.size() > 0 || busy) begin
      automatic int seen = outputs;
      @(posedge clk);
      quiet = (outputs == seen) ? quiet + 1 : 0;
      if (quiet > WATCHDOG) begin
        check(1'b0, {phase, ": no progress"});
        return;
      end
    end
    check(1'b1, {phase, " complete"});
  endtask

  initial begin
    for (int r = 0; r < MAX_RUNS; r++) begin
      landed_of[r] = 0;
      prev_landed[r] = 1'b0;
      next_landed[r] = 1'b0;
      load_done[r] = 1'b0;
      first_issued[r] = 1'b0;
    end
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // directed: ties, saturation corners
    ready_percent = 100;
    bubble_percent = 0;
    add_directed_runs();
    run_all("directed");

    // random runs without stalls, then under random ready and bubbles
    for (int k = 0; k < 300; k++) begin
      add_random_run($urandom_range(16, 1));
    end
    run_all("random");
    ready_percent = 55;
    bubble_percent = 25;
    zero_percent = 30;
    for (int k = 0; k < 600; k++) begin
      add_random_run(($urandom_range(3) == 0) ? 1 : $urandom_range(16, 1));
    end
    run_all("stalls");

    $display("pnt_lane_tb: %0d tones checked", outputs);
    $display("pnt_lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_lane_tb failed");
    end
    $finish;
  end

endmodule
