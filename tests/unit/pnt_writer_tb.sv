// Unit test of pnt_writer: random tone traffic against a model of the ring and the drain
`timescale 1ps / 1ps
module pnt_writer_tb;
  import pnt_pkg::*;

  typedef enum int {ORDER_BIN, ORDER_STREAM, ORDER_RANDOM} order_t;
  typedef enum int {DRAIN_PACED, DRAIN_FAST, DRAIN_SLOW, DRAIN_HOLD, DRAIN_EDGE} drain_t;
  typedef enum int {END_NORMAL, END_ABORT, END_RESET} ending_t;

  logic                               clk = 1'b0;
  logic                               rst = 1'b1;
  cfg_t                               cfg;
  logic                               cfg_init = 1'b0;
  logic                               slot_phase = 1'b0;
  tone_t [SLOTS-1:0]                  tone;
  logic                               abort = 1'b0;
  logic                               wr_stall;
  logic [STREAMS-1:0]                 wr_en;
  logic [STREAMS-1:0][8:0]            wr_word;
  logic [STREAMS-1:0][WORD_BITS-1:0]  wr_data;
  logic [STREAMS-1:0][1:0]            wr_claim;
  logic                               sym_valid;
  logic [2:0]                         sym_stream;
  logic                               sym_par;
  logic [9:0]                         sym_base;
  logic [STREAMS-1:0][9:0]            rd_ptr;
  logic [STREAMS-1:0]                 sym_drained;
  logic                               busy;

  pnt_writer dut (.*);

  initial begin
    forever #347 clk = !clk;
  end

  // results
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

  // segment settings
  int      tones_per_symbol;
  int      words_per_symbol;
  order_t  order;
  drain_t  drain_mode;
  int      stall_rule;
  int      send_percent;
  int      symbols_per_stream;
  ending_t ending;
  int      end_cycle;
  int      edge_hold;
  bit      expect_no_stall;
  bit      sending;

  // model state
  int                    cycle = 0;
  int                    position[STREAMS];
  int                    symbol[STREAMS];
  logic [WORD_BITS-1:0]  building[STREAMS];
  // Keyed by stream and index, because arrays of queues are not simulated reliably.
  logic [WORD_BITS-1:0]  history[int];
  int                    history_size[STREAMS];
  int                    next_write[STREAMS];
  int                    announced[STREAMS];
  int                    drained_count[STREAMS];
  int                    last_tone_cycle[int];
  int                    drain_done[STREAMS];
  int                    hold_until[STREAMS];
  bit                    hold_armed[STREAMS];
  int                    edge_offset[STREAMS];
  logic [WORD_BITS-1:0]  ring[STREAMS][RING_WORDS];
  int                    current_stream;
  int                    cursor;
  int                    freeze_until;
  int                    abort_countdown;
  int                    last_emission;
  bit                    stall_one_back;
  bit                    stall_two_back;
  bit                    busy_before;
  bit                    hold_due[STREAMS];
  logic [WORD_BITS-1:0]  hold_word[STREAMS];

  // statistics
  int  words_written = 0;
  int  symbols_announced = 0;
  int  tones_sent = 0;
  int  stall_cycles = 0;
  int  latency_low = 1000000;
  int  latency_high = 0;
  int  workload_latency_high = 0;
  int  segments_run = 0;

  // drain position at which the next symbol's writes reach the ring limit, mostly at its
  // second last word
  function automatic int edge_limit();
    int before_end;
    before_end = ($urandom_range(1) == 1) ? 2 : $urandom_range(4, 1);
    return 2 * words_per_symbol - RING_WORDS - before_end;
  endfunction

  function automatic int key(int s, int index);
    return s * 65536 + index;
  endfunction

  // a stream whose last two words, both complete, are still held by the writer
  function automatic bit complete_in_staging();
    for (int s = 0; s < STREAMS; s++) begin
      if (symbol[s] > 0 && last_tone_cycle[key(s, symbol[s] - 1)] < cycle - 4 && next_write[s] == symbol[s] * words_per_symbol - 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit active(int s);
    return symbol[s] < symbols_per_stream;
  endfunction

  function automatic int any_active();
    for (int s = 0; s < STREAMS; s++) begin
      if (active(s)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int random_active();
    int start;
    start = $urandom_range(STREAMS - 1);
    for (int step = 0; step < STREAMS; step++) begin
      if (active((start + step) % STREAMS)) begin
        return (start + step) % STREAMS;
      end
    end
    return -1;
  endfunction

  function automatic int choose_stream();
    int s;
    case (order)
      ORDER_BIN: begin
        for (int step = 0; step < STREAMS; step++) begin
          s = (cursor + step) % STREAMS;
          if (active(s)) begin
            cursor = (s + 1) % STREAMS;
            return s;
          end
        end
        return -1;
      end
      ORDER_STREAM: begin
        if (current_stream < 0 || !active(current_stream)) begin
          current_stream = random_active();
        end
        return current_stream;
      end
      default: begin
        return random_active();
      end
    endcase
  endfunction

  // one tone of stream s, recorded in the stream's word history
  function automatic tone_t make_tone(int s);
    tone_t value;
    int field;
    value = tone_t'({$urandom, $urandom});
    value.valid = 1'b1;
    value.stream = 3'(s);
    value.pos = 12'(position[s]);
    value.last = position[s] == tones_per_symbol - 1;
    value.par = symbol[s][0];
    field = position[s] % 8;
    building[s][32 * field +: 32] = {value.weight, value.q, value.i};
    if (field == 7 || value.last) begin
      history[key(s, history_size[s])] = building[s];
      history_size[s]++;
      building[s] = '0;
    end
    if (value.last) begin
      last_tone_cycle[key(s, symbol[s])] = cycle;
      symbol[s]++;
      position[s] = 0;
      if (order == ORDER_STREAM && $urandom_range(1) == 0) begin
        current_stream = -1;
      end
    end else begin
      position[s]++;
    end
    tones_sent++;
    return value;
  endfunction

  // ingress: emits only while wr_stall allowed it, as the stall rule of the segment reads it
  task automatic drive_tones();
    tone_t [SLOTS-1:0] next;
    bit allowed;
    int s;
    int first;
    next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      next[slot] = tone_t'({$urandom, $urandom});
      next[slot].valid = 1'b0;
    end
    case (stall_rule)
      0: allowed = !stall_two_back;
      1: allowed = !stall_one_back;
      default: allowed = !stall_one_back && !stall_two_back;
    endcase
    abort <= 1'b0;
    if (sending && ending == END_ABORT && (cycle == end_cycle || complete_in_staging())) begin
      sending = 1'b0;
      abort <= 1'b1;
      abort_countdown = 3;
      for (int stream = 0; stream < STREAMS; stream++) begin
        position[stream] = 0;
        building[stream] = '0;
      end
    end else if (sending && allowed && $urandom_range(99) < send_percent) begin
      // now and then a lone tone in slot 1, behind an idle slot 0 that still holds a tone
      first = ($urandom_range(15) == 0) ? 1 : 0;
      for (int slot = first; slot < SLOTS; slot++) begin
        s = choose_stream();
        if (s >= 0) begin
          next[slot] = make_tone(s);
          last_emission = cycle;
        end
      end
      if (first == 1) begin
        next[0].stream = next[1].stream;
        next[0].pos = 12'(7);
        next[0].last = 1'b1;
      end
    end
    if (sending && !any_active()) begin
      sending = 1'b0;
    end
    tone <= next;
  endtask

  // drain: walks each announced symbol and checks every word it passes in the ring
  // The edge mode stops where the next symbol's writes reach the ring limit a few words
  // before their symbol ends, and goes on soon after the writer gets there.
  task automatic drive_drain();
    int step;
    int word;
    int limit;
    bit pulse;
    for (int s = 0; s < STREAMS; s++) begin
      pulse = 1'b0;
      if (announced[s] > drained_count[s] && cycle >= freeze_until && cycle >= hold_until[s]) begin
        case (drain_mode)
          DRAIN_PACED: step = ($urandom_range(63) < 3) ? 1 : 0;
          DRAIN_FAST: step = ($urandom_range(1) == 1) ? $urandom_range(16, 1) : 0;
          DRAIN_SLOW: step = ($urandom_range(49) == 0) ? $urandom_range(16, 1) : 0;
          default: step = ($urandom_range(1) == 1) ? $urandom_range(16, 1) : 0;
        endcase
        if (drain_mode == DRAIN_EDGE && edge_offset[s] >= drain_done[s]) begin
          limit = drained_count[s] * words_per_symbol + edge_offset[s] + RING_WORDS;
          if (drain_done[s] + step > edge_offset[s]) begin
            step = edge_offset[s] - drain_done[s];
          end
          if (drain_done[s] == edge_offset[s]) begin
            if (next_write[s] >= limit - 1 || (!sending && next_write[s] >= history_size[s])) begin
              edge_offset[s] = -1;
              hold_until[s] = cycle + $urandom_range(edge_hold);
            end
          end
        end
        if (step >= words_per_symbol - drain_done[s]) begin
          step = words_per_symbol - drain_done[s];
          if (drain_mode == DRAIN_HOLD && !hold_armed[s]) begin
            hold_armed[s] = 1'b1;
            hold_until[s] = cycle + $urandom_range(3000);
            step = 0;
          end
        end
        for (int index = 0; index < step; index++) begin
          word = drained_count[s] * words_per_symbol + drain_done[s] + index;
          check(ring[s][word % RING_WORDS] == history[key(s, word)], $sformatf("stream %0d word %0d changed before it was drained", s, word));
        end
        drain_done[s] += step;
        if (drain_done[s] == words_per_symbol) begin
          pulse = 1'b1;
          drained_count[s]++;
          drain_done[s] = 0;
          hold_armed[s] = 1'b0;
          edge_offset[s] = edge_limit();
        end
      end
      sym_drained[s] <= pulse;
      if (announced[s] > drained_count[s]) begin
        rd_ptr[s] <= 10'(drained_count[s] * words_per_symbol + drain_done[s]);
      end else begin
        rd_ptr[s] <= 10'(announced[s] * words_per_symbol);
      end
    end
    if (drain_mode == DRAIN_SLOW && cycle >= freeze_until && $urandom_range(4999) == 0) begin
      freeze_until = cycle + $urandom_range(3000, 500);
    end
  endtask

  // the current cycle
  task automatic monitor();
    int k;
    int s;
    int n;
    int latency;

    // the buffer takes the word in the cycle after wr_en
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (hold_due[stream] && !rst) begin
        check(wr_data[stream] == hold_word[stream], $sformatf("stream %0d word %0d data %h in the cycle after its write, expected %h", stream, next_write[stream] - 1, wr_data[stream], hold_word[stream]));
      end
      hold_due[stream] = wr_en[stream] && !rst && next_write[stream] < history_size[stream];
      hold_word[stream] = history[key(stream, next_write[stream])];
    end

    for (int stream = 0; stream < STREAMS; stream++) begin
      if (wr_en[stream] && !rst) begin
        k = next_write[stream];
        check(!slot_phase, $sformatf("stream %0d writes in a read slot", stream));
        check(k < history_size[stream], $sformatf("stream %0d writes word %0d before it is complete", stream, k));
        if (k < history_size[stream]) begin
          check(wr_word[stream] == 9'(k % RING_WORDS), $sformatf("stream %0d word %0d at address %0d", stream, k, wr_word[stream]));
        end
        check(10'(k - int'(rd_ptr[stream])) < 10'd512, $sformatf("stream %0d word %0d passes the drain at %0d", stream, k, rd_ptr[stream]));
        check(drained_count[stream] >= k / words_per_symbol - 1, $sformatf("stream %0d writes symbol %0d with %0d drained", stream, k / words_per_symbol, drained_count[stream]));
        ring[stream][k % RING_WORDS] = (k < history_size[stream]) ? history[key(stream, k)] : wr_data[stream];
        next_write[stream]++;
        words_written++;
        check(busy_before || last_emission >= cycle - 4, "write while the writer was idle");
      end
    end

    if (sym_valid && !rst) begin
      s = sym_stream;
      n = announced[s];
      check(n < symbol[s], $sformatf("stream %0d announces symbol %0d before its last tone", s, n));
      check(sym_par == n[0], $sformatf("stream %0d symbol %0d parity", s, n));
      check(sym_base == 10'(n * words_per_symbol), $sformatf("stream %0d symbol %0d base %0d", s, n, sym_base));
      check(next_write[s] >= (n + 1) * words_per_symbol, $sformatf("stream %0d symbol %0d announced before its last word", s, n));
      if (n < symbol[s]) begin
        latency = cycle - last_tone_cycle[key(s, n)];
        latency_low = (latency < latency_low) ? latency : latency_low;
        latency_high = (latency > latency_high) ? latency : latency_high;
        if (expect_no_stall) begin
          workload_latency_high = (latency > workload_latency_high) ? latency : workload_latency_high;
        end
      end
      announced[s]++;
      symbols_announced++;
    end

    if (wr_stall && !rst) begin
      stall_cycles++;
      check(!expect_no_stall, "the writer stalls under the plain workload");
    end

    stall_two_back = stall_one_back;
    stall_one_back = wr_stall;
    busy_before = busy;

    if (abort_countdown > 0) begin
      abort_countdown--;
      if (abort_countdown == 0) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          history_size[stream] = symbol[stream] * words_per_symbol;
          if (next_write[stream] > history_size[stream]) begin
            next_write[stream] = history_size[stream];
          end
        end
      end
    end
  endtask

  // staging words that took their next occupant's first tones in their own write cycle
  int reused_in_write = 0;

  for (genvar s = 0; s < STREAMS; s++) begin : g_reuse
    always @(posedge clk) begin
      for (int word = 0; word < 2; word++) begin
        if (!rst && dut.g_stream[s].written[word] && !dut.g_stream[s].through[word] && dut.g_stream[s].load[word] != '0) begin
          reused_in_write++;
        end
      end
    end
  end

  // checks at the falling edge, stimulus just after the rising edge
  task automatic step();
    @(negedge clk);
    monitor();
    @(posedge clk);
    #1;
    cycle++;
    slot_phase <= rst ? 1'b0 : !slot_phase;
    drive_tones();
    drive_drain();
  endtask

  task automatic clear_model();
    for (int s = 0; s < STREAMS; s++) begin
      position[s] = 0;
      symbol[s] = 0;
      building[s] = '0;
      history_size[s] = 0;
      next_write[s] = 0;
      announced[s] = 0;
      drained_count[s] = 0;
      drain_done[s] = 0;
      hold_until[s] = 0;
      hold_armed[s] = 1'b0;
      edge_offset[s] = edge_limit();
    end
    history.delete();
    last_tone_cycle.delete();
    current_stream = -1;
    cursor = 0;
    freeze_until = 0;
    abort_countdown = 0;
  endtask

  function automatic bit settled();
    for (int s = 0; s < STREAMS; s++) begin
      if (announced[s] != symbol[s] || drained_count[s] != announced[s] || next_write[s] != history_size[s]) begin
        return 1'b0;
      end
    end
    return abort_countdown == 0;
  endfunction

  // one enable period: configure, send, end and wait until everything is drained
  task automatic run_segment(int kind);
    int deadline;
    int rule_n;
    cfg_t setting;
    segments_run++;
    case (kind)
      0: begin
        tones_per_symbol = 3984;
        order = ORDER_BIN;
        drain_mode = DRAIN_PACED;
        send_percent = 100;
        symbols_per_stream = 3;
        ending = END_NORMAL;
        stall_rule = 0;
      end
      1: begin
        tones_per_symbol = 1025;
        order = ORDER_STREAM;
        drain_mode = DRAIN_SLOW;
        send_percent = 100;
        symbols_per_stream = 4;
        ending = END_NORMAL;
        stall_rule = 0;
      end
      2: begin
        tones_per_symbol = 4000;
        order = ORDER_RANDOM;
        drain_mode = DRAIN_SLOW;
        send_percent = 100;
        symbols_per_stream = 3;
        ending = END_NORMAL;
        stall_rule = 0;
      end
      3: begin
        tones_per_symbol = 1026;
        order = ORDER_STREAM;
        drain_mode = DRAIN_HOLD;
        send_percent = 100;
        symbols_per_stream = 5;
        ending = END_ABORT;
        stall_rule = 0;
      end
      4: begin
        tones_per_symbol = 3993;
        order = ORDER_STREAM;
        drain_mode = DRAIN_EDGE;
        send_percent = 100;
        symbols_per_stream = 6;
        ending = END_NORMAL;
        stall_rule = 0;
      end
      5: begin
        tones_per_symbol = 3994;
        order = ORDER_STREAM;
        drain_mode = DRAIN_EDGE;
        send_percent = 100;
        symbols_per_stream = 6;
        ending = END_NORMAL;
        stall_rule = 0;
      end
      6: begin
        tones_per_symbol = 3993;
        order = ORDER_STREAM;
        drain_mode = DRAIN_EDGE;
        send_percent = 100;
        symbols_per_stream = 6;
        ending = END_ABORT;
        stall_rule = 0;
      end
      default: begin
        rule_n = $urandom_range(9);
        if (rule_n < 3) begin
          tones_per_symbol = 1024 + $urandom_range(15);
        end else if (rule_n < 5) begin
          tones_per_symbol = 4000 - $urandom_range(15);
        end else begin
          tones_per_symbol = $urandom_range(4000, 1024);
        end
        order = order_t'($urandom_range(2));
        drain_mode = drain_t'($urandom_range(4));
        send_percent = ($urandom_range(1) == 0) ? 100 : $urandom_range(100, 30);
        symbols_per_stream = $urandom_range(4, 2);
        ending = ending_t'($urandom_range(2));
        stall_rule = $urandom_range(2);
      end
    endcase
    words_per_symbol = (tones_per_symbol + 7) / 8;
    expect_no_stall = kind == 0;
    edge_hold = (kind == 6) ? 300 : 60;

    // configure while idle, then the enable pulse
    setting = cfg_t'('0);
    setting.enable = 1'b1;
    setting.n = 13'(tones_per_symbol);
    setting.wps = 9'(words_per_symbol);
    cfg <= setting;
    step();
    clear_model();
    cfg_init <= 1'b1;
    step();
    cfg_init <= 1'b0;
    sending = 1'b1;
    end_cycle = cycle + $urandom_range(30000, 200);

    // traffic
    deadline = cycle + 4000000;
    while (sending && cycle < deadline) begin
      if (ending == END_RESET && cycle == end_cycle) begin
        break;
      end
      step();
    end

    if (ending == END_RESET && sending) begin
      // a core reset in mid-traffic, then the next segment starts at once
      sending = 1'b0;
      rst <= 1'b1;
      repeat ($urandom_range(3, 1)) step();
      rst <= 1'b0;
      clear_model();
      return;
    end

    // let everything drain
    while (!(settled() && !busy) && cycle < deadline) begin
      step();
    end
    check(cycle < deadline, $sformatf("segment %0d did not settle", segments_run));
    repeat (4) step();
    check(!busy && !wr_stall, "writer idle with nothing to drain");
    for (int s = 0; s < STREAMS; s++) begin
      check(announced[s] == symbol[s], $sformatf("stream %0d announced %0d of %0d symbols", s, announced[s], symbol[s]));
    end
  endtask

  initial begin
    int segments;
    if (!$value$plusargs("segments=%d", segments)) begin
      segments = 16;
    end
    cfg = cfg_t'('0);
    tone = '0;
    rd_ptr = '0;
    sym_drained = '0;
    clear_model();
    sending = 1'b0;
    symbols_per_stream = 0;
    repeat (4) step();
    rst <= 1'b0;
    step();

    for (int kind = 0; kind < segments; kind++) begin
      run_segment(kind);
    end

    $display("pnt_writer_tb: %0d segments, %0d cycles, %0d tones, %0d words, %0d symbols, %0d stall cycles", segments_run, cycle, tones_sent, words_written, symbols_announced, stall_cycles);
    $display("pnt_writer_tb: last tone to sym_valid %0d to %0d cycles, %0d at most in the plain workload", latency_low, latency_high, workload_latency_high);
    $display("pnt_writer_tb: %0d words took new tones in their write cycle", reused_in_write);
    $display("pnt_writer_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_writer_tb failed");
    end
    $finish;
  end

endmodule
