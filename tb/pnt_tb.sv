`timescale 1ns/1ps

// Block-level testbench of pnt, driven by the case files of tests/cases and checked
// against the reference model, which runs beside the block
module pnt_tb;

  // limits of the specification
  localparam int LATENCY_LIMIT    = 36;
  localparam int LATENCY_TABLE    = 33;
  localparam int DRAIN_LANE_LIMIT = 32350;

  // bench capacity
  localparam int MAX_LANES        = 4;
  // the design's default LANES, which the bench may not override or read from the design
  localparam int DESIGN_LANES     = 2;
  localparam int MAX_TONES        = 1 << 18;
  localparam int MAX_LINES        = 4096;
  localparam int MAX_STREAM_TONES = 1 << 17;
  localparam int MAX_SYMBOLS      = 256;
  localparam int MAX_FAILURES     = 20;

  // APB clock, whose edges the saturation reads are timed from
  localparam real APB_HALF_PERIOD = 2.5;

  // A SATURATIONS read starts only where the APB edge that raises its request is this far
  // from any clk edge, in ns, so that the core's answer cycle is known.
  localparam real EDGE_CLEARANCE  = 0.02;

  // watchdogs, in core and APB cycles
  localparam int PROGRESS_LIMIT   = 60000;
  localparam int APB_WAIT_LIMIT   = 2000;

  // A read that must be timed exactly after an APB reset waits this many APB cycles, so that
  // the handshake's token has come back from the core before its request is raised.
  localparam int FLUSH_WAIT       = 30;

  // The gain unit serves the streams in turn and must finish within 1,024 cycles of a
  // hand-off, so a hold reads the readback this long after its last tone.
  localparam int HOLD_SETTLE      = 1200;
  localparam int NO_HOLD          = 1 << 30;

  // a fill that takes this much longer than two tones per cycle was held by the writer
  localparam int FILL_MARGIN      = 200;

  // register map
  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_ERRORS    = 12'h008;
  localparam logic [11:0] REG_DROPS     = 12'h00C;
  localparam logic [11:0] REG_FILLS     = 12'h010;
  localparam logic [11:0] REG_PLAN_INFO = 12'h014;
  localparam logic [11:0] REG_PILOT_AMP = 12'h020;
  localparam logic [11:0] REG_QUALIFY   = 12'h024;
  localparam logic [11:0] REG_NOISE_SH  = 12'h028;
  localparam logic [11:0] REG_Q_PHI     = 12'h02C;
  localparam logic [11:0] REG_Q_OMEGA   = 12'h030;
  localparam logic [11:0] REG_Q_TAP     = 12'h034;
  localparam logic [11:0] REG_PLAN_NR   = 12'h03C;
  localparam logic [11:0] REG_RANGE     = 12'h080;
  localparam logic [11:0] REG_PILOT_NP  = 12'h100;
  localparam logic [11:0] REG_PILOT     = 12'h200;
  localparam logic [11:0] REG_READBACK  = 12'h400;
  localparam int          SATURATIONS_FIELD = 6;

  localparam logic [31:0] STATUS_IDLE   = 32'h1;

  // power-up tone plan
  localparam int PLAN_CENTRE [4] = '{512, 1536, 2560, 3584};
  localparam int POWER_UP_N = 3984;

  // Data-field pilots of a 996-tone RU, IEEE 802.11be-2024, Table 36-58, placed around the
  // centre of each 80 MHz subblock of the 320 MHz PPDU
  localparam int EHT_PILOT_OFFSET [8] = '{18, 86, 152, 220, 266, 334, 400, 468};

  // sustained run
  localparam int SUSTAINED_SYMBOL_TIMES = 8;

  // a drain or idle that takes longer than this past its share of lane cycles has hung
  localparam int DRAIN_MARGIN     = 400;
  localparam int IDLE_POLLS       = 40;

  // output ready patterns
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STRETCHES, READY_LOW, READY_PERIODIC} ready_pattern_t;

  // clocks and resets
  real  clk_period;
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;

  // detector link
  logic [1:0]  det_valid;
  logic        det_ready;
  logic [27:0] det_i;
  logic [27:0] det_q;
  logic [7:0]  det_weight;
  logic [5:0]  det_stream;
  logic [23:0] det_bin;
  logic [1:0]  det_first;

  // Demapper wires are sized for the widest block. The pins are connected
  // from bit 0, and only the low `lanes` slots are looked at.
  logic [MAX_LANES-1:0]    dm_valid;
  logic                    dm_ready;
  logic [MAX_LANES*14-1:0] dm_i;
  logic [MAX_LANES*14-1:0] dm_q;
  logic [MAX_LANES*4-1:0]  dm_weight;
  logic [MAX_LANES*3-1:0]  dm_stream;
  logic [MAX_LANES*12-1:0] dm_bin;
  int                      lanes;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // test
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pnt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
    .det_i       (det_i),
    .det_q       (det_q),
    .det_weight  (det_weight),
    .det_stream  (det_stream),
    .det_bin     (det_bin),
    .det_first   (det_first),
    .dm_valid    (dm_valid),
    .dm_ready    (dm_ready),
    .dm_i        (dm_i),
    .dm_q        (dm_q),
    .dm_weight   (dm_weight),
    .dm_stream   (dm_stream),
    .dm_bin      (dm_bin),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run options
  string test_name;
  string next_test;
  string case_root;
  string case_override;
  int    seed;
  int    cycle_limit;

  // bookkeeping
  int    cycle;
  int    failures;
  int    last_progress;
  logic  finished;
  logic  [31:0] random_state;

  // case files, with bit 48 or 32 marking an empty line
  logic [32:0] info_mem     [16];
  logic [48:0] setup_mem    [MAX_LINES];
  logic [48:0] post_mem     [MAX_LINES];
  logic [48:0] hold_mem     [MAX_LINES];
  logic [48:0] tone_mem     [MAX_TONES];
  logic [48:0] expect_mem   [MAX_TONES];
  logic [32:0] readback_mem [64];
  logic [4:0]  clip_mem     [MAX_TONES];
  int          clip_count;
  int          tone_count;
  int          expect_count;
  int          setup_count;
  int          post_count;
  int          hold_count;
  int          readback_count;
  string       case_name;
  int          cases_loaded;
  logic        readback_from_file;
  int          plan_n;
  int          case_symbols;
  int          symbol_time_cycles;
  int          symbol_time_tones;

  // expected tones by stream, and plan position by bin
  int          expect_index [8][MAX_STREAM_TONES];
  int          expect_length [8];
  int          expect_symbols [8];
  int          file_symbols [8];
  int          bin_position [4096];
  int          position_bin [4096];

  // detector driver
  logic        drive_on;
  logic        drive_abandon;
  logic        drive_alone;
  logic        drive_even;
  int          drive_gap_percent;
  int          drive_single_percent;
  int          drive_start_cycle;
  int          drive_next;
  int          drive_offered;
  int          tones_sent;
  int          stream_sent [8];
  int          completed_tones;
  int          input_stalls;
  logic        first_transfer_seen;
  int          last_input_cycle [8][MAX_SYMBOLS];
  logic [1:0]  next_det_valid;
  logic [27:0] next_det_i;
  logic [27:0] next_det_q;
  logic [7:0]  next_det_weight;
  logic [5:0]  next_det_stream;
  logic [23:0] next_det_bin;
  logic [1:0]  next_det_first;
  int          hold_at;
  int          last_position [8];
  int          fill_free_cycle;
  logic        fill_watch;
  int          fill_events;
  int          fills_held;

  // demapper side
  ready_pattern_t ready_pattern;
  int             ready_percent;
  int             ready_stretch;
  int             ready_period;
  logic [7:0]     ready_mask;
  int             ready_phase;
  logic           next_dm_ready;
  logic           checking;
  logic           expect_active;
  logic           core_in_reset;
  logic           det_ready_must_be_low;
  logic           outputs_allowed;
  int             tones_received;
  int             delivered [8][4096];
  int             symbol_outputs [8][MAX_SYMBOLS];
  int             time_first [MAX_SYMBOLS];
  int             time_last [MAX_SYMBOLS];
  int             stream_latency [8][MAX_SYMBOLS];
  int             latency_first_max;
  int             latency_all_max;
  logic           latency_every_stream;
  logic [MAX_LANES-1:0] slot_held;
  logic [46:0]    slot_tone [MAX_LANES];
  logic [MAX_LANES-1:0] slot_seen;
  int             slot_stream [MAX_LANES];
  int             slot_symbol [MAX_LANES];
  int             slot_position [MAX_LANES];

  // wrong output tones of a built case
  logic           summarize_outputs;
  int             output_faults;
  string          first_output_fault;

  // error of one stream's corrected tones against the tones sent, by symbol
  int             evm_stream;
  real            evm_error [8];
  real            evm_power [8];

  // APB checks
  logic           apb_in_reset;
  int             apb_resets;

  // saturation counts: the read that waits for the core's answer, the clipped tones of each
  // stream at this edge and the one before, and what the reads met
  real            clk_edge_time;
  logic           read_pending;
  logic           read_done;
  int             read_stream;
  int             read_answer_edge;
  logic [31:0]    read_value;
  int             clip_edge_count [8];
  int             clip_last_count [8];
  int             last_clip_cycle [8];
  int             saturation_reads;
  int             boundary_early;
  int             boundary_late;
  int             boundary_lanes;
  int             double_clips;
  int             clipped_sent [8];

  // plan of a case that the testbench builds, and its pilots
  int             plan_ranges;
  int             plan_start [16];
  int             plan_stop [16];
  int             plan_pilots [$];

  // reference model
  pnt_model_pkg::pnt_model model;

  // ------------------------------------------------------------------
  // helpers

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
  endfunction

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [11:0] readback_address(input int index);
    return REG_READBACK + 12'((index / 6) * 32 + (index % 6) * 4);
  endfunction

  function automatic logic any_slot_valid();
    for (int l = 0; l < lanes; l++)
      if (dm_valid[l])
        return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // clocks

  initial begin
    clk = 1'b0;
    apb_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.694;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        // odd offset, so the two clocks never share an edge pattern
        #1.237;
        forever #(APB_HALF_PERIOD) apb_clk = ~apb_clk;
      end
    join_none
  end

  // ------------------------------------------------------------------
  // core clock: driver, monitor and output ready

  always @(posedge clk) begin
    cycle++;
    clk_edge_time = $realtime;
    saturation_answer();

    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_bench();
    end
    if (cycle - last_progress > PROGRESS_LIMIT && !finished) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", PROGRESS_LIMIT));
      finish_bench();
    end

    if (core_in_reset) begin
      if (det_ready !== 1'b0)
        fail("det_ready high during core reset");
      for (int l = 0; l < lanes; l++)
        if (dm_valid[l] !== 1'b0)
          fail($sformatf("dm_valid[%0d] high during core reset", l));
    end else begin
      if (det_ready_must_be_low && det_ready !== 1'b0)
        fail("det_ready high with the enable clear");
      drive_edge();
      if (checking)
        monitor_edge();
    end
    saturation_edge();

    ready_edge();
  end

  always @(negedge clk) begin
    det_valid  <= next_det_valid;
    det_i      <= next_det_i;
    det_q      <= next_det_q;
    det_weight <= next_det_weight;
    det_stream <= next_det_stream;
    det_bin    <= next_det_bin;
    det_first  <= next_det_first;
    dm_ready   <= next_dm_ready;
  end

  always @(posedge apb_clk) begin
    if (apb_in_reset && apb_pready !== 1'b0)
      fail("apb_pready high during APB reset");
  end

  // detector driver, one edge
  task automatic drive_edge();
    logic accepted;
    accepted = det_valid[0] && det_ready;

    if (fill_watch && det_ready) begin
      fill_watch = 1'b0;
      if (cycle > fill_free_cycle + FILL_MARGIN)
        fills_held++;
    end

    if (accepted) begin
      note_input(tone_mem[drive_next - drive_offered][47:0]);
      if (drive_offered == 2)
        note_input(tone_mem[drive_next - 1][47:0]);
      drive_offered = 0;
      first_transfer_seen = 1'b1;
      outputs_allowed = 1'b1;
      last_progress = cycle;
    end else if (det_valid[0] && first_transfer_seen) begin
      input_stalls++;
    end

    if (drive_abandon || !drive_on) begin
      next_det_valid = 2'b00;
      drive_offered = 0;
    end else if (drive_offered == 0) begin
      offer_next();
    end
  endtask

  task automatic note_input(input logic [47:0] tone);
    int stream;
    int count;
    stream = int'(tone[46:44]);
    model_push(tone);
    note_fill(stream, bin_position[tone[43:32]]);
    tones_sent++;
    stream_sent[stream]++;
    count = stream_sent[stream];
    if (plan_n > 0 && count % plan_n == 0) begin
      if (count / plan_n <= MAX_SYMBOLS)
        last_input_cycle[stream][count / plan_n - 1] = cycle;
      if (count <= expect_length[stream])
        completed_tones += plan_n;
    end
  endtask

  // Positions that an accepted tone skips are filled by the ingress at two tones per
  // cycle. A fill that takes much longer than that was held by the writer's interlock.
  task automatic note_fill(input int stream, input int position);
    int skipped;
    if (position < 0)
      return;
    skipped = 0;
    if (position > last_position[stream] + 1)
      skipped = position - last_position[stream] - 1;
    else if (position == 0 && last_position[stream] >= 1 && last_position[stream] < plan_n - 1)
      skipped = plan_n - 1 - last_position[stream];
    last_position[stream] = position;
    if (skipped == 0)
      return;
    fill_events++;
    if (fill_free_cycle < cycle)
      fill_free_cycle = cycle;
    fill_free_cycle += (skipped + 1) / 2;
    fill_watch = 1'b1;
  endtask

  // Paced traffic offers a symbol time's tones from its start, or, with drive_even, spreads
  // them over it: by the end of cycle c of a symbol time of C cycles and T tones,
  // floor((c + 1) T / C) of them may have gone. This gives the cycle of a tone's release.
  function automatic int tone_release(input int index);
    int     offset;
    longint spread;
    offset = index % symbol_time_tones;
    spread = 0;
    if (drive_even)
      spread = (longint'(offset + 1) * symbol_time_cycles + symbol_time_tones - 1) / symbol_time_tones - 1;
    return (index / symbol_time_tones) * symbol_time_cycles + int'(spread);
  endfunction

  // A tone may go once it is released. In the run with one stream at a time, a symbol
  // starts only after every earlier complete symbol has left the block, and never from
  // slot 1.
  function automatic logic tone_may_go(input int index, input logic second_slot, input int first_stream);
    int stream;
    int count;
    stream = int'(tone_mem[index][46:44]);
    if (symbol_time_cycles > 0 && symbol_time_tones > 0)
      if (cycle < drive_start_cycle + tone_release(index))
        return 1'b0;
    if (drive_alone) begin
      count = stream_sent[stream] + ((second_slot && stream == first_stream) ? 1 : 0);
      if (count % plan_n == 0 && (second_slot || tones_received < completed_tones))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic offer_next();
    logic [47:0] first;
    logic [47:0] second;
    logic        pair;

    next_det_valid = 2'b00;
    next_det_first = 2'b00;
    if (drive_next >= tone_count || drive_next >= hold_at)
      return;
    if (!tone_may_go(drive_next, 1'b0, 0))
      return;
    if (random_below(100) < drive_gap_percent)
      return;

    first = tone_mem[drive_next][47:0];
    pair = drive_next + 1 < tone_count && drive_next + 1 < hold_at && random_below(100) >= drive_single_percent;
    if (pair)
      pair = tone_may_go(drive_next + 1, 1'b1, int'(first[46:44]));
    second = pair ? tone_mem[drive_next + 1][47:0] : 48'h0;

    next_det_valid  = {pair, 1'b1};
    next_det_i      = {second[13:0], first[13:0]};
    next_det_q      = {second[27:14], first[27:14]};
    next_det_weight = {second[31:28], first[31:28]};
    next_det_bin    = {second[43:32], first[43:32]};
    next_det_stream = {second[46:44], first[46:44]};
    next_det_first  = {second[47], first[47]};
    drive_offered = pair ? 2 : 1;
    drive_next += drive_offered;
  endtask

  // output ready for the next cycle
  task automatic ready_edge();
    case (ready_pattern)
      READY_ALWAYS:
        next_dm_ready = 1'b1;
      READY_RANDOM:
        next_dm_ready = random_below(100) < ready_percent;
      READY_STRETCHES: begin
        if (ready_stretch <= 0) begin
          next_dm_ready = !next_dm_ready;
          ready_stretch = next_dm_ready ? random_between(200, 1500) : random_between(300, 2500);
        end
        ready_stretch--;
      end
      READY_LOW:
        next_dm_ready = 1'b0;
      READY_PERIODIC:
        next_dm_ready = ready_mask[(cycle + 1 + ready_phase) % ready_period];
      default:
        next_dm_ready = 1'b1;
    endcase
  endtask

  // demapper monitor, one edge
  task automatic monitor_edge();
    logic [46:0] tone;
    for (int l = 0; l < lanes; l++) begin
      tone = {dm_stream[3*l +: 3], dm_bin[12*l +: 12], dm_weight[4*l +: 4], dm_q[14*l +: 14], dm_i[14*l +: 14]};

      // Nothing may leave between a reset and the first tone sent after it.
      if (!outputs_allowed) begin
        if (dm_valid[l] !== 1'b0)
          fail($sformatf("slot %0d valid (%b) after a reset, before any tone was sent", l, dm_valid[l]));
        continue;
      end

      if (slot_held[l] && (dm_valid[l] !== 1'b1 || slot_tone[l] !== tone))
        fail($sformatf("slot %0d changed its tone while dm_ready was low", l));
      if (dm_valid[l] && dm_ready)
        check_output(l);
      slot_held[l] = dm_valid[l] && !dm_ready;
      slot_tone[l] = tone;
    end
  endtask

  // In the cases that the testbench builds, wrong output tones are counted and the case
  // reports them once, so that one fault does not use up the run's failure count.
  function automatic void output_fault(input string message);
    if (!summarize_outputs) begin
      fail(message);
      return;
    end
    if (output_faults == 0)
      first_output_fault = message;
    output_faults++;
  endfunction

  task automatic check_output(input int l);
    int          stream;
    int          bin;
    int          position;
    int          symbol;
    int          latency;
    logic [47:0] want;
    logic [47:0] got;

    stream = int'(dm_stream[3*l +: 3]);
    bin = int'(dm_bin[12*l +: 12]);
    got = {1'b0, dm_stream[3*l +: 3], dm_bin[12*l +: 12], dm_weight[4*l +: 4], dm_q[14*l +: 14], dm_i[14*l +: 14]};
    last_progress = cycle;

    if (!expect_active)
      return;

    position = bin_position[bin];
    if (position < 0) begin
      output_fault($sformatf("slot %0d: stream %0d bin %0d is not in the plan", l, stream, bin));
      return;
    end
    symbol = delivered[stream][bin];
    if (symbol >= model.symbols(stream)) begin
      output_fault($sformatf("slot %0d: stream %0d bin %0d has no expected symbol left", l, stream, bin));
      return;
    end
    delivered[stream][bin]++;
    tones_received++;

    want = model.corrected(stream, symbol, position);
    if (stream == evm_stream && symbol < 8)
      note_evm(symbol, position, got);
    if (model.clipped(stream, symbol, position)) begin
      model.saturation_transfer(stream);
      clip_edge_count[stream]++;
      last_clip_cycle[stream] = cycle;
      clipped_sent[stream]++;
    end
    if (got !== want)
      output_fault($sformatf("slot %0d: stream %0d symbol %0d bin %0d: got I %0d Q %0d weight %0d, expected I %0d Q %0d weight %0d",
                     l, stream, symbol, bin,
                     $signed(got[13:0]), $signed(got[27:14]), got[31:28],
                     $signed(want[13:0]), $signed(want[27:14]), want[31:28]));

    // Runs are whole words of consecutive positions on one slot, so a slot
    // either moves to the next position or ends a word and starts another.
    if (!(slot_seen[l] && stream == slot_stream[l] && symbol == slot_symbol[l] && position == slot_position[l] + 1)) begin
      if (slot_seen[l] && slot_position[l] % 8 != 7 && slot_position[l] != plan_n - 1)
        output_fault($sformatf("slot %0d left stream %0d symbol %0d at position %0d, inside a word",
                       l, slot_stream[l], slot_symbol[l], slot_position[l]));
      if (position % 8 != 0)
        output_fault($sformatf("slot %0d started stream %0d symbol %0d at position %0d, inside a word",
                       l, stream, symbol, position));
    end
    slot_seen[l] = 1'b1;
    slot_stream[l] = stream;
    slot_symbol[l] = symbol;
    slot_position[l] = position;

    if (symbol >= MAX_SYMBOLS)
      return;
    if (symbol_outputs[stream][symbol] == 0 && last_input_cycle[stream][symbol] >= 0) begin
      latency = cycle - last_input_cycle[stream][symbol];
      stream_latency[stream][symbol] = latency;
      if (latency > latency_all_max)
        latency_all_max = latency;
      if (latency_every_stream) begin
        $display("stream %0d symbol %0d: latency %0d cycles", stream, symbol, latency);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("stream %0d symbol %0d: latency %0d cycles", stream, symbol, latency));
      end
      if (time_first[symbol] < 0 && latency > latency_first_max)
        latency_first_max = latency;
    end
    symbol_outputs[stream][symbol]++;
    if (time_first[symbol] < 0)
      time_first[symbol] = cycle;
    time_last[symbol] = cycle;
  endtask

  // The stream's tones are the only ones in tone_mem, in position order.
  function automatic void note_evm(input int symbol, input int position, input logic [47:0] got);
    logic [47:0] sent;
    real         error_i;
    real         error_q;
    sent = tone_mem[symbol * plan_n + position][47:0];
    error_i = real'($signed(got[13:0])) - real'($signed(sent[13:0]));
    error_q = real'($signed(got[27:14])) - real'($signed(sent[27:14]));
    evm_error[symbol] += error_i * error_i + error_q * error_q;
    evm_power[symbol] += real'($signed(sent[13:0])) ** 2 + real'($signed(sent[27:14])) ** 2;
  endfunction

  // ------------------------------------------------------------------
  // reference model

  // The model takes every tone that the block takes, in the same order, and each symbol that
  // it completes is held against the case's expect.hex.
  function automatic void model_push(input logic [47:0] tone);
    int stream;
    int symbol;
    stream = int'(tone[46:44]);
    symbol = model.symbols(stream);
    if (!model.push(tone)) begin
      fail($sformatf("case %s: stream %0d bin %0d taken while the model's enable is clear",
                     case_name, stream, tone[43:32]));
      return;
    end
    if (model.symbols(stream) > symbol)
      compare_symbol(stream, symbol);
  endfunction

  function automatic void compare_symbol(input int stream, input int symbol);
    logic [47:0] want;
    logic [47:0] file;
    int          line;
    int          first;
    int          differ;
    if (symbol >= expect_symbols[stream]) begin
      fail($sformatf("case %s: the model completes symbol %0d of stream %0d, the run expects %0d",
                     case_name, symbol, stream, expect_symbols[stream]));
      return;
    end
    if (symbol >= file_symbols[stream])
      return;
    first = -1;
    differ = 0;
    for (int p = 0; p < plan_n; p++) begin
      if (model.corrected(stream, symbol, p) !== expect_mem[expect_index[stream][symbol * plan_n + p]][47:0]) begin
        if (first < 0)
          first = p;
        differ++;
      end
    end
    if (clip_count > 0)
      compare_clip_flags(stream, symbol);
    if (differ == 0)
      return;
    line = expect_index[stream][symbol * plan_n + first];
    want = model.corrected(stream, symbol, first);
    file = expect_mem[line][47:0];
    fail($sformatf("case %s: model and expect.hex differ in stream %0d symbol %0d at position %0d (line %0d): model 0x%012x, file 0x%012x, %0d positions in all",
                   case_name, stream, symbol, first, line + 1, want, file, differ));
  endfunction

  function automatic void compare_clip_flags(input int stream, input int symbol);
    int line;
    int first;
    int differ;
    first = -1;
    differ = 0;
    for (int p = 0; p < plan_n; p++) begin
      line = expect_index[stream][symbol * plan_n + p];
      if (model.clipped(stream, symbol, p) !== clip_mem[line][0]) begin
        if (first < 0)
          first = p;
        differ++;
      end
    end
    if (differ != 0)
      fail($sformatf("case %s: model and clipped.hex differ in stream %0d symbol %0d at position %0d (line %0d), %0d positions in all",
                     case_name, stream, symbol, first, expect_index[stream][symbol * plan_n + first] + 1, differ));
  endfunction

  // at the end of a case, the model has completed what expect.hex lists
  function automatic void compare_symbol_counts();
    for (int s = 0; s < 8; s++)
      if (model.symbols(s) != expect_symbols[s])
        fail($sformatf("case %s: the model completes %0d symbols of stream %0d, the run expects %0d",
                       case_name, model.symbols(s), s, expect_symbols[s]));
  endfunction

  // ------------------------------------------------------------------
  // case files

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    int    first_stream;
    int    stream;
    int    total;

    case_name = name;
    cases_loaded++;
    readback_from_file = 1'b1;
    directory = {case_root, "/", name};
    foreach (info_mem[i]) info_mem[i] = '1;
    foreach (setup_mem[i]) setup_mem[i] = '1;
    foreach (post_mem[i]) post_mem[i] = '1;
    foreach (hold_mem[i]) hold_mem[i] = '1;
    foreach (tone_mem[i]) tone_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    foreach (readback_mem[i]) readback_mem[i] = '1;
    foreach (clip_mem[i]) clip_mem[i] = '1;

    if (!file_exists({directory, "/info.hex"}) || !file_exists({directory, "/setup.hex"}) ||
        !file_exists({directory, "/tones.hex"}) || !file_exists({directory, "/expect.hex"}) ||
        !file_exists({directory, "/readback.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, directory));
      finish_bench();
    end
    $readmemh({directory, "/info.hex"}, info_mem);
    $readmemh({directory, "/setup.hex"}, setup_mem);
    $readmemh({directory, "/tones.hex"}, tone_mem);
    $readmemh({directory, "/expect.hex"}, expect_mem);
    $readmemh({directory, "/readback.hex"}, readback_mem);
    post_count = 0;
    if (file_exists({directory, "/post.hex"})) begin
      $readmemh({directory, "/post.hex"}, post_mem);
      while (post_count < MAX_LINES && !post_mem[post_count][48])
        post_count++;
    end
    clip_count = 0;
    if (file_exists({directory, "/clipped.hex"})) begin
      $readmemh({directory, "/clipped.hex"}, clip_mem);
      while (clip_count < MAX_TONES && !clip_mem[clip_count][4])
        clip_count++;
    end
    hold_count = 0;
    if (file_exists({directory, "/hold.hex"})) begin
      $readmemh({directory, "/hold.hex"}, hold_mem);
      while (hold_count < MAX_LINES && !hold_mem[hold_count][48])
        hold_count++;
    end

    tone_count = 0;
    while (tone_count < MAX_TONES && !tone_mem[tone_count][48])
      tone_count++;
    expect_count = 0;
    while (expect_count < MAX_TONES && !expect_mem[expect_count][48])
      expect_count++;
    setup_count = 0;
    while (setup_count < MAX_LINES && !setup_mem[setup_count][48])
      setup_count++;
    readback_count = 0;
    while (readback_count < 64 && !readback_mem[readback_count][32])
      readback_count++;

    for (int i = 0; i <= 6; i++)
      if (info_mem[i][32])
        fail($sformatf("case %s: info.hex has fewer than 7 lines", name));
    if (tone_count != int'(info_mem[0][31:0]))
      fail($sformatf("case %s: %0d tones read, info gives %0d", name, tone_count, info_mem[0][31:0]));
    if (expect_count != int'(info_mem[1][31:0]))
      fail($sformatf("case %s: %0d expected tones read, info gives %0d", name, expect_count, info_mem[1][31:0]));
    if (setup_count != int'(info_mem[2][31:0]))
      fail($sformatf("case %s: %0d set-up lines read, info gives %0d", name, setup_count, info_mem[2][31:0]));
    if (readback_count != 48)
      fail($sformatf("case %s: %0d readback lines, 48 needed", name, readback_count));
    if (clip_count != 0 && clip_count != expect_count)
      fail($sformatf("case %s: %0d lines in clipped.hex, %0d expected tones", name, clip_count, expect_count));

    plan_n = int'(info_mem[4][31:0]);
    case_symbols = int'(info_mem[3][31:0]);
    symbol_time_cycles = int'(info_mem[6][31:0]);
    symbol_time_tones = case_symbols > 0 ? tone_count / case_symbols : 0;
    if (plan_n < 1 || plan_n > 4095) begin
      fail($sformatf("case %s: N = %0d", name, plan_n));
      finish_bench();
    end

    // expected tones of each stream, in symbol order
    foreach (expect_length[s]) expect_length[s] = 0;
    for (int i = 0; i < expect_count; i++) begin
      stream = int'(expect_mem[i][46:44]);
      if (expect_length[stream] >= MAX_STREAM_TONES) begin
        fail($sformatf("case %s: stream %0d has too many expected tones", name, stream));
        finish_bench();
      end
      expect_index[stream][expect_length[stream]] = i;
      expect_length[stream]++;
    end

    // plan positions, from the first complete symbol
    foreach (bin_position[b]) bin_position[b] = -1;
    first_stream = -1;
    for (int s = 0; s < 8; s++) begin
      if (expect_length[s] % plan_n != 0)
        fail($sformatf("case %s: stream %0d has %0d expected tones, not whole symbols of %0d",
                       name, s, expect_length[s], plan_n));
      expect_symbols[s] = expect_length[s] / plan_n;
      file_symbols[s] = expect_symbols[s];
      if (first_stream < 0 && expect_symbols[s] > 0)
        first_stream = s;
    end
    if (first_stream >= 0) begin
      for (int p = 0; p < plan_n; p++) begin
        position_bin[p] = int'(expect_mem[expect_index[first_stream][p]][43:32]);
        if (p > 0 && position_bin[p] <= position_bin[p - 1])
          fail($sformatf("case %s: expected bins do not ascend at position %0d", name, p));
        bin_position[position_bin[p]] = p;
      end
      total = 0;
      for (int s = 0; s < 8; s++)
        for (int j = 0; j < expect_symbols[s] * plan_n; j++)
          if (int'(expect_mem[expect_index[s][j]][43:32]) != position_bin[j % plan_n])
            total++;
      if (total != 0)
        fail($sformatf("case %s: %0d expected tones are not at their plan position", name, total));
    end

    reset_case_state();
    if (hold_count > 0)
      hold_at = int'(hold_mem[0][31:0]);
    $display("case %s: %0d tones, %0d expected, N %0d, %0d symbols per stream, %0d set-up lines, %0d post lines, %0d hold lines, %0d clip flags",
             name, tone_count, expect_count, plan_n, case_symbols, setup_count, post_count, hold_count, clip_count);
  endtask

  task automatic reset_case_state();
    drive_on = 1'b0;
    drive_abandon = 1'b0;
    drive_even = 1'b0;
    drive_next = 0;
    drive_offered = 0;
    tones_sent = 0;
    completed_tones = 0;
    input_stalls = 0;
    first_transfer_seen = 1'b0;
    tones_received = 0;
    latency_first_max = 0;
    latency_all_max = 0;
    foreach (stream_sent[s]) stream_sent[s] = 0;
    foreach (last_position[s]) last_position[s] = -1;
    hold_at = NO_HOLD;
    fill_free_cycle = 0;
    fill_watch = 1'b0;
    fill_events = 0;
    fills_held = 0;
    foreach (delivered[s, b]) delivered[s][b] = 0;
    foreach (last_input_cycle[s, k]) last_input_cycle[s][k] = -1;
    foreach (symbol_outputs[s, k]) symbol_outputs[s][k] = 0;
    foreach (time_first[k]) time_first[k] = -1;
    foreach (time_last[k]) time_last[k] = -1;
    foreach (stream_latency[s, k]) stream_latency[s][k] = -1;
    foreach (clipped_sent[s]) clipped_sent[s] = 0;
    summarize_outputs = 1'b0;
    output_faults = 0;
    evm_stream = -1;
    foreach (evm_error[k]) evm_error[k] = 0.0;
    foreach (evm_power[k]) evm_power[k] = 0.0;
    reset_slots();
  endtask

  task automatic reset_slots();
    slot_held = '0;
    slot_seen = '0;
    foreach (slot_tone[l]) slot_tone[l] = '0;
  endtask

  // ------------------------------------------------------------------
  // APB master

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic abandoned);
    int waits;
    int resets_at_start;
    resets_at_start = apb_resets;
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n || apb_resets != resets_at_start) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        // An access crosses to the core and back, so its access phase lasts
        // at least four cycles. Under core reset it is answered at once.
        if (waits + 1 < 4 && !core_in_reset)
          fail($sformatf("APB access to 0x%03x answered in access cycle %0d", address, waits + 1));
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to 0x%03x got no pready", address));
        finish_bench();
      end
    end

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
  endtask

  // det_ready must stay low while the enable is clear. The check is let go
  // before an enable is written, because det_ready may rise before the
  // write's response.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    logic        abandoned;
    logic        model_error;
    if (address == REG_CTRL && data[0])
      det_ready_must_be_low = 1'b0;
    apb_access(1'b1, address, data, read_data, error, abandoned);

    // The model takes the write once the block has answered, so that every tone taken
    // before a cleared enable reaches it first.
    if (!abandoned) begin
      model_error = model.write(address, data);
      if (model_error !== expect_error)
        fail($sformatf("case %s: the model gives pslverr %0b for write 0x%08x to 0x%03x, expected %0b",
                       case_name, model_error, data, address, expect_error));
    end
    if (error !== expect_error)
      fail($sformatf("write 0x%08x to 0x%03x: pslverr %0b, expected %0b", data, address, error, expect_error));
    if (address == REG_CTRL && !error && !abandoned)
      det_ready_must_be_low = !data[0];
    if (address == REG_CTRL && data[0] && error)
      det_ready_must_be_low = 1'b1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    logic abandoned;
    apb_access(1'b0, address, 32'h0, data, error, abandoned);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input logic expect_error, input string what);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== expect_error)
      fail($sformatf("%s: read of 0x%03x gave pslverr %0b, expected %0b", what, address, error, expect_error));
    if (data !== want)
      fail($sformatf("%s: read of 0x%03x gave 0x%08x, expected 0x%08x", what, address, data, want));
  endtask

  // Reads with no idle cycle between them: each setup phase follows the access phase
  // before it at once, so a request is raised while the acknowledge of the one before is
  // still on its way back.
  task automatic apb_reads_back_to_back(input logic [11:0] addresses [4], input logic [31:0] wants [4],
                                        input string what);
    int waits;
    @(negedge apb_clk);
    for (int k = 0; k < 4; k++) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addresses[k];
      apb_pwdata = 32'h0;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready)
          break;
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("%s: read of 0x%03x got no pready", what, addresses[k]));
          finish_bench();
        end
      end
      if (apb_pslverr !== 1'b0 || apb_prdata !== wants[k])
        fail($sformatf("%s: read of 0x%03x gave 0x%08x (pslverr %0b), expected 0x%08x",
                       what, addresses[k], apb_prdata, apb_pslverr, wants[k]));
      if (waits + 1 < (k == 0 ? 4 : 5))
        fail($sformatf("%s: read of 0x%03x answered in access cycle %0d", what, addresses[k], waits + 1));
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
  endtask

  // ------------------------------------------------------------------
  // saturation counts

  // The APB side raises a read's request at the edge that ends the setup phase. The core's
  // synchronizer first sees it at the next clk edge and the core answers three cycles later,
  // so the answer cycle starts four clk edges after the raise. The model is read as that
  // cycle starts, before the tones of the cycle that ends there are counted, so those go to
  // the next read.

  function automatic logic [11:0] saturations_address(input int stream);
    return REG_READBACK + 12'(32 * stream + 4 * SATURATIONS_FIELD);
  endfunction

  function automatic logic clear_of_clk_edge(input real when);
    real offset;
    offset = when - clk_edge_time;
    offset = offset - clk_period * $floor(offset / clk_period);
    return offset > EDGE_CLEARANCE && offset < clk_period - EDGE_CLEARANCE;
  endfunction

  task automatic saturation_answer();
    if (!read_pending || cycle != read_answer_edge)
      return;
    read_value = model.saturation_read(read_stream);
    read_pending = 1'b0;
    read_done = 1'b1;
    saturation_reads++;
  endtask

  // what the tones around each answer were, once the edge's transfers are known
  task automatic saturation_edge();
    if (read_done && read_answer_edge == cycle) begin
      if (clip_last_count[read_stream] > 0)
        boundary_early++;
      if (clip_edge_count[read_stream] > 0)
        boundary_late++;
      if (clip_last_count[read_stream] > 1 || clip_edge_count[read_stream] > 1)
        boundary_lanes++;
    end
    for (int s = 0; s < 8; s++) begin
      if (clip_edge_count[s] > 1)
        double_clips++;
      clip_last_count[s] = clip_edge_count[s];
      clip_edge_count[s] = 0;
    end
  endtask

  // setup phase of a SATURATIONS read, with its closing edge clear of clk edges; the model's
  // read is armed at that edge
  task automatic saturation_setup(input int stream);
    real raise_time;
    do begin
      @(negedge apb_clk);
      raise_time = $realtime + APB_HALF_PERIOD;
    end while (!clear_of_clk_edge(raise_time));
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = saturations_address(stream);
    apb_pwdata = 32'h0;
    @(posedge apb_clk);
    read_stream = stream;
    read_answer_edge = cycle + 4;
    read_done = 1'b0;
    read_pending = 1'b1;
  endtask

  task automatic saturation_expect(input int stream, input string what);
    int waits;
    saturation_setup(stream);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("%s: read of SATURATIONS[%0d] got no pready", what, stream));
        finish_bench();
      end
    end
    if (!read_done)
      fail($sformatf("%s: read of SATURATIONS[%0d] completed before the core's answer cycle", what, stream));
    else if (apb_pslverr !== 1'b0 || apb_prdata !== read_value)
      fail($sformatf("%s: read of SATURATIONS[%0d] gave %0d (pslverr %0b), expected %0d",
                     what, stream, apb_prdata, apb_pslverr, read_value));
    if (waits + 1 < 4)
      fail($sformatf("%s: read of SATURATIONS[%0d] answered in access cycle %0d", what, stream, waits + 1));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
  endtask

  // The first access after a reset waits for the token's echo, at a time that the interface
  // leaves open, so it reads a stream that has no clipped tone on its way.
  task automatic saturation_expect_quiet(input int stream, input int quiet_from, input string what);
    logic [31:0] data;
    logic [31:0] want;
    logic        error;
    logic        abandoned;
    apb_access(1'b0, saturations_address(stream), 32'h0, data, error, abandoned);
    want = model.saturation_read(stream);
    if (last_clip_cycle[stream] >= quiet_from)
      fail($sformatf("%s: stream %0d sent a clipped tone in cycle %0d, after cycle %0d", what, stream,
                     last_clip_cycle[stream], quiet_from));
    if (error !== 1'b0 || data !== want)
      fail($sformatf("%s: read of SATURATIONS[%0d] gave %0d (pslverr %0b), expected %0d", what, stream, data, error, want));
  endtask

  task automatic check_saturations(input string what);
    for (int s = 0; s < 8; s++) begin
      saturation_expect(s, what);
      if (read_value != 0)
        $display("%s: SATURATIONS[%0d] %0d", what, s, read_value);
    end
  endtask

  // A read expects what the model reads, and the file's data must agree with it.
  task automatic run_line(input logic [47:0] line, input string file, input int index);
    logic [31:0] want;
    logic        error;
    case (line[47:44])
      4'd1: apb_write(line[43:32], line[31:0], 1'b0);
      4'd2: begin
        want = model.read(line[43:32], error);
        if (want !== line[31:0] || error)
          fail($sformatf("case %s: model and %s differ at line %0d, read of 0x%03x: model 0x%08x (pslverr %0b), file 0x%08x",
                         case_name, file, index + 1, line[43:32], want, error, line[31:0]));
        apb_expect(line[43:32], want, error, $sformatf("%s %s line %0d", case_name, file, index + 1));
      end
      default: fail($sformatf("%s %s line %0d: operation %0d", case_name, file, index + 1, line[47:44]));
    endcase
  endtask

  task automatic run_lines(input string file, input int count, input logic from_post);
    for (int i = 0; i < count; i++)
      run_line(from_post ? post_mem[i][47:0] : setup_mem[i][47:0], file, i);
  endtask

  // Each hold line stops the detector after a given tone. Once every tone before it is
  // taken and the tracker has settled, the lines after it run, and the detector goes on.
  task automatic run_holds();
    int line;
    line = 0;
    while (line < hold_count) begin
      if (hold_mem[line][47:44] != 4'd3) begin
        fail($sformatf("%s hold.hex line %0d: operation %0d", case_name, line + 1, hold_mem[line][47:44]));
        break;
      end
      hold_at = int'(hold_mem[line][31:0]);
      while (tones_sent < hold_at)
        @(negedge clk);
      repeat (HOLD_SETTLE) @(negedge clk);
      $display("case %s: held after %0d tones, %0d out", case_name, tones_sent, tones_received);
      line++;
      while (line < hold_count && hold_mem[line][47:44] != 4'd3) begin
        run_line(hold_mem[line][47:0], "hold.hex", line);
        line++;
      end
      hold_at = NO_HOLD;
    end
  endtask

  task automatic check_readback(input string when);
    check_tracker_readback(when);
    check_saturations($sformatf("%s %s", case_name, when));
  endtask

  task automatic check_tracker_readback(input string when);
    logic [31:0] want;
    logic        error;
    for (int i = 0; i < 48; i++) begin
      want = model.read(readback_address(i), error);
      if (error || (readback_from_file && want !== readback_mem[i][31:0]))
        fail($sformatf("case %s: model and readback.hex differ at line %0d (stream %0d field %0d): model 0x%08x (pslverr %0b), file 0x%08x",
                       case_name, i + 1, i / 6, i % 6, want, error, readback_mem[i][31:0]));
      apb_expect(readback_address(i), want, error, $sformatf("%s %s", case_name, when));
    end
  endtask

  // initial tracker state: NOISE 4096, the rest 0
  task automatic check_initial_readback(input string what);
    for (int i = 0; i < 48; i++)
      apb_expect(readback_address(i), (i % 6 == 4) ? 32'd4096 : 32'd0, 1'b0, what);
  endtask

  // The state after power-up is read in the workload run alone. Every later case of a run
  // follows a restart or a core reset, and its read shows that the tracker was cleared.
  task automatic check_case_start_readback(input string what);
    if (test_name == "workload" || cases_loaded > 1)
      check_initial_readback(what);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    logic        error;
    int          polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, data, error);
      if (error)
        fail($sformatf("%s: STATUS read gave pslverr", what));
      if (data[0])
        break;
      polls++;
      if (polls > 5000) begin
        fail($sformatf("%s: STATUS.IDLE never set", what));
        finish_bench();
      end
    end
  endtask

  task automatic disable_and_wait_idle(input string what);
    apb_write(REG_CTRL, 32'h0, 1'b0);
    wait_idle(what);
  endtask

  // ------------------------------------------------------------------
  // traffic

  task automatic start_traffic(input int gap_percent, input int single_percent, input logic paced, input logic alone);
    drive_gap_percent = gap_percent;
    drive_single_percent = single_percent;
    drive_alone = alone;
    if (!paced)
      symbol_time_cycles = 0;
    expect_active = 1'b1;
    @(negedge clk);
    drive_start_cycle = cycle + 1;
    last_progress = cycle;
    drive_on = 1'b1;
  endtask

  task automatic wait_inputs_sent();
    while (drive_next < tone_count || drive_offered != 0)
      @(negedge clk);
  endtask

  task automatic wait_outputs_done();
    while (tones_received < expect_count)
      @(negedge clk);
    // Stray tones after the last expected one still fail in the monitor. The
    // wait also covers the gain step of 500 cycles that follows the last
    // update, which the expected readback includes.
    repeat (600) @(negedge clk);
  endtask

  task automatic wait_sent(input int count);
    while (tones_sent < count && !(drive_next >= tone_count && drive_offered == 0))
      @(negedge clk);
  endtask

  task automatic finish_traffic();
    wait_inputs_sent();
    wait_outputs_done();
    drive_on = 1'b0;
    if (tones_received != expect_count)
      fail($sformatf("case %s: %0d of %0d expected tones received", case_name, tones_received, expect_count));
    compare_symbol_counts();
  endtask

  // one whole case: set-up, traffic, post lines and readback
  task automatic run_case(input string name, input int gap_percent, input int single_percent, input logic paced,
                          input logic alone);
    load_case(name);
    run_lines("setup.hex", setup_count, 1'b0);
    check_case_start_readback({name, " initial readback"});
    start_traffic(gap_percent, single_percent, paced, alone);
    run_holds();
    finish_traffic();
    run_lines("post.hex", post_count, 1'b1);
    check_readback("final readback");
    $display("case %s: %0d tones in, %0d out, %0d input stall cycles, done at cycle %0d",
             name, tones_sent, tones_received, input_stalls, cycle);
  endtask

  function automatic int drain_cycles_max();
    int result;
    result = 0;
    for (int k = 0; k < MAX_SYMBOLS; k++)
      if (time_first[k] >= 0 && time_last[k] - time_first[k] + 1 > result)
        result = time_last[k] - time_first[k] + 1;
    return result;
  endfunction

  // ------------------------------------------------------------------
  // resets

  // The demapper is stalled through the power-up reset and for a while after it, and no
  // slot may become valid before the first tone is sent.
  task automatic power_up();
    ready_pattern = READY_LOW;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    model.core_reset(1'b1);
    read_pending = 1'b0;
    repeat (4) @(posedge apb_clk);
    repeat (8) @(posedge clk);

    // the gating has acted by now
    if (det_ready !== 1'b0 || any_slot_valid() || apb_pready !== 1'b0)
      fail("an output is high during the power-up reset");
    core_in_reset = 1'b1;

    @(posedge apb_clk);
    #1.1;
    apb_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    model.core_reset(1'b0);
    core_in_reset = 1'b0;
    checking = 1'b1;
    det_ready_must_be_low = 1'b1;
    repeat (300) @(posedge clk);
    ready_pattern = READY_ALWAYS;
  endtask

  // rst_n is asserted between core edges, and the gated outputs must drop
  // before the next edge
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    model.core_reset(1'b1);
    read_pending = 1'b0;
    #(clk_period * 0.1);
    if (det_ready !== 1'b0)
      fail("det_ready did not fall in the cycle rst_n was asserted");
    if (any_slot_valid())
      fail("dm_valid did not fall in the cycle rst_n was asserted");
    core_in_reset = 1'b1;
    drive_abandon = 1'b1;
    expect_active = 1'b0;
    outputs_allowed = 1'b0;
  endtask

  // released just after an APB edge, so the next access starts in the
  // first APB cycle after the reset ends
  task automatic release_core_reset();
    @(posedge apb_clk);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    model.core_reset(1'b0);
    core_in_reset = 1'b0;
    det_ready_must_be_low = 1'b1;
    reset_slots();
  endtask

  // PILOT[i] in ascending order: for each centre the eight offsets below it, then the eight
  // above it
  function automatic int standard_pilot(input int index);
    int k;
    k = index % 16;
    return PLAN_CENTRE[index / 16] + ((k < 8) ? -EHT_PILOT_OFFSET[7 - k] : EHT_PILOT_OFFSET[k - 8]);
  endfunction

  // one line for the whole table, so a wrong table does not use up the failure count
  task automatic check_pilot_table(input string what);
    logic [31:0] data;
    logic        error;
    int          differ;
    int          first;
    logic [31:0] first_data;
    differ = 0;
    first = -1;
    for (int i = 0; i < 64; i++) begin
      apb_read(REG_PILOT + 12'(4 * i), data, error);
      if (error || data !== 32'(standard_pilot(i))) begin
        if (first < 0) begin
          first = i;
          first_data = data;
        end
        differ++;
      end
    end
    if (differ != 0)
      fail($sformatf("%s: %0d of the 64 PILOT entries are not the EHT 320 MHz pilot bins, first PILOT[%0d] = %0d, expected %0d",
                     what, differ, first, first_data, standard_pilot(first)));
  endtask

  task automatic check_power_up_registers(input string what);
    int centre;
    apb_expect(REG_CTRL, 32'h0, 1'b0, what);
    apb_expect(REG_STATUS, STATUS_IDLE, 1'b0, what);
    apb_expect(REG_ERRORS, 32'h0, 1'b0, what);
    apb_expect(REG_DROPS, 32'h0, 1'b0, what);
    apb_expect(REG_FILLS, 32'h0, 1'b0, what);
    apb_expect(REG_PLAN_INFO, (32'd498 << 16) | 32'(POWER_UP_N), 1'b0, what);
    apb_expect(REG_PILOT_AMP, 32'd52, 1'b0, what);
    apb_expect(REG_QUALIFY, (32'd64 << 8) | 32'd8, 1'b0, what);
    apb_expect(REG_NOISE_SH, 32'd3, 1'b0, what);
    apb_expect(REG_Q_PHI, 32'd1024, 1'b0, what);
    apb_expect(REG_Q_OMEGA, 32'd16, 1'b0, what);
    apb_expect(REG_Q_TAP, 32'd256, 1'b0, what);
    apb_expect(REG_PLAN_NR, 32'd8, 1'b0, what);
    for (int r = 0; r < 16; r++) begin
      centre = PLAN_CENTRE[(r / 2) % 4];
      if (r >= 8)
        apb_expect(REG_RANGE + 12'(4 * r), 32'h0, 1'b0, what);
      else if (r % 2 == 0)
        apb_expect(REG_RANGE + 12'(4 * r), (32'(centre - 3) << 16) | 32'(centre - 500), 1'b0, what);
      else
        apb_expect(REG_RANGE + 12'(4 * r), (32'(centre + 500) << 16) | 32'(centre + 3), 1'b0, what);
    end
    apb_expect(REG_PILOT_NP, 32'd64, 1'b0, what);
    check_pilot_table(what);
    check_initial_readback(what);
    check_saturations(what);
  endtask

  // ------------------------------------------------------------------
  // runs

  // The case's symbols are sent again until the run has its symbol times, and the tones of
  // each symbol time are spread evenly over it.
  task automatic extend_symbol_times(input int symbol_times);
    int case_tones;
    int repeats;
    case_tones = tone_count;
    repeats = symbol_times / case_symbols;
    if (case_symbols * repeats != symbol_times || case_tones * repeats > MAX_TONES) begin
      fail($sformatf("case %s: %0d symbols cannot make %0d symbol times", case_name, case_symbols, symbol_times));
      finish_bench();
    end
    for (int i = case_tones; i < case_tones * repeats; i++)
      tone_mem[i] = tone_mem[i % case_tones];
    tone_count = case_tones * repeats;
    expect_count *= repeats;
    case_symbols = symbol_times;
    foreach (expect_length[s]) begin
      expect_length[s] *= repeats;
      expect_symbols[s] *= repeats;
    end
  endtask

  task automatic run_workload();
    int drain;
    int file_symbol_times;
    ready_pattern = READY_ALWAYS;
    load_case(case_override != "" ? case_override : "workload");
    run_lines("setup.hex", setup_count, 1'b0);
    file_symbol_times = case_symbols;
    extend_symbol_times(SUSTAINED_SYMBOL_TIMES);

    // the pacing clock starts once the block accepts
    while (det_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - last_progress > 1000) begin
        fail("det_ready did not rise after the enable");
        finish_bench();
      end
    end
    drive_even = 1'b1;
    start_traffic(0, 0, 1'b1, 1'b0);

    // The first update comes at the end of the first symbol time, so the initial state is
    // read while its tones arrive.
    check_case_start_readback("workload initial readback");
    for (int s = 0; s < 8; s++)
      if (model.symbols(s) != 0)
        fail($sformatf("stream %0d completed a symbol before the initial readback ended", s));

    // The readback of the case file is read in the symbol time after its last symbol, once
    // the gain step of that symbol is done and before the next update.
    while (tones_sent < file_symbol_times * symbol_time_tones)
      @(negedge clk);
    repeat (HOLD_SETTLE) @(negedge clk);
    check_tracker_readback("readback after the case's symbols");
    for (int s = 0; s < 8; s++)
      if (model.symbols(s) != file_symbols[s])
        fail($sformatf("stream %0d completed symbol %0d before the readback of the case's symbols ended",
                       s, model.symbols(s) - 1));
    readback_from_file = 1'b0;

    // the last update's state, read while its symbol drains
    wait_inputs_sent();
    repeat (HOLD_SETTLE) @(negedge clk);
    check_tracker_readback("final readback");
    finish_traffic();
    check_saturations({case_name, " final readback"});

    drain = drain_cycles_max();
    $display("FIGURE latency_cycles %0d", latency_first_max);
    $display("FIGURE drain_cycles %0d", drain);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE input_stall_cycles %0d", input_stalls);
    $display("latency of the last stream to get a lane: %0d cycles", latency_all_max);
    if (latency_first_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, limit %0d", latency_first_max, LATENCY_LIMIT));
    // The first stream of a symbol finds no other drain in progress, so its latency is the
    // latency table's total exactly, and a lane that waits on a lost read turn shows here.
    if (latency_first_max != LATENCY_TABLE)
      fail($sformatf("latency %0d cycles, latency table %0d", latency_first_max, LATENCY_TABLE));
    if (drain * lanes > DRAIN_LANE_LIMIT)
      fail($sformatf("drain %0d cycles at %0d lanes, limit %0d lane cycles", drain, lanes, DRAIN_LANE_LIMIT));
    // The plan's traffic without output backpressure never holds the input.
    if (input_stalls != 0)
      fail($sformatf("input stall cycles at the plan's average rate without backpressure: %0d, target 0",
                     input_stalls));
  endtask

  task automatic run_alone();
    ready_pattern = READY_ALWAYS;
    latency_every_stream = 1'b1;
    run_case(case_override != "" ? case_override : "alone", 10, 10, 1'b0, 1'b1);
    $display("FIGURE alone_latency_cycles %0d", latency_all_max);
    disable_and_wait_idle("alone");
    latency_every_stream = 1'b0;
    run_interlock();
    disable_and_wait_idle("interlock");
    run_group_latency();
  endtask

  task automatic run_backpressure();
    ready_pattern = READY_RANDOM;
    ready_percent = 40;
    run_case("backpressure", 5, 5, 1'b0, 1'b0);
  endtask

  task automatic run_backpressure_short();
    ready_pattern = READY_RANDOM;
    ready_percent = 40;
    run_case("backpressure_short", 0, 0, 1'b0, 1'b0);
  endtask

  task automatic run_stream_major();
    ready_pattern = READY_STRETCHES;
    ready_stretch = 0;
    run_case(case_override != "" ? case_override : "stream_major", 0, 0, 1'b0, 1'b0);
  endtask

  task automatic run_errors();
    logic [31:0] drops;
    logic [31:0] fills;
    logic        error;
    logic [11:0] addresses [4];
    logic [31:0] wants [4];
    ready_pattern = READY_RANDOM;
    ready_percent = 70;
    run_case(case_override != "" ? case_override : "errors", 20, 15, 1'b0, 1'b0);

    // flags clear on a write of ones, counters only on reset
    disable_and_wait_idle("errors");
    apb_read(REG_DROPS, drops, error);
    apb_read(REG_FILLS, fills, error);
    apb_write(REG_ERRORS, 32'h1F, 1'b0);
    apb_expect(REG_ERRORS, 32'h0, 1'b0, "ERRORS after clearing");
    apb_expect(REG_DROPS, drops, 1'b0, "DROPS after clearing the flags");
    apb_expect(REG_FILLS, fills, 1'b0, "FILLS after clearing the flags");

    // unused bits and unlisted addresses
    apb_write(REG_PILOT_AMP, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_PILOT_AMP, 32'h0000_003F, 1'b0, "PILOT_AMP unused bits");
    apb_write(REG_NOISE_SH, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_NOISE_SH, 32'h0000_0007, 1'b0, "NOISE_SHIFT unused bits");
    apb_expect(12'h038, 32'h0, 1'b1, "unlisted address");
    apb_expect(12'h41C, 32'h0, 1'b1, "unlisted address");
    apb_expect(12'hFFC, 32'h0, 1'b1, "unlisted address");

    // the same registers again, back to back
    addresses = '{REG_PILOT_AMP, REG_NOISE_SH, REG_DROPS, REG_FILLS};
    wants = '{32'h0000_003F, 32'h0000_0007, drops, fills};
    apb_reads_back_to_back(addresses, wants, "back-to-back reads");
  endtask

  // Part A stops mid-symbol by clearing the enable, part B restarts with
  // its own plan. Every refused write must leave the register as it was.
  task automatic run_enable();
    int          partial_start;
    int          clear_at;
    int          count [8];
    logic [31:0] kept;
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] plan_nr;
    logic [31:0] range_zero;
    logic [31:0] plan_info;
    logic        error;
    logic        abandoned;
    logic        refused;
    logic        partial;

    ready_pattern = READY_RANDOM;
    ready_percent = 60;
    load_case("enable_a");
    run_lines("setup.hex", setup_count, 1'b0);
    check_case_start_readback("enable_a initial readback");

    // first tone that no complete symbol holds
    foreach (count[s]) count[s] = 0;
    partial_start = tone_count;
    for (int i = 0; i < tone_count; i++) begin
      count[tone_mem[i][46:44]]++;
      if (count[tone_mem[i][46:44]] > expect_length[tone_mem[i][46:44]]) begin
        partial_start = i;
        break;
      end
    end
    clear_at = partial_start + (tone_count - partial_start) / 2;

    start_traffic(10, 10, 1'b0, 1'b0);

    // plan write while enabled
    wait_sent(tone_count / 4);
    apb_read(REG_RANGE, kept, error);
    apb_write(REG_RANGE, kept ^ 32'h0000_0001, 1'b1);
    apb_expect(REG_RANGE, kept, 1'b0, "RANGE[0] after a refused write");

    // clear the enable inside the partial symbol
    wait_sent(clear_at);
    apb_write(REG_CTRL, 32'h0, 1'b0);
    if (det_ready !== 1'b0)
      fail("det_ready high after the enable was cleared");
    drive_abandon = 1'b1;

    // plan write while draining
    apb_read(REG_STATUS, status_before, error);
    apb_read(REG_PLAN_NR, plan_nr, error);
    apb_access(1'b1, REG_PLAN_NR, plan_nr ^ 32'h1, data, refused, abandoned);
    apb_read(REG_STATUS, status_after, error);
    apb_read(REG_PLAN_NR, data, error);
    if (!status_after[0]) begin
      if (!refused)
        fail("PLAN_NR write while draining completed without pslverr");
      if (data !== plan_nr)
        fail($sformatf("PLAN_NR changed from %0d to %0d by a refused write", plan_nr, data));
    end else begin
      $display("note: the core went idle before the refused write could be tried");
      if (!refused)
        apb_write(REG_PLAN_NR, plan_nr, 1'b0);
    end
    if (status_before[1])
      fail("STATUS.ENABLE still set after clearing it");

    wait_idle("enable_a");
    if (tones_received != expect_count)
      fail($sformatf("enable_a: %0d of %0d complete-symbol tones received by idle", tones_received, expect_count));
    compare_symbol_counts();
    drive_on = 1'b0;
    run_lines("post.hex", post_count, 1'b1);

    // PARTIAL only when some stream was inside a symbol
    partial = 1'b0;
    for (int s = 0; s < 8; s++)
      if (stream_sent[s] % plan_n != 0)
        partial = 1'b1;
    apb_read(REG_ERRORS, data, error);
    if (data[4] !== partial)
      fail($sformatf("ERRORS.PARTIAL is %0b, streams inside a symbol: %0b", data[4], partial));
    check_readback("readback at idle");
    $display("case enable_a: %0d tones in, %0d out, enable cleared after %0d tones (partial part starts at %0d)",
             tones_sent, tones_received, clear_at, partial_start);

    // an enable with N outside 1,024 to 4,000 is refused
    apb_read(REG_PLAN_NR, plan_nr, error);
    apb_read(REG_RANGE, range_zero, error);
    apb_read(REG_PLAN_INFO, plan_info, error);
    apb_write(REG_PLAN_NR, 32'd1, 1'b0);
    apb_write(REG_RANGE, (32'd2100 << 16) | 32'd2000, 1'b0);
    apb_expect(REG_PLAN_INFO, (32'd13 << 16) | 32'd101, 1'b0, "PLAN_INFO of a 101-tone plan");
    apb_write(REG_CTRL, 32'h1, 1'b1);
    apb_expect(REG_STATUS, STATUS_IDLE, 1'b0, "STATUS after a refused enable");
    apb_write(REG_RANGE, (32'd4000 << 16) | 32'd0, 1'b0);
    apb_expect(REG_PLAN_INFO, (32'd501 << 16) | 32'd4001, 1'b0, "PLAN_INFO of a 4,001-tone plan");
    apb_write(REG_CTRL, 32'h1, 1'b1);
    apb_expect(REG_STATUS, STATUS_IDLE, 1'b0, "STATUS after a refused enable");
    apb_write(REG_PLAN_NR, plan_nr, 1'b0);
    apb_write(REG_RANGE, range_zero, 1'b0);
    apb_expect(REG_PLAN_INFO, plan_info, 1'b0, "PLAN_INFO after restoring the plan");

    ready_pattern = READY_RANDOM;
    ready_percent = 75;
    run_case("enable_b", 10, 10, 1'b0, 1'b0);
  endtask

  task automatic run_core_reset();
    int tries;

    ready_pattern = READY_RANDOM;
    ready_percent = 80;
    load_case("reset_a");
    run_lines("setup.hex", setup_count, 1'b0);
    start_traffic(10, 10, 1'b0, 1'b0);

    // assert in a cycle where both links are moving
    wait_sent(tone_count * 3 / 5);
    tries = 0;
    forever begin
      @(posedge clk);
      #(clk_period * 0.2);
      if ((det_ready && det_valid[0] && any_slot_valid()) || tries > 20000)
        break;
      tries++;
    end
    if (tries > 20000)
      $display("note: no cycle with both links busy was found before the reset");

    // The demapper stalls first, so the slots and lane stages hold tones when the reset
    // comes, and stays stalled through the reset and for a while after it.
    ready_pattern = READY_LOW;
    repeat (40) @(posedge clk);
    if (!any_slot_valid())
      fail("no slot held a tone under the stall before the core reset");
    assert_core_reset();
    $display("core reset asserted after %0d tones in and %0d out, slots valid before it", tones_sent, tones_received);

    // accesses during the reset
    repeat (6) @(posedge apb_clk);
    apb_expect(REG_PILOT_AMP, 32'h0, 1'b1, "read during core reset");
    apb_write(REG_CTRL, 32'h1, 1'b1);
    repeat (20) @(posedge clk);

    release_core_reset();
    apb_expect(REG_PILOT_AMP, 32'd52, 1'b0, "read in the first APB cycle after core reset");
    check_power_up_registers("registers after core reset");

    // a stale tone would show once the demapper takes tones again
    ready_pattern = READY_ALWAYS;
    repeat (200) @(posedge clk);
    run_case("reset_b", 10, 10, 1'b0, 1'b0);
  endtask

  // apb_rst_n falls in the given cycle of a write to ERRORS (0 is its setup phase), just after
  // the bus has changed, and rises just after an edge two cycles later. With follows set, the
  // write's setup phase comes at once after a read, so the write waits for that handshake. A
  // read of ERRORS starts in the first cycle after the reset, and the model says whether the
  // write was done.
  task automatic apb_reset_in_write(input int reset_cycle, input logic follows, input logic [4:0] flags);
    string       what;
    logic [31:0] want;
    logic        error;
    logic        done;
    int          waits;
    what = $sformatf("APB reset in cycle %0d of a write", reset_cycle);
    if (follows)
      what = {what, " behind a read"};

    @(negedge apb_clk);
    if (follows) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = REG_PLAN_INFO;
      apb_pwdata = 32'h0;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      do begin
        @(posedge apb_clk);
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("%s: the read got no pready", what));
          finish_bench();
        end
      end while (!apb_pready);
      want = model.read(REG_PLAN_INFO, error);
      if (apb_prdata !== want || apb_pslverr !== error)
        fail($sformatf("%s: the read gave 0x%08x, expected 0x%08x", what, apb_prdata, want));
      @(negedge apb_clk);
    end

    // write, cut short
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_ERRORS;
    apb_pwdata = {27'd0, flags};
    for (int k = 0; k < reset_cycle; k++) begin
      @(posedge apb_clk);
      if (apb_pready)
        fail($sformatf("%s: the write was answered before the reset", what));
      @(negedge apb_clk);
      apb_penable = 1'b1;
    end
    #0.3;
    apb_rst_n = 1'b0;
    apb_resets++;
    done = model.apb_reset(reset_cycle, follows, 1'b1, REG_ERRORS, {27'd0, flags});
    apb_in_reset = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge apb_clk);
    #1.1;
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;

    want = model.read(REG_ERRORS, error);
    apb_expect(REG_ERRORS, want, error, $sformatf("%s (%s by the model)", what, done ? "done" : "not done"));
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] plan_info;
    logic        error;
    logic        abandoned;

    ready_pattern = READY_RANDOM;
    ready_percent = 70;
    load_case(case_override != "" ? case_override : "apb_reset");
    run_lines("setup.hex", setup_count, 1'b0);
    check_case_start_readback("initial readback");
    apb_read(REG_PLAN_INFO, plan_info, error);
    start_traffic(10, 10, 1'b0, 1'b0);

    // reset during the access phase of a STATUS read, with both links moving, once the
    // case's flags are set
    wait_sent(tone_count / 2);
    fork
      begin
        apb_access(1'b0, REG_STATUS, 32'h0, data, error, abandoned);
        if (!abandoned)
          fail("the access did not see the APB reset");
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        @(posedge apb_clk);
        #1.1;
        apb_rst_n = 1'b0;
        apb_resets++;
        #0.2;
        if (apb_pready !== 1'b0)
          fail("apb_pready did not fall in the cycle apb_rst_n was asserted");
        apb_in_reset = 1'b1;
      end
    join
    repeat (6) @(posedge apb_clk);

    // release just after an edge, and start at once
    @(posedge apb_clk);
    #1.1;
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
    apb_expect(REG_PLAN_INFO, plan_info, 1'b0, "read in the first APB cycle after APB reset");
    apb_read(REG_STATUS, data, error);
    if (error || !data[1])
      fail($sformatf("STATUS 0x%08x (pslverr %0b) after APB reset, the enable should hold", data, error));
    $display("APB reset done after %0d tones in and %0d out", tones_sent, tones_received);

    // Short resets, each in a later cycle of a STATUS read or after it, so that some meet
    // the acknowledge on its way back. A read starts in the first cycle after each.
    for (int offset = 1; offset <= 10; offset++) begin
      fork
        apb_access(1'b0, REG_STATUS, 32'h0, data, error, abandoned);
        begin
          @(negedge apb_clk);
          repeat (offset) @(posedge apb_clk);
          #1.1;
          apb_rst_n = 1'b0;
          apb_resets++;
          #2.0;
          apb_rst_n = 1'b1;
        end
      join
      apb_expect(REG_PLAN_INFO, plan_info, 1'b0, $sformatf("read after an APB reset %0d cycles into a read", offset));
    end
    apb_read(REG_STATUS, data, error);
    if (error || !data[1])
      fail($sformatf("STATUS 0x%08x (pslverr %0b) after the short APB resets", data, error));

    // writes that clear the case's flags, cut short in each cycle up to the core's answer
    apb_reset_in_write(0, 1'b0, 5'h01);
    apb_reset_in_write(1, 1'b0, 5'h01);
    apb_reset_in_write(0, 1'b1, 5'h02);
    apb_reset_in_write(1, 1'b1, 5'h02);
    apb_reset_in_write(2, 1'b1, 5'h02);
    apb_reset_in_write(3, 1'b0, 5'h04);
    if (drive_next >= tone_count)
      fail("the traffic ended before the last APB reset");
    $display("APB resets in writes done after %0d tones in and %0d out", tones_sent, tones_received);

    finish_traffic();
    run_lines("post.hex", post_count, 1'b1);
    check_readback("final readback");
    $display("case %s: %0d tones in, %0d out, done at cycle %0d", case_name, tones_sent, tones_received, cycle);
  endtask

  task automatic run_packet();
    ready_pattern = READY_RANDOM;
    ready_percent = 70;
    run_case(case_override != "" ? case_override : "packet", 10, 10, 1'b0, 1'b0);
  endtask

  task automatic run_edges();
    ready_pattern = READY_RANDOM;
    ready_percent = 50;
    run_case(case_override != "" ? case_override : "edges", 5, 20, 1'b0, 1'b0);
  endtask

  // Once every tone before hold_at is taken, the detector offers the next ones, and the
  // writer must take none of them for the given number of cycles.
  task automatic expect_input_held(input int next_hold, input int cycles, input string what);
    int taken;
    int ready_cycles;

    while (tones_sent < hold_at)
      @(negedge clk);
    repeat (100) @(negedge clk);

    taken = tones_sent;
    ready_cycles = 0;
    hold_at = next_hold;
    repeat (cycles) begin
      @(negedge clk);
      if (det_ready)
        ready_cycles++;
    end
    if (tones_sent != taken || ready_cycles != 0)
      fail($sformatf("%s: %0d tones taken and det_ready high for %0d cycles while the writer held the input",
                     what, tones_sent - taken, ready_cycles));
    $display("%s after %0d tones, nothing taken for %0d cycles", what, taken, cycles);
  endtask

  // The demapper is stalled from the start, so nothing drains. Once stream 0's next write
  // is within one word of its ring limit, the writer holds the input. The detector goes
  // quiet just before that, so the writer stalls with the ingress empty, and then offers
  // again: no transfer may be taken until the demapper takes tones. The fills of the
  // skipped bins then meet the writer's interlock under long stalls.
  task automatic run_gaps();
    int wps;
    int limit;
    int count;

    ready_pattern = READY_LOW;
    load_case(case_override != "" ? case_override : "gaps");
    run_lines("setup.hex", setup_count, 1'b0);
    check_case_start_readback("gaps initial readback");

    wps = (plan_n + 7) / 8;
    limit = plan_n + 8 * (511 - wps);
    count = 0;
    for (int i = 0; i < tone_count; i++) begin
      if (tone_mem[i][46:44] == 3'd0)
        count++;
      if (count == limit) begin
        hold_at = i + 1;
        break;
      end
    end
    if (hold_at == NO_HOLD) begin
      fail($sformatf("case %s: stream 0 sends fewer than %0d tones", case_name, limit));
      finish_bench();
    end
    start_traffic(0, 0, 1'b0, 1'b0);
    expect_input_held(NO_HOLD, 400, "stream 0 ring full");

    ready_pattern = READY_STRETCHES;
    ready_stretch = 0;
    finish_traffic();
    run_lines("post.hex", post_count, 1'b1);
    check_readback("final readback");
    $display("case %s: %0d tones in, %0d out, fills held by the writer %0d of %0d, done at cycle %0d",
             case_name, tones_sent, tones_received, fills_held, fill_events, cycle);
    if (fills_held == 0)
      fail("no fill met the writer's interlock");
  endtask

  // Each stream in turn sends two symbols. The demapper stops while the first one drains,
  // so that the ring has room and only the symbol interlock holds the input before the
  // second one's last word.
  task automatic run_interlock();
    int stream_tones;

    ready_pattern = READY_ALWAYS;
    load_case("interlock");
    run_lines("setup.hex", setup_count, 1'b0);
    check_case_start_readback("interlock initial readback");
    stream_tones = 2 * plan_n;
    hold_at = stream_tones - 8;
    start_traffic(0, 0, 1'b0, 1'b0);
    for (int s = 0; s < 8; s++) begin
      while (symbol_outputs[s][0] < plan_n / 2)
        @(negedge clk);
      ready_pattern = READY_LOW;
      if (tones_sent >= hold_at)
        fail($sformatf("stream %0d: demapper stopped only after %0d tones", s, tones_sent));
      expect_input_held((s < 7) ? stream_tones * (s + 2) - 8 : NO_HOLD, 100,
                        $sformatf("stream %0d symbol interlock", s));
      ready_pattern = READY_ALWAYS;
    end
    finish_traffic();
    check_readback("final readback");
    $display("case %s: %0d tones in, %0d out, done at cycle %0d", case_name, tones_sent, tones_received, cycle);
  endtask


  // ------------------------------------------------------------------
  // cases built by the testbench

  function automatic void set_range(input int r, input int start, input int stop);
    plan_start[r] = start;
    plan_stop[r] = stop;
  endfunction

  // positions as the interface numbers them: ascending over the ranges, an empty range
  // (STOP = START - 1) holding none
  function automatic void plan_positions();
    plan_n = 0;
    foreach (bin_position[b]) bin_position[b] = -1;
    for (int r = 0; r < plan_ranges; r++)
      for (int b = plan_start[r]; b <= plan_stop[r]; b++) begin
        bin_position[b] = plan_n;
        position_bin[plan_n] = b;
        plan_n++;
      end
  endfunction

  task automatic program_plan(input string what);
    apb_write(REG_PLAN_NR, 32'(plan_ranges), 1'b0);
    for (int r = 0; r < plan_ranges; r++)
      apb_write(REG_RANGE + 12'(4 * r), {4'd0, 12'(plan_stop[r]), 4'd0, 12'(plan_start[r])}, 1'b0);
    apb_write(REG_PILOT_NP, 32'(plan_pilots.size()), 1'b0);
    foreach (plan_pilots[i])
      apb_write(REG_PILOT + 12'(4 * i), 32'(plan_pilots[i]), 1'b0);
    plan_positions();
    apb_expect(REG_PLAN_INFO, {7'd0, 9'((plan_n + 7) / 8), 4'd0, 12'(plan_n)}, 1'b0, {what, ": PLAN_INFO"});
  endtask

  task automatic begin_built_case(input string name);
    case_name = name;
    cases_loaded++;
    readback_from_file = 1'b0;
    tone_count = 0;
    expect_count = 0;
    setup_count = 0;
    post_count = 0;
    hold_count = 0;
    clip_count = 0;
    case_symbols = 0;
    symbol_time_cycles = 0;
    symbol_time_tones = 0;
    foreach (expect_length[s]) expect_length[s] = 0;
    foreach (expect_symbols[s]) expect_symbols[s] = 0;
    foreach (file_symbols[s]) file_symbols[s] = 0;
    reset_case_state();
    summarize_outputs = 1'b1;
  endtask

  function automatic void add_tone(input int stream, input int bin, input int weight, input int i, input int q);
    tone_mem[tone_count] = {2'b00, 3'(stream), 12'(bin), 4'(weight), 14'(q), 14'(i)};
    tone_count++;
    expect_count = tone_count;
  endfunction

  function automatic void expect_symbols_of(input logic [7:0] streams, input int count);
    for (int s = 0; s < 8; s++)
      if (streams[s]) begin
        expect_symbols[s] += count;
        expect_length[s] += count * plan_n;
      end
  endfunction

  // symbols of random tones on the given streams, bin-major, one in sixteen punctured
  function automatic void add_random_symbols(input logic [7:0] streams, input int count);
    for (int k = 0; k < count; k++)
      for (int p = 0; p < plan_n; p++)
        for (int s = 0; s < 8; s++)
          if (streams[s])
            add_tone(s, position_bin[p], (random_below(16) == 0) ? 0 : random_between(1, 15),
                     random_between(-8192, 8191), random_between(-8192, 8191));
    expect_symbols_of(streams, count);
  endfunction

  // The detector stops after each group of tones until the group has left. A group must be
  // taken within twice its tone count in cycles, and must then leave within its share of
  // lane cycles and a margin. A group that does not leave is reported, and the next one is
  // sent all the same.
  task automatic send_in_groups(input int group_tones, input int gap_percent, input int single_percent,
                                input string what, output logic hung, output logic sent);
    int start;
    hung = 1'b0;
    sent = 1'b1;
    start_traffic(gap_percent, single_percent, 1'b0, 1'b0);
    for (int group_end = group_tones; group_end <= tone_count; group_end += group_tones) begin
      hold_at = group_end;
      start = cycle;
      while (tones_sent < group_end && cycle - start < 2 * group_tones + 1000)
        @(negedge clk);
      if (tones_sent < group_end) begin
        fail($sformatf("%s: %0d of %0d tones taken after %0d cycles", what, tones_sent, group_end, cycle - start));
        hung = 1'b1;
        sent = 1'b0;
        break;
      end
      start = cycle;
      while (tones_received < group_end && cycle - start < group_tones / lanes + DRAIN_MARGIN)
        @(negedge clk);
      if (tones_received < group_end) begin
        fail($sformatf("%s: %0d of the first %0d tones have left %0d cycles after the last of them was taken",
                       what, tones_received, group_end, cycle - start));
        hung = 1'b1;
      end
    end
    hold_at = NO_HOLD;
    drive_on = 1'b0;
  endtask

  task automatic poll_idle(input int polls, output logic idle);
    logic [31:0] data;
    logic        error;
    idle = 1'b0;
    for (int k = 0; k < polls && !idle; k++) begin
      apb_read(REG_STATUS, data, error);
      idle = data[0] && !error;
    end
  endtask

  task automatic recover_core_reset();
    assert_core_reset();
    repeat (20) @(posedge clk);
    release_core_reset();
  endtask

  // Every tone was sent once and in order, so no flag is set and nothing was filled or
  // dropped. After the enable is cleared the block must go idle, and a block that has hung
  // is reset for the next case.
  task automatic finish_built_case(input string what, input logic hung, input logic sent);
    logic [31:0] want;
    logic        error;
    logic        idle;
    logic [11:0] counters [3];
    string       names [3];
    counters = '{REG_ERRORS, REG_DROPS, REG_FILLS};
    names = '{"ERRORS", "DROPS", "FILLS"};
    if (output_faults != 0)
      fail($sformatf("%s: %0d wrong output tones, the first: %s", what, output_faults, first_output_fault));
    if (sent)
      compare_symbol_counts();
    for (int k = 0; k < 3; k++) begin
      want = model.read(counters[k], error);
      if (want !== 32'h0)
        fail($sformatf("%s: the model gives %s 0x%08x, expected 0", what, names[k], want));
      apb_expect(counters[k], 32'h0, 1'b0, {what, ": ", names[k]});
    end
    apb_write(REG_CTRL, 32'h0, 1'b0);
    poll_idle(IDLE_POLLS, idle);
    if (!idle)
      fail($sformatf("%s: STATUS.IDLE not set %0d reads after the enable was cleared", what, IDLE_POLLS));
    $display("case %s: N %0d, %0d tones in, %0d out, done at cycle %0d", what, plan_n, tones_sent,
             tones_received, cycle);
    if (hung || !idle)
      recover_core_reset();
  endtask

  // With pause set, each symbol time's tones are sent as a group that must leave before the
  // next is sent.
  task automatic run_built_case(input string what, input logic [7:0] streams, input int count,
                                input int single_percent, input logic pause);
    logic hung;
    logic sent;
    begin_built_case(what);
    program_plan(what);
    add_random_symbols(streams, count);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    send_in_groups(pause ? $countones(streams) * plan_n : tone_count, 0, single_percent, what, hung, sent);
    finish_built_case(what, hung, sent);
  endtask

  // Ranges of which at least one is empty, N of 2,048 to 4,000, and at least two free bins
  // before, between and after the others, so that an empty range fits into any gap.
  task automatic random_plan();
    logic empty [16];
    int   size [16];
    int   weight [16];
    int   gap [17];
    int   filled;
    int   total;
    int   sum;
    int   bin;
    int   low;
    int   high;
    int   start;
    int   k;
    int   pilots;

    plan_ranges = random_between(3, 16);
    filled = 0;
    for (int r = 0; r < plan_ranges; r++) begin
      empty[r] = random_below(3) == 0;
      if (!empty[r])
        filled++;
    end
    if (filled == plan_ranges) begin
      empty[random_below(plan_ranges)] = 1'b1;
      filled--;
    end
    if (filled == 0) begin
      empty[random_below(plan_ranges)] = 1'b0;
      filled++;
    end

    // sizes of the others
    total = random_between(2048, 4000);
    sum = 0;
    for (int j = 0; j < filled; j++) begin
      weight[j] = random_between(1, 100);
      sum += weight[j];
    end
    k = 0;
    for (int j = 0; j < filled; j++) begin
      size[j] = (j == filled - 1) ? total - k : 1 + (total - filled) * weight[j] / sum;
      k += size[j];
    end

    // free bins
    for (int g = 0; g <= filled; g++)
      gap[g] = 2;
    for (int extra = 4096 - total - 2 * (filled + 1); extra > 0; extra--)
      gap[random_below(filled + 1)]++;

    bin = gap[0];
    low = 1;
    k = 0;
    for (int r = 0; r < plan_ranges; r++) begin
      if (empty[r]) begin
        high = (k < filled) ? bin - 1 : 4095;
        start = random_between(low, high);
        set_range(r, start, start - 1);
        low = start;
      end else begin
        set_range(r, bin, bin + size[k] - 1);
        low = bin + size[k];
        bin += size[k] + gap[k + 1];
        k++;
      end
    end

    plan_positions();
    plan_pilots.delete();
    pilots = random_below(7);
    for (int i = 0; i < pilots; i++)
      plan_pilots.push_back(position_bin[random_below(plan_n)]);
    plan_pilots.sort();
  endtask

  task automatic run_empty_ranges();
    ready_pattern = READY_ALWAYS;
    plan_pilots.delete();

    plan_ranges = 3;
    set_range(0, 100, 1099);
    set_range(1, 1500, 1499);
    set_range(2, 1600, 2699);
    run_built_case("empty range in the middle", 8'b0000_0100, 1, 50, 1'b0);

    plan_ranges = 2;
    set_range(0, 100, 2199);
    set_range(1, 3000, 2999);
    run_built_case("empty range last", 8'b0010_0100, 2, 10, 1'b1);

    plan_ranges = 3;
    set_range(0, 40, 39);
    set_range(1, 100, 1299);
    set_range(2, 1400, 2499);
    run_built_case("empty range first", 8'b0100_1000, 2, 10, 1'b0);

    for (int k = 0; k < 3; k++) begin
      random_plan();
      run_built_case($sformatf("random plan %0d with empty ranges", k), 8'(1 << random_below(8)), 1, 10, 1'b0);
    end
  endtask

  // Streams 0 and 1 share an SRAM group, so the first runs of their symbols ask for reads of
  // one group at once. Stream 0 sends a tone ahead and completes a cycle before stream 1, so
  // it finds no other drain in progress and its latency must be the latency table's total.
  // A symbol time of 4k + 1 cycles puts the four symbol ends at every phase of the read turns.
  task automatic run_group_latency();
    localparam int SYMBOLS = 4;
    localparam int SYMBOL_TIME = 2561;
    logic [3:0] phases;
    int         phase;
    int         latency;
    logic       hung;

    ready_pattern = READY_ALWAYS;
    begin_built_case("group latency");
    plan_ranges = 1;
    set_range(0, 1024, 3071);
    plan_pilots.delete();
    program_plan("group latency");

    // stream 0 leads by one tone
    for (int k = 0; k < SYMBOLS; k++) begin
      for (int p = 0; p <= plan_n; p++)
        for (int s = 0; s < 2; s++)
          if (p - s >= 0 && p - s < plan_n)
            add_tone(s, position_bin[p - s], random_between(1, 15),
                     random_between(-8192, 8191), random_between(-8192, 8191));
    end
    expect_symbols_of(8'b0000_0011, SYMBOLS);
    symbol_time_tones = 2 * plan_n;
    symbol_time_cycles = SYMBOL_TIME;

    apb_write(REG_CTRL, 32'h1, 1'b0);
    start_traffic(0, 0, 1'b1, 1'b0);
    wait_inputs_sent();
    hung = 1'b0;
    while (tones_received < expect_count && !hung) begin
      @(negedge clk);
      hung = cycle - last_input_cycle[1][SYMBOLS - 1] > plan_n + DRAIN_MARGIN;
    end
    if (hung)
      fail($sformatf("group latency: %0d of %0d tones left", tones_received, expect_count));
    drive_on = 1'b0;

    phases = '0;
    for (int k = 0; k < SYMBOLS; k++) begin
      if (last_input_cycle[1][k] <= last_input_cycle[0][k])
        fail($sformatf("group latency: stream 1 completed symbol %0d in cycle %0d, not after stream 0 in %0d",
                       k, last_input_cycle[1][k], last_input_cycle[0][k]));
      if (k > 0 && time_last[k - 1] >= last_input_cycle[0][k])
        fail($sformatf("group latency: symbol %0d still draining when stream 0 completed symbol %0d", k - 1, k));
      phase = last_input_cycle[0][k] % 4;
      phases[phase] = 1'b1;
      latency = stream_latency[0][k];
      $display("group latency: stream 0 symbol %0d ends at phase %0d, latency %0d cycles, stream 1 %0d cycles",
               k, phase, latency, stream_latency[1][k]);
      if (latency != LATENCY_TABLE)
        fail($sformatf("group latency: stream 0 symbol %0d: latency %0d cycles, latency table %0d",
                       k, latency, LATENCY_TABLE));
    end
    if (phases != 4'b1111)
      fail($sformatf("group latency: symbol ends at phases 0x%h only", phases));
    finish_built_case("group latency", hung, 1'b1);
  endtask

  // dm_ready high only in cycles of one parity, each pattern at both phases, the slowest
  // first. In every window of WINDOW cycles the waiting tones must leave at one for every
  // four cycles with dm_ready high at least, an eighth of what two lanes can give.
  task automatic run_ready_parity();
    localparam int WINDOW = 512;
    localparam int PATTERNS = 10;
    int         periods [PATTERNS];
    logic [7:0] masks [PATTERNS];
    int         taken_before;
    int         needed;
    int         start;
    int         deadline;
    logic       hung;
    string      what;

    periods = '{8, 8, 4, 4, 2, 2, 4, 4, 6, 6};
    masks = '{8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h0A, 8'h0A, 8'h15, 8'h15};
    hung = 1'b0;

    begin_built_case("ready parity");
    plan_ranges = 1;
    set_range(0, 1024, 3071);
    plan_pilots.delete();
    program_plan("ready parity");
    add_random_symbols(8'b0000_0110, 1);
    apb_write(REG_CTRL, 32'h1, 1'b0);

    ready_period = periods[0];
    ready_mask = masks[0];
    ready_phase = 0;
    ready_pattern = READY_PERIODIC;
    start_traffic(0, 0, 1'b0, 1'b0);
    start = cycle;
    while (drive_next < tone_count && cycle - start < 2 * tone_count)
      @(negedge clk);

    for (int k = 0; k < PATTERNS; k++) begin
      ready_period = periods[k];
      ready_mask = masks[k];
      ready_phase = k % 2;
      what = $sformatf("dm_ready high in cycles 0x%02x of every %0d, phase %0d", masks[k], periods[k], k % 2);
      taken_before = tones_received;
      repeat (WINDOW) @(negedge clk);
      needed = WINDOW * $countones(masks[k]) / periods[k] / 4;
      $display("%s: %0d tones out in %0d cycles", what, tones_received - taken_before, WINDOW);
      if (tones_received < expect_count && tones_received - taken_before < needed)
        fail($sformatf("ready parity, %s: %0d tones left in %0d cycles, %0d still waiting",
                       what, tones_received - taken_before, WINDOW, expect_count - tones_received));
    end

    deadline = cycle + 4 * (expect_count - tones_received) + DRAIN_MARGIN;
    while (tones_received < expect_count && cycle < deadline)
      @(negedge clk);
    if (tones_received < expect_count) begin
      fail($sformatf("ready parity: %0d of %0d tones left", tones_received, expect_count));
      hung = 1'b1;
    end
    ready_pattern = READY_ALWAYS;
    drive_on = 1'b0;
    finish_built_case("ready parity", hung, 1'b1);
  endtask

  // Pilots alone (DMAX 0) on the reset plan with the standard pilot bins, stream 4, exact
  // 4096-QAM points at weight 7 and pilots at weight 15. In symbol 0 one pilot and its right
  // neighbour form the only qualifying pair, with a large error on the pilot.
  task automatic run_tap_trust();
    localparam int STREAM = 4;
    localparam int SYMBOLS = 4;
    logic        pilot [4096];
    int          pair;
    int          bin;
    int          start;
    logic [11:0] address;
    logic [31:0] tap;
    logic [31:0] want;
    logic        error;
    logic        hung;
    real         evm;

    ready_pattern = READY_ALWAYS;
    hung = 1'b0;
    begin_built_case("tap trust");
    apb_write(REG_QUALIFY, 32'h0000_0008, 1'b0);
    foreach (pilot[b]) pilot[b] = 1'b0;
    for (int i = 0; i < 64; i++) begin
      apb_write(REG_PILOT + 12'(4 * i), 32'(standard_pilot(i)), 1'b0);
      pilot[standard_pilot(i)] = 1'b1;
    end
    plan_ranges = 8;
    for (int c = 0; c < 4; c++) begin
      set_range(2 * c, PLAN_CENTRE[c] - 500, PLAN_CENTRE[c] - 3);
      set_range(2 * c + 1, PLAN_CENTRE[c] + 3, PLAN_CENTRE[c] + 500);
    end
    plan_positions();
    apb_expect(REG_PLAN_INFO, {7'd0, 9'((plan_n + 7) / 8), 4'd0, 12'(plan_n)}, 1'b0, "tap trust: PLAN_INFO");

    // The reset plan's ranges do not touch, so consecutive bins at consecutive positions are
    // adjacent.
    pair = -1;
    for (int i = 0; i < 64 && pair < 0; i++) begin
      bin = standard_pilot(i);
      if (bin_position[bin] >= 0 && bin_position[bin + 1] == bin_position[bin] + 1 && !pilot[bin + 1])
        pair = bin;
    end

    for (int k = 0; k < SYMBOLS; k++)
      for (int p = 0; p < plan_n; p++) begin
        bin = position_bin[p];
        if (k == 0 && bin == pair)
          add_tone(STREAM, bin, 15, 3388, 60);
        else if (k == 0 && bin == pair + 1)
          add_tone(STREAM, bin, 15, 64, -64);
        else if (pilot[bin])
          add_tone(STREAM, bin, 15, random_below(2) ? 3328 : -3328, 0);
        else
          add_tone(STREAM, bin, 7, 128 * random_below(64) - 4032, 128 * random_below(64) - 4032);
      end
    expect_symbols_of(8'(1 << STREAM), SYMBOLS);
    evm_stream = STREAM;
    apb_write(REG_CTRL, 32'h1, 1'b0);

    // symbol 0 alone, then its tap
    hold_at = plan_n;
    start_traffic(0, 0, 1'b0, 1'b0);
    start = cycle;
    while (tones_received < plan_n && cycle - start < plan_n + plan_n / lanes + DRAIN_MARGIN)
      @(negedge clk);
    if (tones_received < plan_n) begin
      fail($sformatf("tap trust: %0d of the %0d tones of symbol 0 left", tones_received, plan_n));
      hung = 1'b1;
    end
    repeat (HOLD_SETTLE) @(negedge clk);
    address = REG_READBACK + 12'(32 * STREAM + 12);
    want = model.read(address, error);
    apb_read(address, tap, error);
    $display("tap trust: TAP_PLUS[%0d] 0x%08x after symbol 0, pair at bin %0d", STREAM, tap, pair);
    if (tap !== want)
      fail($sformatf("tap trust: TAP_PLUS[%0d] after symbol 0 reads 0x%08x, the model 0x%08x", STREAM, tap, want));
    if (tap === 32'h3C00_0000)
      fail($sformatf("tap trust: TAP_PLUS[%0d] after symbol 0 is 0x3c000000, the measurement of its one qualifying pair",
                     STREAM));

    // symbols 1 to 3 must leave as they came
    hold_at = NO_HOLD;
    start = cycle;
    while (!hung && tones_received < expect_count && cycle - start < 2 * expect_count + DRAIN_MARGIN)
      @(negedge clk);
    if (tones_received < expect_count) begin
      fail($sformatf("tap trust: %0d of %0d tones left", tones_received, expect_count));
      hung = 1'b1;
    end
    drive_on = 1'b0;
    for (int k = 1; k < SYMBOLS; k++) begin
      evm = (evm_power[k] > 0.0) ? 10.0 * $log10(evm_error[k] / evm_power[k] + 1.0e-30) : 0.0;
      $display("tap trust: symbol %0d leaves with an EVM of %.1f dB against the tones sent", k, evm);
      if (evm > -40.0)
        fail($sformatf("tap trust: symbol %0d leaves with an EVM of %.1f dB against the tones sent, limit -40 dB",
                       k, evm));
    end
    finish_built_case("tap trust", hung, !hung);
  endtask

  // A write to PILOT_AMP whose setup phase ends `lead` ns after rst_n falls, with rst_n low
  // for 13.1 ns, so that its request is still up when the core's reset ends. One idle cycle
  // later five reads follow back to back, then a write and its read.
  task automatic apb_flush_step(input real lead, inout int given_up, inout int done);
    string       what;
    logic [11:0] addresses [5];
    logic [31:0] wants [5];
    logic        cut;
    int          waits;

    what = $sformatf("core reset %.1f ns before the request of a write", lead);
    addresses = '{REG_Q_PHI, REG_Q_OMEGA, REG_Q_TAP, REG_NOISE_SH, REG_PILOT_AMP};
    wants = '{32'd1024, 32'd16, 32'd256, 32'd3, 32'd52};

    @(posedge apb_clk);
    fork
      begin
        #(2.0 * APB_HALF_PERIOD - lead);
        rst_n = 1'b0;
        model.core_reset(1'b1);
        read_pending = 1'b0;
        core_in_reset = 1'b1;
        expect_active = 1'b0;
        outputs_allowed = 1'b0;
        #13.1;
        rst_n = 1'b1;
        model.core_reset(1'b0);
        core_in_reset = 1'b0;
        det_ready_must_be_low = 1'b1;
        reset_slots();
      end
      begin
        @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = REG_PILOT_AMP;
        apb_pwdata = 32'h10;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        do begin
          @(posedge apb_clk);
          waits++;
          if (waits > APB_WAIT_LIMIT) begin
            fail($sformatf("%s: the write got no pready", what));
            finish_bench();
          end
        end while (!apb_pready);
        cut = apb_pslverr;
        if (!cut && waits < 4)
          fail($sformatf("%s: the write was answered in access cycle %0d", what, waits));
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    // The request rose after the core reset began, so the write must end with pslverr and no
    // effect: PILOT_AMP keeps its reset value.
    if (cut)
      given_up++;
    else
      fail($sformatf("%s: the write that met a core reset completed without pslverr", what));

    @(negedge apb_clk);
    for (int k = 0; k < 5; k++) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addresses[k];
      apb_pwdata = 32'h0;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      do begin
        @(posedge apb_clk);
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("%s: read of 0x%03x got no pready", what, addresses[k]));
          finish_bench();
        end
      end while (!apb_pready);
      if (addresses[k] == REG_PILOT_AMP && apb_prdata === 32'h10)
        done++;
      if (apb_pslverr !== 1'b0 || apb_prdata !== wants[k])
        fail($sformatf("%s: read %0d of 0x%03x gave 0x%08x (pslverr %0b), expected 0x%08x", what, k,
                       addresses[k], apb_prdata, apb_pslverr, wants[k]));
      if (waits < (k == 0 ? 4 : 5))
        fail($sformatf("%s: read %0d of 0x%03x answered in access cycle %0d, at least %0d", what, k, addresses[k],
                       waits, k == 0 ? 4 : 5));
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    apb_write(REG_PILOT_AMP, 32'h20, 1'b0);
    apb_expect(REG_PILOT_AMP, 32'h20, 1'b0, {what, ": PILOT_AMP written after"});
    last_progress = cycle;
  endtask

  task automatic run_apb_flush();
    int given_up;
    int done;
    given_up = 0;
    done = 0;
    for (int step = 0; step < 10; step++)
      apb_flush_step(0.3 + 0.45 * step, given_up, done);
    $display("apb flush: 10 writes met a core reset, %0d given up with pslverr, %0d done", given_up, done);
    if (given_up == 0)
      fail("apb flush: no write was given up, so the sequence was not made");
  endtask

  // ------------------------------------------------------------------
  // saturation counts

  function automatic logic stream_delivered(input int stream);
    return symbol_outputs[stream][0] == plan_n;
  endfunction

  task automatic expect_count_above_zero(input int stream, input string what);
    if (model.saturation_count(stream) == 0)
      fail($sformatf("%s: stream %0d has no clipped tone to count, so the check shows nothing", what, stream));
  endtask

  task automatic wait_clipped_tone(input int stream);
    while (model.saturation_count(stream) == 0 && tones_received < expect_count)
      @(negedge clk);
  endtask

  // the stream of 0 to 5 that is still sending and has clipped the most since its last read
  function automatic int busiest_stream();
    int busy;
    busy = -1;
    for (int s = 0; s < 6; s++)
      if (!stream_delivered(s) && (busy < 0 || model.saturation_count(s) > model.saturation_count(busy)))
        busy = s;
    return (busy < 0) ? 0 : busy;
  endfunction

  // reads of streams 0 to `last` with a few idle APB cycles between them
  task automatic random_saturation_reads(input int received, input int last, input string what);
    while (tones_received < received) begin
      repeat (random_below(4)) @(negedge apb_clk);
      saturation_expect(random_below(last + 1), what);
    end
  endtask

  task automatic apb_reset_pulse(output int reset_cycle);
    #0.3;
    apb_rst_n = 1'b0;
    apb_resets++;
    apb_in_reset = 1'b1;
    reset_cycle = cycle;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge apb_clk);
    #1.1;
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
  endtask

  // apb_rst_n falls in the setup phase of a read of SATURATIONS[stream], which the core
  // never sees
  task automatic apb_reset_in_saturation_setup(input int stream, output int reset_cycle);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = saturations_address(stream);
    apb_pwdata = 32'h0;
    if (model.apb_reset(0, 1'b0, 1'b0, saturations_address(stream), 32'h0))
      fail("the model serves a read cut short in its setup phase");
    apb_reset_pulse(reset_cycle);
  endtask

  // apb_rst_n falls 2.8 ns into the access phase of a read of SATURATIONS[stream], so the core
  // has seen the request for three cycles and serves it. The model reads the count at the
  // core's answer, and the master never sees it.
  task automatic apb_reset_after_saturation_raise(input int stream, output int reset_cycle);
    saturation_setup(stream);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    if (!model.apb_reset(1, 1'b0, 1'b0, saturations_address(stream), 32'h0))
      fail("the model drops a read whose request was raised");
    apb_reset_pulse(reset_cycle);
    if (!read_done)
      fail($sformatf("read of SATURATIONS[%0d] cut short by an APB reset: no answer cycle", stream));
  endtask

  task automatic run_saturation();
    int          reset_cycle;
    int          busy;
    int          ceiling_reads;
    int          ceiling_sent;

    saturation_reads = 0;
    boundary_early = 0;
    boundary_late = 0;
    boundary_lanes = 0;
    double_clips = 0;

    // Random backpressure on eight streams, with reads of streams 0 to 5 while they send.
    // Streams 6 and 7 send first and are read only once they are quiet, which is when the
    // others' symbols are leaving.
    ready_pattern = READY_RANDOM;
    ready_percent = 70;
    load_case(case_override != "" ? case_override : "saturation");
    run_lines("setup.hex", setup_count, 1'b0);
    start_traffic(10, 10, 1'b0, 1'b0);
    while (!(stream_delivered(6) && stream_delivered(7)) || tones_received < expect_count * 4 / 10) begin
      repeat (random_below(4)) @(negedge apb_clk);
      saturation_expect(random_below(6), "reads under random backpressure");
    end

    // APB reset in the setup phase of a read of the busy stream with the largest count. The
    // read before it is of the same stream, so the APB side holds its word whichever access it
    // kept, and the stream has clipped a tone since.
    busy = busiest_stream();
    saturation_expect(busy, "read before an APB reset in the setup phase of the next");
    wait_clipped_tone(busy);
    expect_count_above_zero(6, "first read after an APB reset");
    apb_reset_in_saturation_setup(busy, reset_cycle);
    expect_count_above_zero(busy, "APB reset in the setup phase of a read");
    saturation_expect_quiet(6, reset_cycle, $sformatf("first read after an APB reset in the setup phase of a read of SATURATIONS[%0d]", busy));
    saturation_expect(busy, "the count after an APB reset in the setup phase of its read");

    // APB resets once the request is up: the core clears the count at its answer, and
    // nothing after the reset clears it again
    expect_count_above_zero(7, "APB reset in the access phase of a read");
    apb_reset_after_saturation_raise(7, reset_cycle);
    saturation_expect_quiet(7, reset_cycle, "first read after an APB reset in the access phase of a read of SATURATIONS[7]");
    busy = busiest_stream();
    apb_reset_after_saturation_raise(busy, reset_cycle);
    repeat (FLUSH_WAIT) @(posedge apb_clk);
    wait_clipped_tone(busy);
    expect_count_above_zero(busy, "APB reset in the access phase of a read of a busy stream");
    saturation_expect(busy, "the count after an APB reset in the access phase of its read");
    if (tones_received >= expect_count)
      fail("the traffic ended before the APB resets");

    // APB reset with no access under traffic, after a read of SATURATIONS[1] and a clipped
    // tone of stream 1
    random_saturation_reads(expect_count * 6 / 10, 5, "reads under random backpressure");
    saturation_expect(1, "read before an APB reset with no access");
    wait_clipped_tone(1);
    expect_count_above_zero(1, "APB reset with no access under traffic");
    @(posedge apb_clk);
    apb_reset_pulse(reset_cycle);
    repeat (FLUSH_WAIT) @(posedge apb_clk);
    saturation_expect(1, "SATURATIONS[1] after an APB reset with no access under traffic");
    if (tones_received >= expect_count)
      fail("the traffic ended before the APB reset with no access");

    // The other streams keep what their last tenths of traffic clip, and the last read, of
    // stream 1, leaves its word held while more of its tones leave.
    random_saturation_reads(expect_count * 7 / 10, 5, "reads under random backpressure");
    random_saturation_reads(expect_count * 9 / 10, 1, "reads under random backpressure");
    saturation_expect(1, "last read under traffic");
    finish_traffic();

    // APB reset with no access once the traffic has ended, with SATURATIONS[1] still held
    expect_count_above_zero(1, "APB reset with SATURATIONS[1] held");
    @(posedge apb_clk);
    apb_reset_pulse(reset_cycle);
    saturation_expect_quiet(1, reset_cycle, "first read after an APB reset with SATURATIONS[1] held");
    check_tracker_readback("final readback");
    saturation_expect(2, "SATURATIONS[2] at the end of traffic");

    // Writing a set enable, or a count, changes no count, and clearing the enable keeps them.
    apb_write(REG_CTRL, 32'h1, 1'b0);
    expect_count_above_zero(3, "enable written while set");
    saturation_expect(3, "SATURATIONS[3] after CTRL.ENABLE was written while set");
    apb_write(saturations_address(4), 32'hFFFF, 1'b0);
    expect_count_above_zero(4, "write to SATURATIONS[4]");
    saturation_expect(4, "SATURATIONS[4] after a write to it");
    disable_and_wait_idle("saturation");
    expect_count_above_zero(5, "enable cleared");
    saturation_expect(5, "SATURATIONS[5] after the enable was cleared");
    for (int s = 6; s < 8; s++)
      saturation_expect(s, "quiet streams at the end");
    expect_count_above_zero(0, "enable set");
    $display("case %s: %0d tones in, %0d out, %0d reads of SATURATIONS, done at cycle %0d",
             case_name, tones_sent, tones_received, saturation_reads, cycle);

    // One stream whose every data tone is clipped, without backpressure. Setting the enable
    // clears the count that stream 0 kept, and the first read after its ceiling must give
    // 65,535 although 300 more tones have been clipped.
    ready_pattern = READY_ALWAYS;
    load_case("saturation_hot");
    run_lines("setup.hex", setup_count, 1'b0);
    saturation_expect(0, "SATURATIONS[0] after the enable was set");
    start_traffic(0, 0, 1'b0, 1'b0);
    check_saturations("streams without traffic");
    while (clipped_sent[0] < 65535 + 300)
      @(negedge clk);
    ceiling_sent = clipped_sent[0];
    if (model.saturation_count(0) != 65535)
      fail($sformatf("the model counts %0d after %0d clipped tones", model.saturation_count(0), clipped_sent[0]));
    saturation_expect(0, "SATURATIONS[0] past its ceiling");

    // reads as the hot stream leaves on both lanes
    ceiling_reads = saturation_reads;
    while (tones_received < expect_count - 1000) begin
      repeat (random_below(3)) @(negedge apb_clk);
      saturation_expect(random_below(8) == 0 ? random_between(1, 7) : 0, "reads of the hot stream");
    end
    $display("case %s: %0d clipped tones before the read at the ceiling, %0d reads after it", case_name,
             ceiling_sent, saturation_reads - ceiling_reads);

    // core reset two cycles before the core would answer a read of the hot stream
    fork
      begin
        saturation_setup(0);
        @(negedge apb_clk);
        apb_penable = 1'b1;
        do
          @(posedge apb_clk);
        while (!apb_pready);
        if (apb_pslverr !== 1'b1 || apb_prdata !== 32'h0)
          fail($sformatf("read of SATURATIONS[0] cut short by a core reset gave 0x%08x (pslverr %0b), expected 0 with pslverr",
                         apb_prdata, apb_pslverr));
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      begin
        wait (read_pending);
        while (cycle < read_answer_edge - 3)
          @(posedge clk);
        assert_core_reset();
      end
    join
    if (read_done)
      fail("the core reset came after the answer cycle of the read it was to cut short");
    $display("core reset asserted in a read, after %0d tones in and %0d out", tones_sent, tones_received);
    repeat (20) @(posedge clk);
    release_core_reset();
    saturation_expect_quiet(0, cycle, "first read after the core reset");
    check_saturations("after the core reset");
    apb_expect(REG_CTRL, 32'h0, 1'b0, "after the core reset");
    apb_expect(REG_STATUS, STATUS_IDLE, 1'b0, "after the core reset");

    $display("saturation reads: %0d, with a clipped tone of the stream in the cycle two before the answer %0d, in the cycle before it %0d, two in one cycle %0d; cycles with two clipped tones of one stream %0d",
             saturation_reads, boundary_early, boundary_late, boundary_lanes, double_clips);
    if (boundary_early == 0 || boundary_late == 0 || boundary_lanes == 0 || double_clips == 0)
      fail("the reads did not meet clipped tones in both cycles before their answer, on both lanes");
  endtask

  // ------------------------------------------------------------------
  // end of run

  task automatic finish_bench();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", failures, test_name);
    $finish;
  endtask

  always @(posedge clk)
    if (failures > MAX_FAILURES && !finished)
      finish_bench();

  // ------------------------------------------------------------------
  // main sequence

  function automatic void seed_random(input string name);
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    for (int i = 0; i < name.len(); i++)
      random_state = (random_state << 5) + random_state + 32'(name[i]);
    if (random_state == 0)
      random_state = 1;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "alone":        run_alone();
      "group_latency": run_group_latency();
      "backpressure": run_backpressure();
      "backpressure_short": run_backpressure_short();
      "stream_major": run_stream_major();
      "errors":       run_errors();
      "enable":       run_enable();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "packet":       run_packet();
      "edges":        run_edges();
      "gaps":         run_gaps();
      "saturation":   run_saturation();
      "empty_ranges": run_empty_ranges();
      "ready_parity": run_ready_parity();
      "tap_trust":    run_tap_trust();
      "apb_flush":    run_apb_flush();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A second test in the same simulation starts from a power-up of its own, with its own
  // random sequence, so it runs as it would alone.
  task automatic run_next_test(input string name);
    $display("test %s follows", name);
    test_name = name;
    seed_random(name);
    checking = 1'b0;
    expect_active = 1'b0;
    outputs_allowed = 1'b0;
    drive_on = 1'b0;
    cases_loaded = 0;
    power_up();
    run_test(name);
  endtask

  // +then= takes a list of tests separated by commas
  task automatic run_following_tests(input string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        if (i > from)
          run_next_test(names.substr(from, i - 1));
        from = i + 1;
      end
  endtask

  initial begin
    cycle = 0;
    cases_loaded = 0;
    failures = 0;
    last_progress = 0;
    finished = 1'b0;
    checking = 1'b0;
    expect_active = 1'b0;
    core_in_reset = 1'b0;
    apb_in_reset = 1'b0;
    apb_resets = 0;
    clk_edge_time = 0.0;
    read_pending = 1'b0;
    read_done = 1'b0;
    read_stream = 0;
    read_answer_edge = 0;
    read_value = '0;
    foreach (clip_edge_count[s]) clip_edge_count[s] = 0;
    foreach (clip_last_count[s]) clip_last_count[s] = 0;
    foreach (last_clip_cycle[s]) last_clip_cycle[s] = -1;
    saturation_reads = 0;
    boundary_early = 0;
    boundary_late = 0;
    boundary_lanes = 0;
    double_clips = 0;
    det_ready_must_be_low = 1'b0;
    outputs_allowed = 1'b0;
    latency_every_stream = 1'b0;
    ready_pattern = READY_ALWAYS;
    ready_percent = 100;
    ready_stretch = 0;
    ready_period = 1;
    ready_mask = 8'h01;
    ready_phase = 0;
    readback_from_file = 1'b0;
    drive_even = 1'b0;
    plan_n = 0;
    tone_count = 0;
    symbol_time_cycles = 0;
    symbol_time_tones = 0;
    reset_case_state();
    foreach (expect_length[s]) expect_length[s] = 0;
    foreach (expect_symbols[s]) expect_symbols[s] = 0;
    foreach (file_symbols[s]) file_symbols[s] = 0;

    next_det_valid = 2'b00;
    next_det_i = '0;
    next_det_q = '0;
    next_det_weight = '0;
    next_det_stream = '0;
    next_det_bin = '0;
    next_dm_ready = 1'b0;
    next_det_first = 2'b00;
    det_valid = 2'b00;
    det_i = '0;
    det_q = '0;
    det_weight = '0;
    det_stream = '0;
    det_bin = '0;
    det_first = '0;
    dm_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;

    lanes = DESIGN_LANES;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_override))
      case_override = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", cycle_limit))
      cycle_limit = 2000000;
    seed_random(test_name);
    $display("test %s, seed %0d, clock %.3f ns, %0d lanes", test_name, seed, clk_period, lanes);

    power_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", next_test))
      run_following_tests(next_test);
    finish_bench();
  end

endmodule
