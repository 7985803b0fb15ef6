// Transfers from the detector land in a three-entry skid behind the registered ready. The
// framing takes the head transfer, looks both bins up in the tone plan and compares each
// with its stream's expected bin, which is cheaper and earlier than comparing positions, and
// a second slot that cannot be settled in the same cycle stays alone at the head. Missing
// positions are filled with zero tones, two per cycle, before the tone that revealed them.
// The packet mark of the tone framed at position 0 is kept per stream, so that the tones of
// that symbol and of the next one skip the front end's rotation and the symbol's last tone
// restarts the tracker.
module pnt_ingress
  import pnt_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  cfg_t               cfg,
  input  logic               cfg_init,
  input  logic [1:0]         det_valid,
  input  logic [2*14-1:0]    det_i,
  input  logic [2*14-1:0]    det_q,
  input  logic [2*4-1:0]     det_weight,
  input  logic [2*3-1:0]     det_stream,
  input  logic [2*12-1:0]    det_bin,
  input  logic [1:0]         det_first,
  output logic               det_ready_q,
  input  logic               wr_stall,
  output tone_t [SLOTS-1:0]  tone,
  output logic               abort,
  output logic [4:0]         ev_flag,
  output logic [1:0]         ev_drop,
  output logic [1:0]         ev_fill,
  output logic               busy
);

  typedef struct packed {
    logic        packet;
    logic [2:0]  stream;
    logic [11:0] bin;
    logic [3:0]  weight;
    logic [13:0] q;
    logic [13:0] i;
  } arrival_t;

  typedef struct packed {
    logic                 second;
    arrival_t [SLOTS-1:0] slot;
  } transfer_t;

  // plan tables
  logic [RANGES-1:0][11:0] delta;
  logic [RANGES-1:0]       range_on;
  logic [RANGES-1:0]       range_used;
  logic [RANGES-1:0][11:0] start_after_next;
  logic [RANGES-1:0][11:0] start_after;
  logic [11:0]             first_bin_next;
  logic [11:0]             first_bin;
  logic [11:0]             last_bin_next;
  logic [11:0]             last_bin;

  // Positions stay below N <= 4000, so 12 bits hold them and the offsets are taken modulo
  // 4096. The differences are recomputed every cycle, reset included, and need no reset.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RANGES; r++) begin
      delta[r] <= cfg.offset[r][11:0] - cfg.start[r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_on <= '0;
    end else begin
      for (int r = 0; r < RANGES; r++) begin
        range_on[r] <= 5'(r) < cfg.nr;
      end
    end
  end

  // first and last bins of the plan, and the first bin after each range
  // Empty ranges (STOP = START - 1) hold no bin and are passed over. The tables take two
  // register stages, which the plan, written only while the core is idle, leaves time for.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RANGES; r++) begin
      range_used[r] <= (5'(r) < cfg.nr) && (cfg.stop[r] >= cfg.start[r]);
    end
  end

  always_comb begin
    first_bin_next = '0;
    last_bin_next = '0;
    for (int r = RANGES - 1; r >= 0; r--) begin
      if (range_used[r]) begin
        first_bin_next = cfg.start[r];
      end
    end
    for (int r = 0; r < RANGES; r++) begin
      if (range_used[r]) begin
        last_bin_next = cfg.stop[r];
      end
    end
    for (int r = 0; r < RANGES; r++) begin
      start_after_next[r] = '0;
      for (int k = RANGES - 1; k > r; k--) begin
        if (range_used[k]) begin
          start_after_next[r] = cfg.start[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_bin <= '0;
      last_bin <= '0;
    end else begin
      first_bin <= first_bin_next;
      last_bin <= last_bin_next;
    end
  end

  always_ff @(posedge clk) begin
    start_after <= start_after_next;
  end

  // skid
  transfer_t arriving;
  transfer_t head;
  transfer_t head_rest;
  logic [1:0] count;
  logic       push;
  logic       pop;
  logic       replace;

  assign push = det_ready_q && det_valid[0];

  always_comb begin
    arriving.second = det_valid[1];
    for (int k = 0; k < SLOTS; k++) begin
      arriving.slot[k].packet = det_first[k];
      arriving.slot[k].stream = det_stream[3*k +: 3];
      arriving.slot[k].bin = det_bin[12*k +: 12];
      arriving.slot[k].weight = det_weight[4*k +: 4];
      arriving.slot[k].q = det_q[14*k +: 14];
      arriving.slot[k].i = det_i[14*k +: 14];
    end
  end

  always_comb begin
    head_rest = head;
    head_rest.second = 1'b0;
    head_rest.slot[0] = head.slot[1];
  end

  pnt_ingress_skid #(
    .WIDTH($bits(transfer_t)),
    .DEPTH(3)
  ) u_skid (
    .clk,
    .rst,
    .push,
    .load(det_ready_q),
    .push_data(arriving),
    .pop,
    .replace,
    .replace_data(head_rest),
    .head,
    .count
  );

  // plan lookup of both slots
  logic [SLOTS-1:0]       in_plan;
  logic [SLOTS-1:0][11:0] pos;
  logic [SLOTS-1:0]       first;
  logic [SLOTS-1:0]       last;
  logic [SLOTS-1:0]       range_start;
  logic [SLOTS-1:0][11:0] next_bin;

  for (genvar k = 0; k < SLOTS; k++) begin : g_lookup
    pnt_ingress_lookup u_lookup (
      .start(cfg.start),
      .stop(cfg.stop),
      .delta,
      .start_after,
      .range_on,
      .first_bin,
      .last_bin,
      .bin(head.slot[k].bin),
      .in_plan(in_plan[k]),
      .pos(pos[k]),
      .first(first[k]),
      .last(last[k]),
      .range_start(range_start[k]),
      .next_bin(next_bin[k])
    );
  end

  // stream state: expected position q as "q = 0", "q = 1" or the bin of q, and q - 1
  logic [STREAMS-1:0]       expect_zero;
  logic [STREAMS-1:0]       expect_one;
  logic [STREAMS-1:0]       parity;
  logic [STREAMS-1:0][11:0] expect_bin;
  logic [STREAMS-1:0][11:0] last_pos;

  // packet marks of the symbol being framed and of the one before
  logic [STREAMS-1:0]       restart_symbol;
  logic [STREAMS-1:0]       restart_before;

  // fill state
  logic        filling;
  logic [2:0]  fill_stream;
  logic [11:0] fill_pos;
  logic [11:0] fill_end;
  logic        fill_wrap;
  logic [11:0] fill_bin;

  logic stall;
  logic active;
  logic run;

  assign run = count != 2'd0 && !filling && !stall;

  // slot 0 against the stored state
  arrival_t slot0;
  logic     match0;
  logic     ahead0;
  logic     accept0;
  logic     fill0;
  logic     outside0;
  logic     unframed0;
  logic     repeat0;

  assign slot0 = head.slot[0];
  assign match0 = slot0.bin == expect_bin[slot0.stream];
  assign ahead0 = slot0.bin > expect_bin[slot0.stream];

  always_comb begin
    accept0 = 1'b0;
    fill0 = 1'b0;
    outside0 = 1'b0;
    unframed0 = 1'b0;
    repeat0 = 1'b0;
    if (!in_plan[0]) begin
      outside0 = 1'b1;
    end else if (expect_zero[slot0.stream]) begin
      accept0 = first[0];
      unframed0 = !first[0];
    end else if (match0) begin
      accept0 = 1'b1;
    end else if (ahead0 || (first[0] && !expect_one[slot0.stream])) begin
      fill0 = 1'b1;
    end else begin
      repeat0 = 1'b1;
    end
  end

  // Slot 1 of the same stream after an accepted slot 0 is settled only in the plain cases
  // (the next bin, or the first bin after a last tone). Anything else is deferred to the next
  // cycle, where it is judged alone against the stored state, the first bin at q = 1 included.
  // A next bin that is in the plan is always the next position, because ranges that touch
  // continue the count.
  arrival_t slot1;
  logic     same;
  logic     match1;
  logic     ahead1;
  logic     follows1;
  logic     accept1;
  logic     defer1;
  logic     outside1;
  logic     unframed1;
  logic     repeat1;

  assign slot1 = head.slot[1];
  assign same = slot1.stream == slot0.stream;
  assign match1 = slot1.bin == expect_bin[slot1.stream];
  assign ahead1 = slot1.bin > expect_bin[slot1.stream];
  assign follows1 = slot1.bin == slot0.bin + 12'd1;

  always_comb begin
    accept1 = 1'b0;
    defer1 = 1'b0;
    outside1 = 1'b0;
    unframed1 = 1'b0;
    repeat1 = 1'b0;
    if (head.second) begin
      if (!in_plan[1]) begin
        outside1 = 1'b1;
      end else if (same && accept0) begin
        if (last[0]) begin
          accept1 = first[1];
          unframed1 = !first[1];
        end else begin
          accept1 = follows1;
          defer1 = !follows1;
        end
      end else if (expect_zero[slot1.stream]) begin
        accept1 = first[1];
        unframed1 = !first[1];
      end else if (match1) begin
        accept1 = 1'b1;
      end else if (ahead1 || first[1]) begin
        defer1 = 1'b1;
      end else begin
        repeat1 = 1'b1;
      end
    end
  end

  logic take0;
  logic take1;
  logic drop0;
  logic drop1;
  logic fill_start;

  assign take0 = run && accept0;
  assign take1 = run && !fill0 && accept1;
  assign drop0 = run && (outside0 || unframed0 || repeat0);
  assign drop1 = run && !fill0 && (outside1 || unframed1 || repeat1);
  assign fill_start = run && fill0;
  assign pop = run && !fill0 && !defer1;
  assign replace = run && !fill0 && defer1;

  // framed tones
  // A tone at position 0 takes its own mark and the mark of the symbol before. Slot 1 of a
  // symbol that slot 0 opens in the same cycle takes both from slot 0.
  logic  parity1;
  logic  opened1;
  logic  restart0;
  logic  restart1;
  logic  unrotated0;
  logic  unrotated1;
  tone_t framed0;
  tone_t framed1;

  assign parity1 = parity[slot1.stream] ^ (same && accept0 && last[0]);
  assign opened1 = same && accept0 && first[0];

  always_comb begin
    if (first[0]) begin
      restart0 = slot0.packet;
      unrotated0 = slot0.packet || restart_symbol[slot0.stream];
    end else begin
      restart0 = restart_symbol[slot0.stream];
      unrotated0 = restart_symbol[slot0.stream] || restart_before[slot0.stream];
    end
    if (opened1) begin
      restart1 = slot0.packet;
      unrotated1 = slot0.packet || restart_symbol[slot1.stream];
    end else if (first[1]) begin
      restart1 = slot1.packet;
      unrotated1 = slot1.packet || restart_symbol[slot1.stream];
    end else begin
      restart1 = restart_symbol[slot1.stream];
      unrotated1 = restart_symbol[slot1.stream] || restart_before[slot1.stream];
    end
  end

  always_comb begin
    framed0.valid = 1'b1;
    framed0.stream = slot0.stream;
    framed0.pos = pos[0];
    framed0.bin = slot0.bin;
    framed0.par = parity[slot0.stream];
    framed0.last = last[0];
    framed0.adj_prev = !range_start[0];
    framed0.restart = restart0;
    framed0.unrotated = unrotated0;
    framed0.weight = slot0.weight;
    framed0.q = slot0.q;
    framed0.i = slot0.i;

    framed1.valid = 1'b1;
    framed1.stream = slot1.stream;
    framed1.pos = pos[1];
    framed1.bin = slot1.bin;
    framed1.par = parity1;
    framed1.last = last[1];
    framed1.adj_prev = !range_start[1];
    framed1.restart = restart1;
    framed1.unrotated = unrotated1;
    framed1.weight = slot1.weight;
    framed1.q = slot1.q;
    framed1.i = slot1.i;
  end

  // zero fill
  logic [11:0] fill_gap;
  logic        fill_two;
  logic        fill_step;
  logic        fill_finish;
  logic        fill_next;
  tone_t       zero0;
  tone_t       zero1;

  assign fill_gap = fill_end - fill_pos;
  assign fill_two = fill_gap > 12'd1;
  assign fill_step = filling && !stall;
  assign fill_finish = fill_step && fill_gap <= 12'd2;
  assign fill_next = (filling && !fill_finish) || fill_start;

  // A zero tone carries bin 0 and no adjacency or rotation mark. Its weight of 0 keeps it out
  // of every sum and pair, so the pilot mark that the front end finds for bin 0 does not
  // matter. It carries the restart mark, which the tracker reads from a symbol's last tone.
  always_comb begin
    zero0 = '0;
    zero0.valid = 1'b1;
    zero0.stream = fill_stream;
    zero0.pos = fill_pos;
    zero0.par = parity[fill_stream];
    zero0.restart = restart_symbol[fill_stream];
    zero0.last = fill_wrap && !fill_two;
    zero1 = zero0;
    zero1.pos = fill_pos + 12'd1;
    zero1.last = fill_wrap && fill_gap == 12'd2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
    end else begin
      filling <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_stream <= slot0.stream;
      fill_pos <= last_pos[slot0.stream] + 12'd1;
      fill_end <= first[0] && !ahead0 ? cfg.n[11:0] : pos[0];
      fill_wrap <= first[0] && !ahead0;
      fill_bin <= slot0.bin;
    end else if (fill_step) begin
      fill_pos <= fill_pos + 12'd2;
    end
  end

  // abort after the last accepted tone once the enable is clear
  logic abort_now;

  assign abort_now = active && !cfg.enable && !det_ready_q && count == 2'd0 && !filling && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (cfg_init) begin
      active <= 1'b1;
    end else if (abort_now) begin
      active <= 1'b0;
    end
  end

  // stream state update
  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      expect_zero <= '1;
      parity <= '0;
    end else if (abort_now) begin
      expect_zero <= '1;
    end else begin
      if (fill_finish && fill_wrap) begin
        expect_zero[fill_stream] <= 1'b1;
        parity[fill_stream] <= !parity[fill_stream];
      end
      if (take0) begin
        expect_zero[slot0.stream] <= last[0];
        parity[slot0.stream] <= parity[slot0.stream] ^ last[0];
      end
      if (take1) begin
        expect_zero[slot1.stream] <= last[1];
        parity[slot1.stream] <= parity1 ^ last[1];
      end
    end
  end

  // Expected bins, last positions and expect_one are read only while expect_zero is clear.
  always_ff @(posedge clk) begin
    if (fill_finish && !fill_wrap) begin
      expect_bin[fill_stream] <= fill_bin;
      expect_one[fill_stream] <= 1'b0;
      last_pos[fill_stream] <= fill_end - 12'd1;
    end
    if (take0) begin
      expect_bin[slot0.stream] <= next_bin[0];
      expect_one[slot0.stream] <= first[0];
      last_pos[slot0.stream] <= pos[0];
    end
    if (take1) begin
      expect_bin[slot1.stream] <= next_bin[1];
      expect_one[slot1.stream] <= first[1];
      last_pos[slot1.stream] <= pos[1];
    end
  end

  // packet marks, moved on by each tone taken at position 0
  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      restart_symbol <= '0;
      restart_before <= '0;
    end else begin
      if (take0 && first[0]) begin
        restart_symbol[slot0.stream] <= slot0.packet;
        restart_before[slot0.stream] <= restart_symbol[slot0.stream];
      end
      if (take1 && first[1]) begin
        restart_symbol[slot1.stream] <= slot1.packet;
        restart_before[slot1.stream] <= restart_symbol[slot1.stream];
      end
    end
  end

  // output register
  tone_t [SLOTS-1:0] tone_next;

  always_comb begin
    tone_next[0] = framed0;
    tone_next[1] = framed1;
    if (filling) begin
      tone_next[0] = zero0;
      tone_next[1] = zero1;
      tone_next[0].valid = fill_step;
      tone_next[1].valid = fill_step && fill_two;
    end else if (take0) begin
      tone_next[1].valid = take1;
    end else begin
      tone_next[0] = framed1;
      tone_next[0].valid = take1;
      tone_next[1].valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    tone <= tone_next;
    if (rst) begin
      tone[0].valid <= 1'b0;
      tone[1].valid <= 1'b0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      abort <= 1'b0;
      ev_flag <= '0;
      ev_drop <= '0;
      ev_fill <= '0;
    end else begin
      abort <= abort_now;
      ev_flag[EV_OUTSIDE] <= (drop0 && outside0) || (drop1 && outside1);
      ev_flag[EV_UNFRAMED] <= (drop0 && unframed0) || (drop1 && unframed1);
      ev_flag[EV_MISSING] <= fill_start;
      ev_flag[EV_REPEAT] <= (drop0 && repeat0) || (drop1 && repeat1);
      ev_flag[EV_PARTIAL] <= abort_now && !(&expect_zero);
      ev_drop <= 2'(drop0) + 2'(drop1);
      ev_fill <= fill_step ? 2'd1 + 2'(fill_two) : 2'd0;
    end
  end

  // ready
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      det_ready_q <= 1'b0;
    end else begin
      stall <= wr_stall;
      det_ready_q <= cfg.enable && !wr_stall && !fill_next && count <= 2'd1;
    end
  end

  assign busy = count != 2'd0 || filling || tone[0].valid || abort || (active && !cfg.enable);

endmodule
