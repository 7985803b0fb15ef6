// Run control of one lane in the drain. It keeps two run slots, indexed by the
// carry set that the run uses in the lane: the head slot's run issues one tone
// command per cycle while the reads of both runs go out in order, so the next run's
// words and coefficients are in the lane before the current run ends. A walk of the
// tone plan gives each tone its bin and adjacency, and landing tags tell the lane
// where each word returning from the buffer belongs.
module pnt_drain_lane
  import pnt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    init,
  input  logic                    advance,
  input  logic                    read_turn,
  input  logic [STREAMS-1:0][1:0] read_claim,
  input  logic [RANGES-1:0][11:0] plan_start,
  input  logic [RANGES-1:0][11:0] plan_stop,
  input  logic [RANGES-1:0][3:0]  plan_after,
  input  logic [15:0]             coef_ready,

  output logic                    want,
  output logic                    empty,
  output logic                    reserve_slot,
  input  logic                    reserve,
  input  logic                    fill,
  input  logic                    fill_slot,
  input  logic [2:0]              fill_stream,
  input  logic                    fill_par,
  input  logic [9:0]              fill_ptr,
  input  logic [3:0]              fill_last_word,
  input  logic [2:0]              fill_last_tone,
  input  logic                    fill_prev,
  input  logic                    fill_next,
  input  logic [11:0]             fill_bin,
  input  logic [3:0]              fill_range,
  input  logic [3:0]              fill_after,
  input  logic                    fill_adj_prev,

  output logic [1:0]              slot_valid,
  output logic [1:0][2:0]         slot_stream,
  output logic [1:0]              slot_par,
  output logic [1:0][9:0]         slot_low,

  output logic                    read_request,
  output logic [2:0]              read_stream,
  input  logic                    read_grant,
  output logic                    rd_en,
  output logic [2:0]              rd_stream,
  output logic [8:0]              rd_word,
  output logic                    land_word,
  output logic                    land_prev,
  output logic                    land_next,
  output logic                    land_set,

  output logic                    cmd_valid,
  output logic [7:0]              cmd_tone,
  output logic                    cmd_pop,
  output logic                    cmd_first,
  output logic                    cmd_last,
  output logic                    cmd_adj_prev,
  output logic                    cmd_adj_next,
  output logic                    cmd_set,
  output logic [2:0]              cmd_stream,
  output logic [11:0]             cmd_bin,
  output logic                    coef_load,
  output logic [3:0]              coef_index,
  output logic                    busy
);

  localparam int ENTRIES = 3;

  localparam logic [1:0] READ_PREV  = 2'd0;
  localparam logic [1:0] READ_WORDS = 2'd1;
  localparam logic [1:0] READ_NEXT  = 2'd2;
  localparam logic [1:0] READ_DONE  = 2'd3;

  // run slots
  logic [1:0]  reserved;
  logic [1:0]  loaded;
  logic [9:0]  run_ptr [2];
  logic [3:0]  run_last_word [2];
  logic [2:0]  run_last_tone [2];
  logic [1:0]  run_prev;
  logic [1:0]  run_next;
  logic [11:0] run_bin [2];
  logic [3:0]  run_range [2];
  logic [3:0]  run_after [2];
  logic [1:0]  run_adj_prev;
  logic [1:0]  read_state [2];
  logic [3:0]  read_count [2];
  logic        head;
  logic        tail;
  logic        started;

  // plan walk of the head run
  logic        fresh;
  logic [2:0]  walk_tone;
  logic [3:0]  walk_word;
  logic [11:0] walk_bin;
  logic [3:0]  walk_range;
  logic [3:0]  walk_after;
  logic        walk_adj_prev;
  logic [11:0] range_stop;
  logic [11:0] next_start;

  // words in the lane
  logic [1:0]  credits;
  logic [1:0]  landed;
  logic [1:0]  prev_ok;
  logic [1:0]  next_ok;

  // landing tags, one stage per cycle of read latency
  logic [RD_LAT:0] tag_word;
  logic [RD_LAT:0] tag_prev;
  logic [RD_LAT:0] tag_next;
  logic [RD_LAT:0] tag_set;

  // decisions
  logic        read_slot;
  logic [1:0]  read_kind;
  logic        read_take;
  logic [8:0]  read_ptr;
  logic        last_word;
  logic        final_tone;
  logic        first_tone;
  logic        pop;
  logic        data_ok;
  logic        issue;
  logic        load_head;
  logic        load_tail;
  logic        load;
  logic        load_slot;
  logic [7:0]  tone_onehot;

  // gated clocks for the run records, the read address and the command fields
  logic [1:0] fill_clk;
  logic       read_clk;
  logic       cmd_clk;

  assign tail = ~head;

  // assignment
  // A free head slot means a free tail slot as well, because the head only moves
  // on to a slot that holds or awaits a run.
  assign want         = ~slot_valid[tail] & ~reserved[tail];
  assign empty        = ~slot_valid[head] & ~reserved[head];
  assign reserve_slot = empty ? head : tail;

  // lowest word still to read
  // A run reads consecutive words, so its low word starts at the first read and moves up
  // by one with each read taken. A word once read is held by the lane and its ring word
  // can be released at once: the read reaches the macro two cycles after it is taken, and
  // a write to the same ring word needs the drain's scan and the writer's interlock, which
  // take longer.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [9:0] low;

    always_ff @(posedge clk) begin
      if (fill && fill_slot == 1'(k)) begin
        low <= fill_ptr - {9'd0, fill_prev};
      end else if (read_take && read_slot == 1'(k)) begin
        low <= low + 10'd1;
      end
    end

    assign slot_low[k] = low;
  end

  // reads
  assign read_slot = (~slot_valid[head] | (read_state[head] != READ_DONE)) ? head : tail;
  assign read_kind = read_state[read_slot];
  assign read_stream = slot_stream[read_slot];

  always_comb begin
    case (read_kind)
      READ_PREV:  read_ptr = 9'(run_ptr[read_slot] - 10'd1);
      READ_WORDS: read_ptr = 9'(run_ptr[read_slot] + {6'd0, read_count[read_slot]});
      default:    read_ptr = 9'(run_ptr[read_slot] + {6'd0, run_last_word[read_slot]} + 10'd1);
    endcase
  end

  assign read_request = read_turn & slot_valid[read_slot] & (read_kind != READ_DONE)
                      & ((read_kind != READ_WORDS) | (credits != 2'(ENTRIES)))
                      & ~read_claim[read_stream][read_ptr[0]];
  assign read_take    = read_request & read_grant;

  // tone issue
  assign last_word  = (walk_word == run_last_word[head]);
  assign final_tone = last_word & (walk_tone == run_last_tone[head]);
  assign first_tone = (walk_word == 4'd0) & (walk_tone == 3'd0);
  assign pop        = (walk_tone == 3'd7) | final_tone;

  always_comb begin
    data_ok = (landed != 2'd0);
    if (first_tone && run_prev[head] && !prev_ok[head]) begin
      data_ok = 1'b0;
    end
    if (walk_tone == 3'd7) begin
      if (!last_word && landed < 2'd2) begin
        data_ok = 1'b0;
      end
      if (last_word && run_next[head] && !next_ok[head]) begin
        data_ok = 1'b0;
      end
    end
  end

  assign issue = advance & fresh & loaded[head] & data_ok;

  // coefficient loads
  // The lane keeps one spare set, so the tail run loads only after the head run
  // has sent its first tone, which copies the spare into the multipliers.
  assign load_head = slot_valid[head] & ~loaded[head]
                   & coef_ready[{slot_stream[head], slot_par[head]}];
  assign load_tail = slot_valid[tail] & ~loaded[tail] & started
                   & coef_ready[{slot_stream[tail], slot_par[tail]}];
  assign load      = advance & (load_head | load_tail);
  assign load_slot = load_head ? head : tail;

  always_comb begin
    tone_onehot = '0;
    tone_onehot[walk_tone] = 1'b1;
  end

  // Empty ranges are skipped through the drain's table of the next range that holds tones.
  assign range_stop = plan_stop[walk_range];
  assign next_start = plan_start[walk_after];

  // slot state
  always_ff @(posedge clk) begin
    if (rst || init) begin
      slot_valid <= '0;
      reserved   <= '0;
      loaded     <= '0;
      head       <= 1'b0;
      started    <= 1'b0;
      prev_ok    <= '0;
      next_ok    <= '0;
    end else begin
      if (reserve) begin
        reserved[reserve_slot] <= 1'b1;
      end

      if (fill) begin
        slot_valid[fill_slot] <= 1'b1;
        reserved[fill_slot]   <= 1'b0;
        loaded[fill_slot]     <= 1'b0;
        prev_ok[fill_slot]    <= 1'b0;
        next_ok[fill_slot]    <= 1'b0;
      end

      if (tag_prev[RD_LAT]) begin
        prev_ok[tag_set[RD_LAT]] <= 1'b1;
      end
      if (tag_next[RD_LAT]) begin
        next_ok[tag_set[RD_LAT]] <= 1'b1;
      end

      if (load) begin
        loaded[load_slot] <= 1'b1;
      end

      if (issue) begin
        if (final_tone) begin
          slot_valid[head] <= 1'b0;
          head             <= tail;
          started          <= 1'b0;
        end else begin
          started <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_record
    logic [2:0]  stream;
    logic        par;
    logic [9:0]  ptr;
    logic [3:0]  end_word;
    logic [2:0]  end_tone;
    logic        prev;
    logic        next;
    logic [11:0] bin;
    logic [3:0]  range;
    logic [3:0]  after;
    logic        adj_prev;

    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill & (fill_slot == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[k])
    );

    always_ff @(posedge fill_clk[k]) begin
      stream    <= fill_stream;
      par       <= fill_par;
      ptr       <= fill_ptr;
      end_word  <= fill_last_word;
      end_tone  <= fill_last_tone;
      prev      <= fill_prev;
      next      <= fill_next;
      bin       <= fill_bin;
      range     <= fill_range;
      after     <= fill_after;
      adj_prev  <= fill_adj_prev;
    end

    assign slot_stream[k]   = stream;
    assign slot_par[k]      = par;
    assign run_ptr[k]       = ptr;
    assign run_last_word[k] = end_word;
    assign run_last_tone[k] = end_tone;
    assign run_prev[k]      = prev;
    assign run_next[k]      = next;
    assign run_bin[k]       = bin;
    assign run_range[k]     = range;
    assign run_after[k]     = after;
    assign run_adj_prev[k]  = adj_prev;
  end

  // read sequence of each run: the word before, the run's words, the word after
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst || init) begin
        read_state[k] <= READ_DONE;
        read_count[k] <= '0;
      end else if (fill && fill_slot == 1'(k)) begin
        read_state[k] <= fill_prev ? READ_PREV : READ_WORDS;
        read_count[k] <= '0;
      end else if (read_take && read_slot == 1'(k)) begin
        case (read_state[k])
          READ_PREV: begin
            read_state[k] <= READ_WORDS;
          end
          READ_WORDS: begin
            if (read_count[k] == run_last_word[k]) begin
              read_state[k] <= run_next[k] ? READ_NEXT : READ_DONE;
            end
            read_count[k] <= read_count[k] + 4'd1;
          end
          default: begin
            read_state[k] <= READ_DONE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en    <= 1'b0;
      tag_word <= '0;
      tag_prev <= '0;
      tag_next <= '0;
    end else begin
      rd_en    <= read_take;
      tag_word <= {tag_word[RD_LAT-1:0], read_take & (read_kind == READ_WORDS)};
      tag_prev <= {tag_prev[RD_LAT-1:0], read_take & (read_kind == READ_PREV)};
      tag_next <= {tag_next[RD_LAT-1:0], read_take & (read_kind == READ_NEXT)};
    end
  end

  always_ff @(posedge clk) begin
    tag_set <= {tag_set[RD_LAT-1:0], read_slot};
  end

  pnt_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_stream <= read_stream;
    rd_word   <= read_ptr;
  end

  assign land_word = tag_word[RD_LAT];
  assign land_prev = tag_prev[RD_LAT];
  assign land_next = tag_next[RD_LAT];
  assign land_set  = tag_set[RD_LAT];

  // words read and not yet consumed, and words landed and not yet consumed
  // A credit returns only when the lane takes the word's last tone command, so a landing word
  // never replaces one that a held command still uses.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      landed  <= '0;
    end else begin
      credits <= credits + {1'b0, read_take & (read_kind == READ_WORDS)}
               - {1'b0, advance & cmd_valid & cmd_pop};
      landed  <= landed + {1'b0, tag_word[RD_LAT]} - {1'b0, issue & pop};
    end
  end

  // plan walk
  always_ff @(posedge clk) begin
    if (rst || init) begin
      fresh <= 1'b0;
    end else if (issue && final_tone) begin
      fresh <= slot_valid[tail];
    end else if (!fresh && slot_valid[head]) begin
      fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((issue && final_tone) || !fresh) begin
      walk_tone     <= '0;
      walk_word     <= '0;
      walk_bin      <= run_bin[issue ? tail : head];
      walk_range    <= run_range[issue ? tail : head];
      walk_after    <= run_after[issue ? tail : head];
      walk_adj_prev <= run_adj_prev[issue ? tail : head];
    end else if (issue) begin
      walk_tone <= walk_tone + 3'd1;
      if (walk_tone == 3'd7) begin
        walk_word <= walk_word + 4'd1;
      end
      if (walk_bin == range_stop) begin
        walk_bin      <= next_start;
        walk_range    <= walk_after;
        walk_after    <= plan_after[walk_after];
        walk_adj_prev <= 1'b0;
      end else begin
        walk_bin      <= walk_bin + 12'd1;
        walk_adj_prev <= 1'b1;
      end
    end
  end

  // lane commands
  always_ff @(posedge clk) begin
    if (rst || init) begin
      cmd_valid <= 1'b0;
      coef_load <= 1'b0;
    end else if (advance) begin
      cmd_valid <= issue;
      coef_load <= load;
    end
  end

  pnt_clock_gate u_gate_cmd (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_tone     <= tone_onehot;
    cmd_pop      <= pop;
    cmd_first    <= (walk_word == 4'd0);
    cmd_last     <= last_word;
    cmd_adj_prev <= walk_adj_prev;
    cmd_adj_next <= (walk_bin != range_stop);
    cmd_set      <= head;
    cmd_stream   <= slot_stream[head];
    cmd_bin      <= walk_bin;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      coef_index <= {slot_stream[load_slot], slot_par[load_slot]};
    end
  end

  assign busy = (|slot_valid) | (|reserved) | cmd_valid | (|tag_word) | (|tag_prev)
              | (|tag_next) | (credits != 2'd0);

endmodule
