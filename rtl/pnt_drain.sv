// Drain scheduler. It counts the symbols that the writer announces for each
// stream, cuts them into runs of up to 16 words and hands the runs to lanes with
// a free slot, taking the streams in turn and those with stored coefficients
// first. A three-stage lookup finds where each run starts in the tone plan, and
// pnt_drain_lane then issues the run's reads and tone commands. A scan that visits
// one stream at a time reports the lowest word the stream may still read and
// each symbol whose runs have all finished.
module pnt_drain
  import pnt_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  cfg_t                          cfg,
  input  logic                          cfg_init,
  input  logic                          slot_phase,
  input  logic                          ready,

  input  logic                          sym_valid,
  input  logic [2:0]                    sym_stream,
  // The drain counts symbols and words itself, so parity and base are not needed.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          sym_par,
  input  logic [9:0]                    sym_base,
  // verilator lint_on UNUSEDSIGNAL
  output logic [STREAMS-1:0][9:0]       rd_ptr,
  output logic [STREAMS-1:0]            sym_drained,
  input  logic [STREAMS-1:0][1:0]       wr_claim,

  input  logic                          coef_valid,
  input  logic [2:0]                    coef_stream,
  input  logic                          coef_par,

  output logic [LANES-1:0]              rd_en,
  output logic [LANES-1:0][2:0]         rd_stream,
  output logic [LANES-1:0][8:0]         rd_word,

  output logic [LANES-1:0]              land_word,
  output logic [LANES-1:0]              land_prev,
  output logic [LANES-1:0]              land_next,
  output logic [LANES-1:0]              land_set,
  output logic [LANES-1:0]              cmd_valid,
  output logic [LANES-1:0][7:0]         cmd_tone,
  output logic [LANES-1:0]              cmd_pop,
  output logic [LANES-1:0]              cmd_first,
  output logic [LANES-1:0]              cmd_last,
  output logic [LANES-1:0]              cmd_adj_prev,
  output logic [LANES-1:0]              cmd_adj_next,
  output logic [LANES-1:0]              cmd_set,
  output logic [LANES-1:0][2:0]         cmd_stream,
  output logic [LANES-1:0][11:0]        cmd_bin,
  output logic [LANES-1:0]              coef_load,
  output logic [LANES-1:0][3:0]         coef_index,
  output logic                          busy
);

  localparam int LANE_BITS  = (LANES > 2) ? 2 : 1;
  localparam int RUN_WORDS  = 16;
  localparam int SCAN_STEPS = 6 + 2 * LANES;

  // streams
  logic [1:0]  pending [STREAMS];
  logic [9:0]  assign_ptr [STREAMS];
  logic [8:0]  assign_left [STREAMS];
  logic        assign_par [STREAMS];
  logic [1:0]  coef_ready [STREAMS];
  logic [1:0]  assigned [STREAMS];
  logic        drain_par [STREAMS];
  logic [15:0] ready_bits;

  // lanes
  logic [LANES-1:0]           want;
  logic [LANES-1:0]           empty;
  logic [LANES-1:0]           reserve_slot;
  logic [LANES-1:0]           reserve;
  logic [LANES-1:0]           fill;
  logic [LANES-1:0][1:0]      slot_valid;
  logic [LANES-1:0][1:0][2:0] slot_stream;
  logic [LANES-1:0][1:0]      slot_par;
  logic [LANES-1:0][1:0][9:0] slot_low;
  logic [LANES-1:0]           read_request;
  logic [LANES-1:0][2:0]      read_stream;
  logic [LANES-1:0]           read_grant;
  logic [LANES-1:0]           lane_busy;
  logic                       read_turn;
  logic                       turn_before;
  logic [STREAMS-1:0][1:0]    read_claim;
  logic [LANE_BITS-1:0]       read_first;

  // tone plan
  logic [RANGES-1:0]          range_used;
  logic [RANGES-1:0][3:0]     range_after_next;
  logic [RANGES-1:0][3:0]     range_after;

  // assignment
  logic                 pick_lane_found;
  logic [LANE_BITS-1:0] pick_lane;
  logic [STREAMS-1:0]   eligible;
  logic [STREAMS-1:0]   correctable;
  logic                 pick_stream_found;
  logic [2:0]           pick_stream;
  logic [2:0]           last_stream;
  logic                 go;
  logic [8:0]           left_words;
  logic                 fits;
  logic [4:0]           run_length;

  // lookup stage A: the run
  logic                 a_valid;
  logic [LANE_BITS-1:0] a_lane;
  logic                 a_slot;
  logic [2:0]           a_stream;
  logic                 a_par;
  logic [9:0]           a_ptr;
  logic [8:0]           a_left;
  logic [3:0]           a_last_word;
  logic [2:0]           a_last_tone;
  logic                 a_prev;
  logic                 a_next;
  logic [11:0]          a_position;
  logic [RANGES-1:0]    a_above;

  // lookup stage B: ranges that start at or below the run
  logic                 b_valid;
  logic [LANE_BITS-1:0] b_lane;
  logic                 b_slot;
  logic [2:0]           b_stream;
  logic                 b_par;
  logic [9:0]           b_ptr;
  logic [3:0]           b_last_word;
  logic [2:0]           b_last_tone;
  logic                 b_prev;
  logic                 b_next;
  logic [11:0]          b_position;
  logic [RANGES-1:0]    b_above;
  logic [RANGES-1:0]    b_select;
  logic [3:0]           b_range;
  logic [3:0]           b_after;
  logic [12:0]          b_offset;
  logic [11:0]          b_start;

  // lookup stage C: the range and the distance into it
  logic                 c_valid;
  logic [LANE_BITS-1:0] c_lane;
  logic                 c_slot;
  logic [2:0]           c_stream;
  logic                 c_par;
  logic [9:0]           c_ptr;
  logic [3:0]           c_last_word;
  logic [2:0]           c_last_tone;
  logic                 c_prev;
  logic                 c_next;
  logic [3:0]           c_range;
  logic [3:0]           c_after;
  logic [11:0]          c_delta;
  logic [11:0]          c_start;

  // scan of one stream at a time
  logic [2:0]           scan;
  logic [3:0]           scan_step;
  logic                 scan_last;
  logic [9:0]           scan_least;
  logic                 scan_par;
  logic                 scan_idle;
  logic                 scan_seen;
  logic [2:0]           scan_stream;
  logic                 scan_run_par;
  logic [9:0]           scan_low;
  logic                 scan_hit;
  logic                 pick_hit;
  logic                 pick_par;
  logic [9:0]           pick_offset;
  logic                 scan_lower;
  logic [9:0]           scan_future;
  logic                 scan_done;

  function automatic logic [2:0] rotate_pick(input logic [STREAMS-1:0] request,
                                             input logic [2:0] last);
    rotate_pick = last;
    for (int k = STREAMS; k >= 1; k--) begin
      if (request[3'(last + 3'(k))]) begin
        rotate_pick = 3'(last + 3'(k));
      end
    end
  endfunction

  // read turns
  // A read decided in a cycle with slot_phase = 0 reaches the macros in their read slot. When
  // that cycle gave no turn, the next one does if its ready is high, so that a ready that is
  // high only in cycles of one parity still moves the drain. Such a read reaches the macros
  // in the write slot, so it keeps off the macro that the writer may write then (wr_claim).
  always_ff @(posedge clk) begin
    if (rst) begin
      turn_before <= 1'b0;
    end else begin
      turn_before <= read_turn;
    end
  end

  assign read_turn = ready & (~slot_phase | ~turn_before);
  assign read_claim = slot_phase ? wr_claim : '0;

  // ranges that hold tones, and the next such range after each
  // The plan changes only while the core is idle, so both tables are registered and
  // recomputed every cycle. A range with STOP = START - 1 is empty.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RANGES; r++) begin
      range_used[r] <= (5'(r) < cfg.nr) && (cfg.stop[r] >= cfg.start[r]);
    end
  end

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      range_after_next[r] = '0;
      for (int k = RANGES - 1; k > r; k--) begin
        if (range_used[k]) begin
          range_after_next[r] = 4'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    range_after <= range_after_next;
  end

  // per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign reserve[l] = go & (pick_lane == LANE_BITS'(l));
    assign fill[l]    = c_valid & (c_lane == LANE_BITS'(l));

    pnt_drain_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .init           (cfg_init),
      .advance        (ready),
      .read_turn      (read_turn),
      .read_claim     (read_claim),
      .plan_start     (cfg.start),
      .plan_stop      (cfg.stop),
      .plan_after     (range_after),
      .coef_ready     (ready_bits),
      .want           (want[l]),
      .empty          (empty[l]),
      .reserve_slot   (reserve_slot[l]),
      .reserve        (reserve[l]),
      .fill           (fill[l]),
      .fill_slot      (c_slot),
      .fill_stream    (c_stream),
      .fill_par       (c_par),
      .fill_ptr       (c_ptr),
      .fill_last_word (c_last_word),
      .fill_last_tone (c_last_tone),
      .fill_prev      (c_prev),
      .fill_next      (c_next),
      .fill_bin       (c_start + c_delta),
      .fill_range     (c_range),
      .fill_after     (c_after),
      .fill_adj_prev  (c_delta != 12'd0),
      .slot_valid     (slot_valid[l]),
      .slot_stream    (slot_stream[l]),
      .slot_par       (slot_par[l]),
      .slot_low       (slot_low[l]),
      .read_request   (read_request[l]),
      .read_stream    (read_stream[l]),
      .read_grant     (read_grant[l]),
      .rd_en          (rd_en[l]),
      .rd_stream      (rd_stream[l]),
      .rd_word        (rd_word[l]),
      .land_word      (land_word[l]),
      .land_prev      (land_prev[l]),
      .land_next      (land_next[l]),
      .land_set       (land_set[l]),
      .cmd_valid      (cmd_valid[l]),
      .cmd_tone       (cmd_tone[l]),
      .cmd_pop        (cmd_pop[l]),
      .cmd_first      (cmd_first[l]),
      .cmd_last       (cmd_last[l]),
      .cmd_adj_prev   (cmd_adj_prev[l]),
      .cmd_adj_next   (cmd_adj_next[l]),
      .cmd_set        (cmd_set[l]),
      .cmd_stream     (cmd_stream[l]),
      .cmd_bin        (cmd_bin[l]),
      .coef_load      (coef_load[l]),
      .coef_index     (coef_index[l]),
      .busy           (lane_busy[l])
    );
  end

  // read arbitration
  // The buffer serves one read per group of two streams and cycle. Lanes that ask
  // for the same group are ranked from read_first, which moves on every read turn.
  function automatic int read_rank(input int lane, input logic [LANE_BITS-1:0] first);
    read_rank = (lane >= int'(first)) ? lane - int'(first) : lane + LANES - int'(first);
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_grant[l] = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (k != l && read_request[k] && read_stream[k][2:1] == read_stream[l][2:1]
            && read_rank(k, read_first) < read_rank(l, read_first)) begin
          read_grant[l] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      read_first <= '0;
    end else if (read_turn) begin
      read_first <= (read_first == LANE_BITS'(LANES - 1)) ? '0 : read_first + 1'b1;
    end
  end

  // lane and stream choice
  // An empty lane goes first, so that every lane has a run before any gets a second.
  always_comb begin
    pick_lane_found = 1'b0;
    pick_lane       = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (want[l]) begin
        pick_lane_found = 1'b1;
        pick_lane       = LANE_BITS'(l);
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (empty[l]) begin
        pick_lane = LANE_BITS'(l);
      end
    end
  end

  // A stream is not picked in the cycle after it was picked. The writer announces the
  // symbols of a symbol time one a cycle, lowest stream first, so without this the first
  // stream would take a second run before the others had their first, and at two lanes the
  // last stream's first run would start a whole run later, after its writer had filled the
  // ring's free words with the next symbol.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      eligible[s]    = (pending[s] != 2'd0) && !(a_valid && a_stream == 3'(s));
      correctable[s] = eligible[s] & coef_ready[s][assign_par[s]];
    end
    pick_stream_found = |eligible;
    pick_stream = rotate_pick((|correctable) ? correctable : eligible, last_stream);
  end

  assign go         = pick_lane_found & pick_stream_found;
  assign left_words = assign_left[pick_stream];
  assign fits       = (left_words <= 9'(RUN_WORDS));
  assign run_length = fits ? left_words[4:0] : 5'(RUN_WORDS);

  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      last_stream <= 3'd7;
    end else if (go) begin
      last_stream <= pick_stream;
    end
  end

  // streams
  // The assignment state and the read pointer of a stream sit behind clock gates
  // that open only when that stream is picked or scanned, and in reset.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       assign_clk;
    logic       pointer_clk;
    logic [9:0] ptr;
    logic [8:0] left;
    logic       par;
    logic [9:0] floor;
    logic       own_fits;
    logic [4:0] own_length;

    // The stream's own run length equals the picked one whenever its gate opens, and keeps the
    // pick and its multiplexers off the pointer's adder.
    assign own_fits = left <= 9'(RUN_WORDS);
    assign own_length = own_fits ? left[4:0] : 5'(RUN_WORDS);

    pnt_clock_gate u_gate_assign (
      .clk         (clk),
      .enable      (rst | cfg_init | (go & (pick_stream == 3'(s)))),
      .test_enable (scan_en),
      .gated_clk   (assign_clk)
    );

    pnt_clock_gate u_gate_pointer (
      .clk         (clk),
      .enable      (rst | cfg_init | (scan_last & (scan == 3'(s)))),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge assign_clk) begin
      if (rst || cfg_init) begin
        ptr  <= '0;
        left <= cfg.wps;
        par  <= 1'b0;
      end else begin
        ptr <= ptr + 10'(own_length);
        if (own_fits) begin
          left <= cfg.wps;
          par  <= ~par;
        end else begin
          left <= left - 9'(RUN_WORDS);
        end
      end
    end

    always_ff @(posedge pointer_clk) begin
      if (rst || cfg_init) begin
        floor <= '0;
      end else begin
        floor <= floor + scan_least;
      end
    end

    assign assign_ptr[s]  = ptr;
    assign assign_left[s] = left;
    assign assign_par[s]  = par;
    assign rd_ptr[s]      = floor;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst || cfg_init) begin
        pending[s]     <= '0;
        assigned[s]    <= '0;
        drain_par[s]   <= 1'b0;
        coef_ready[s]  <= '0;
        sym_drained[s] <= 1'b0;
      end else begin
        pending[s] <= pending[s] + {1'b0, sym_valid && sym_stream == 3'(s)}
                    - {1'b0, go && pick_stream == 3'(s) && fits};

        if (go && pick_stream == 3'(s) && fits) begin
          assigned[s][assign_par[s]] <= 1'b1;
        end

        sym_drained[s] <= 1'b0;
        if (scan_done && scan == 3'(s)) begin
          sym_drained[s]          <= 1'b1;
          assigned[s][scan_par]   <= 1'b0;
          coef_ready[s][scan_par] <= 1'b0;
          drain_par[s]            <= ~scan_par;
        end

        if (coef_valid && coef_stream == 3'(s)) begin
          coef_ready[s][coef_par] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      ready_bits[2*s]     = coef_ready[s][0];
      ready_bits[2*s + 1] = coef_ready[s][1];
    end
  end

  // lookup stage A
  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= go;
    end
    a_lane      <= pick_lane;
    a_slot      <= reserve_slot[pick_lane];
    a_stream    <= pick_stream;
    a_par       <= assign_par[pick_stream];
    a_ptr       <= assign_ptr[pick_stream];
    a_left      <= left_words;
    a_last_word <= 4'(run_length - 5'd1);
    a_last_tone <= fits ? 3'(cfg.n - 13'd1) : 3'd7;
    a_prev      <= (left_words != cfg.wps);
    a_next      <= ~fits;
  end

  assign a_position = {cfg.wps - a_left, 3'd0};

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      a_above[r] = (5'(r) < cfg.nr) && ({1'b0, a_position} >= cfg.offset[r]);
    end
  end

  // lookup stage B
  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_lane      <= a_lane;
    b_slot      <= a_slot;
    b_stream    <= a_stream;
    b_par       <= a_par;
    b_ptr       <= a_ptr;
    b_last_word <= a_last_word;
    b_last_tone <= a_last_tone;
    b_prev      <= a_prev;
    b_next      <= a_next;
    b_position  <= a_position;
    b_above     <= a_above;
  end

  // The ranges ascend, so the ranges at or below the run's first position form a
  // prefix and the run lies in the last of them. An empty range has the offset of the
  // range after it, so the last of the prefix always holds tones.
  assign b_select = b_above & ~{1'b0, b_above[RANGES-1:1]};

  always_comb begin
    b_range  = '0;
    b_after  = '0;
    b_offset = '0;
    b_start  = '0;
    for (int r = 0; r < RANGES; r++) begin
      b_range  = b_range | ({4{b_select[r]}} & 4'(r));
      b_after  = b_after | ({4{b_select[r]}} & range_after[r]);
      b_offset = b_offset | ({13{b_select[r]}} & cfg.offset[r]);
      b_start  = b_start | ({12{b_select[r]}} & cfg.start[r]);
    end
  end

  // lookup stage C
  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
    c_lane      <= b_lane;
    c_slot      <= b_slot;
    c_stream    <= b_stream;
    c_par       <= b_par;
    c_ptr       <= b_ptr;
    c_last_word <= b_last_word;
    c_last_tone <= b_last_tone;
    c_prev      <= b_prev;
    c_next      <= b_next;
    c_range     <= b_range;
    c_after     <= b_after;
    c_delta     <= b_position - b_offset[11:0];
    c_start     <= b_start;
  end

  // scan
  // A visit looks first at the words of the stream not yet assigned, then at the
  // lookup stages in the order in which runs pass them, then at the lane slots. A
  // run moves one place per cycle in the same order, so the visit cannot miss it.
  // Each candidate is taken into a register at one step and compared at the next,
  // and the last step only writes the result.
  // Words once passed are never read again, so the read pointer only moves up and
  // a value that is a few cycles old is still safe. A symbol is drained when all
  // its runs were assigned before the visit began and none of them was seen.
  assign scan_future = assign_ptr[scan] - {9'd0, assign_left[scan] != cfg.wps};
  assign scan_last   = (scan_step == 4'(SCAN_STEPS - 1));

  always_comb begin
    scan_seen    = 1'b0;
    scan_stream  = '0;
    scan_run_par = 1'b0;
    scan_low     = '0;
    case (scan_step)
      4'd1: begin
        scan_seen    = a_valid;
        scan_stream  = a_stream;
        scan_run_par = a_par;
        scan_low     = a_ptr - {9'd0, a_prev};
      end
      4'd2: begin
        scan_seen    = b_valid;
        scan_stream  = b_stream;
        scan_run_par = b_par;
        scan_low     = b_ptr - {9'd0, b_prev};
      end
      4'd3: begin
        scan_seen    = c_valid;
        scan_stream  = c_stream;
        scan_run_par = c_par;
        scan_low     = c_ptr - {9'd0, c_prev};
      end
      default: begin
        // the last two steps take no candidate
        for (int l = 0; l < LANES; l++) begin
          for (int k = 0; k < 2; k++) begin
            if (scan_step == 4'(4 + 2 * l + k)) begin
              scan_seen    = slot_valid[l][k];
              scan_stream  = slot_stream[l][k];
              scan_run_par = slot_par[l][k];
              scan_low     = slot_low[l][k];
            end
          end
        end
      end
    endcase
  end

  assign scan_hit   = scan_seen && (scan_stream == scan);
  assign scan_lower = pick_hit && (pick_offset < scan_least);
  assign scan_done  = scan_last && scan_idle;

  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      pick_hit <= 1'b0;
    end else begin
      pick_hit <= scan_hit;
    end
    pick_par    <= scan_run_par;
    pick_offset <= scan_low - rd_ptr[scan];
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      scan       <= '0;
      scan_step  <= '0;
      scan_least <= '0;
      scan_idle  <= 1'b0;
      scan_par   <= 1'b0;
    end else if (scan_step == 4'd0) begin
      scan_step  <= 4'd1;
      scan_least <= scan_future - rd_ptr[scan];
      scan_par   <= drain_par[scan];
      scan_idle  <= assigned[scan][drain_par[scan]];
    end else begin
      if (pick_hit && pick_par == scan_par) begin
        scan_idle <= 1'b0;
      end
      if (scan_lower) begin
        scan_least <= pick_offset;
      end
      if (scan_last) begin
        scan      <= scan + 3'd1;
        scan_step <= '0;
      end else begin
        scan_step <= scan_step + 4'd1;
      end
    end
  end

  always_comb begin
    busy = (|lane_busy) | a_valid | b_valid | c_valid;
    for (int s = 0; s < STREAMS; s++) begin
      busy = busy | (pending[s] != 2'd0) | (assigned[s] != 2'd0);
    end
  end

endmodule
