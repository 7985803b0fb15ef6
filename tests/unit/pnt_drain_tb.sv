// Unit test of the correction side: pnt_drain, the lanes and pnt_egress against a buffer model
`timescale 1ps / 1ps
module pnt_drain_tb;
  import pnt_pkg::*;

  parameter int LANES = 3;

  localparam int LATENCY_LIMIT    = 9;
  localparam int DRAIN_LANE_LIMIT = 32350;
  localparam int MAX_SYMBOLS      = 400;
  localparam int MAX_POSITIONS    = 4000;
  localparam int WATCHDOG         = 200000;

  // clock, reset and phase
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic slot_phase;
  int   cycle = 0;

  initial begin
    forever #347 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // design
  cfg_t                          cfg;
  logic                          cfg_init = 1'b0;
  logic                          sym_valid = 1'b0;
  logic [2:0]                    sym_stream = '0;
  logic                          sym_par = 1'b0;
  logic [9:0]                    sym_base = '0;
  logic [STREAMS-1:0][9:0]       rd_ptr;
  logic [STREAMS-1:0]            sym_drained;
  logic                          coef_valid = 1'b0;
  logic [2:0]                    coef_stream = '0;
  logic                          coef_par = 1'b0;
  logic [15:0][95:0]             coef_table;
  logic [LANES-1:0]              rd_en;
  logic [LANES-1:0][2:0]         rd_stream;
  logic [LANES-1:0][8:0]         rd_word;
  logic [LANES-1:0]              rd_valid;
  logic [LANES-1:0][255:0]       rd_data;
  logic [LANES-1:0]              land_word;
  logic [LANES-1:0]              land_prev;
  logic [LANES-1:0]              land_next;
  logic [LANES-1:0]              land_set;
  logic [LANES-1:0]              cmd_valid;
  logic [LANES-1:0][7:0]         cmd_tone;
  logic [LANES-1:0]              cmd_pop;
  logic [LANES-1:0]              cmd_first;
  logic [LANES-1:0]              cmd_last;
  logic [LANES-1:0]              cmd_adj_prev;
  logic [LANES-1:0]              cmd_adj_next;
  logic [LANES-1:0]              cmd_set;
  logic [LANES-1:0][2:0]         cmd_stream;
  logic [LANES-1:0][11:0]        cmd_bin;
  logic [LANES-1:0]              coef_load;
  logic [LANES-1:0][3:0]         coef_index;
  logic                          drain_busy;
  logic [LANES-1:0]              lane_busy;
  logic                          egress_busy;
  logic                          dm_ready = 1'b0;
  logic [LANES-1:0]              ready_lane;
  logic                          ready_drain;
  logic [LANES-1:0]              out_valid;
  logic [LANES-1:0][13:0]        out_i;
  logic [LANES-1:0][13:0]        out_q;
  logic [LANES-1:0][3:0]         out_weight;
  logic [LANES-1:0][2:0]         out_stream;
  logic [LANES-1:0][11:0]        out_bin;
  logic [LANES-1:0]              dm_valid;
  logic [LANES-1:0][13:0]        dm_i;
  logic [LANES-1:0][13:0]        dm_q;
  logic [LANES-1:0][3:0]         dm_weight;
  logic [LANES-1:0][2:0]         dm_stream;
  logic [LANES-1:0][11:0]        dm_bin;

  pnt_drain #(.LANES(LANES)) u_drain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .cfg          (cfg),
    .cfg_init     (cfg_init),
    .slot_phase   (slot_phase),
    .ready        (ready_drain),
    .sym_valid    (sym_valid),
    .sym_stream   (sym_stream),
    .sym_par      (sym_par),
    .sym_base     (sym_base),
    .rd_ptr       (rd_ptr),
    .sym_drained  (sym_drained),
    .wr_claim     ('0),
    .coef_valid   (coef_valid),
    .coef_stream  (coef_stream),
    .coef_par     (coef_par),
    .rd_en        (rd_en),
    .rd_stream    (rd_stream),
    .rd_word      (rd_word),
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
    .coef_load    (coef_load),
    .coef_index   (coef_index),
    .busy         (drain_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pnt_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .ready        (ready_lane[l]),
      .coef_table   (coef_table),
      .coef_load    (coef_load[l]),
      .coef_index   (coef_index[l]),
      .rd_valid     (rd_valid[l]),
      .rd_data      (rd_data[l]),
      .land_word    (land_word[l]),
      .land_prev    (land_prev[l]),
      .land_next    (land_next[l]),
      .land_set     (land_set[l]),
      .cmd_valid    (cmd_valid[l]),
      .cmd_tone     (cmd_tone[l]),
      .cmd_pop      (cmd_pop[l]),
      .cmd_first    (cmd_first[l]),
      .cmd_last     (cmd_last[l]),
      .cmd_adj_prev (cmd_adj_prev[l]),
      .cmd_adj_next (cmd_adj_next[l]),
      .cmd_set      (cmd_set[l]),
      .cmd_stream   (cmd_stream[l]),
      .cmd_bin      (cmd_bin[l]),
      .out_valid    (out_valid[l]),
      .out_i        (out_i[l]),
      .out_q        (out_q[l]),
      .out_weight   (out_weight[l]),
      .out_stream   (out_stream[l]),
      .out_bin      (out_bin[l]),
      .busy         (lane_busy[l])
    );
  end

  pnt_egress #(.LANES(LANES)) u_egress (
    .clk         (clk),
    .rst         (rst),
    .dm_ready    (dm_ready),
    .ready_lane  (ready_lane),
    .ready_drain (ready_drain),
    .lane_valid  (out_valid),
    .lane_i      (out_i),
    .lane_q      (out_q),
    .lane_weight (out_weight),
    .lane_stream (out_stream),
    .lane_bin    (out_bin),
    .dm_valid    (dm_valid),
    .dm_i        (dm_i),
    .dm_q        (dm_q),
    .dm_weight   (dm_weight),
    .dm_stream   (dm_stream),
    .dm_bin      (dm_bin),
    .busy        (egress_busy)
  );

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

  // tone plan
  int nr;
  int plan_start [RANGES];
  int plan_stop [RANGES];
  int n_tones;
  int wps;
  bit adj_prev_of [MAX_POSITIONS];
  int position_of [4096];

  task automatic set_plan(input int ranges, input int starts [RANGES], input int stops [RANGES]);
    int p;
    nr = ranges;
    p = 0;
    for (int b = 0; b < 4096; b++) begin
      position_of[b] = -1;
    end
    cfg = '0;
    cfg.enable = 1'b1;
    cfg.nr = 5'(nr);
    for (int r = 0; r < RANGES; r++) begin
      // ranges beyond NR hold noise, which the design must ignore
      plan_start[r] = (r < nr) ? starts[r] : int'($urandom_range(4095));
      plan_stop[r]  = (r < nr) ? stops[r] : int'($urandom_range(4095));
      cfg.start[r]  = 12'(plan_start[r]);
      cfg.stop[r]   = 12'(plan_stop[r]);
    end
    for (int r = 0; r <= RANGES; r++) begin
      cfg.offset[r] = 13'($urandom_range(8191));
    end
    for (int r = 0; r < nr; r++) begin
      cfg.offset[r] = 13'(p);
      for (int b = plan_start[r]; b <= plan_stop[r]; b++) begin
        adj_prev_of[p] = (b != plan_start[r]);
        position_of[b] = p;
        p++;
      end
    end
    cfg.offset[nr] = 13'(p);
    n_tones = p;
    wps = (p + 7) / 8;
    cfg.n = 13'(n_tones);
    cfg.wps = 9'(wps);
  endtask

  task automatic plan_eht();
    int starts [RANGES];
    int stops [RANGES];
    for (int r = 0; r < 8; r++) begin
      starts[r] = 512 * (r / 2) * 2 + ((r % 2 == 0) ? 12 : 515);
      stops[r]  = starts[r] + 497;
    end
    set_plan(8, starts, stops);
  endtask

  // Random plans mix one-tone ranges, ranges that touch their neighbour (whose
  // boundary still breaks adjacency), gaps and empty ranges (STOP = START - 1) with a
  // START anywhere.
  task automatic plan_random();
    int starts [RANGES];
    int stops [RANGES];
    int ranges;
    int total;
    int bin;
    int length;
    do begin
      ranges = $urandom_range(16, 1);
      bin = $urandom_range(40);
      total = 0;
      for (int r = 0; r < ranges; r++) begin
        if (r < ranges - 1 && $urandom_range(4) == 0) begin
          starts[r] = $urandom_range(4095, 1);
          stops[r] = starts[r] - 1;
          continue;
        end
        case ($urandom_range(3))
          0: length = 1;
          1: length = $urandom_range(9, 2);
          default: length = $urandom_range(400, 10);
        endcase
        if (r == ranges - 1) begin
          length = $urandom_range(3000, 1024);
        end
        starts[r] = bin;
        stops[r] = bin + length - 1;
        total += length;
        bin = stops[r] + 1 + (($urandom_range(2) == 0) ? 0 : $urandom_range(5, 1));
      end
    end while (total > N_MAX || stops[ranges - 1] > 4095 || total < N_MIN);
    set_plan(ranges, starts, stops);
  endtask

  // reference arithmetic, written from the specification
  function automatic longint rnd14(input longint value);
    return (value + 8192 - ((value < 0) ? 1 : 0)) >>> 14;
  endfunction

  function automatic int sat14(input longint value);
    if (value > 8191) begin
      return 8191;
    end
    if (value < -8192) begin
      return -8192;
    end
    return int'(value);
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed14(input logic [13:0] value);
    return int'($signed(value));
  endfunction

  // symbols
  int                sym_count = 0;
  int                sym_stream_of [MAX_SYMBOLS];
  int                sym_number_of [MAX_SYMBOLS];
  int                sym_base_of [MAX_SYMBOLS];
  logic [31:0]       stored [MAX_SYMBOLS][MAX_POSITIONS];
  logic [95:0]       coef_of [MAX_SYMBOLS];
  logic [31:0]       expected [MAX_SYMBOLS][MAX_POSITIONS];
  bit                delivered [MAX_SYMBOLS][MAX_POSITIONS];
  int                delivered_count [MAX_SYMBOLS];
  int                coef_cycle [MAX_SYMBOLS];
  int                first_out_cycle [MAX_SYMBOLS];
  int                last_out_cycle [MAX_SYMBOLS];
  int                coef_delay_min = 0;
  int                coef_delay_max = 30;
  int                zero_weight_percent = 10;

  function automatic logic [31:0] random_tone();
    logic [3:0]  weight;
    logic [13:0] i;
    logic [13:0] q;
    weight = ($urandom_range(99) < zero_weight_percent) ? 4'd0 : 4'($urandom_range(15, 1));
    case ($urandom_range(7))
      0: i = 14'h2000;
      1: i = 14'h1fff;
      default: i = 14'($urandom);
    endcase
    case ($urandom_range(7))
      0: q = 14'h2000;
      1: q = 14'h1fff;
      default: q = 14'($urandom);
    endcase
    return {weight, q, i};
  endfunction

  function automatic logic [15:0] random_coefficient();
    case ($urandom_range(9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(int'($urandom_range(400)) - 200);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] correct(input int index, input int p);
    longint z_i;
    longint z_q;
    int x_i;
    int x_q;
    logic [31:0] neighbour;
    logic [95:0] c;
    c = coef_of[index];
    if (stored[index][p][31:28] == 4'd0) begin
      return '0;
    end
    x_i = signed14(stored[index][p][13:0]);
    x_q = signed14(stored[index][p][27:14]);
    z_i = longint'(signed16(c[15:0])) * x_i - longint'(signed16(c[31:16])) * x_q;
    z_q = longint'(signed16(c[15:0])) * x_q + longint'(signed16(c[31:16])) * x_i;
    if (adj_prev_of[p] && stored[index][p - 1][31:28] != 4'd0) begin
      neighbour = stored[index][p - 1];
      x_i = signed14(neighbour[13:0]);
      x_q = signed14(neighbour[27:14]);
      z_i += longint'(signed16(c[47:32])) * x_i - longint'(signed16(c[63:48])) * x_q;
      z_q += longint'(signed16(c[47:32])) * x_q + longint'(signed16(c[63:48])) * x_i;
    end
    if (p + 1 < n_tones && adj_prev_of[p + 1] && stored[index][p + 1][31:28] != 4'd0) begin
      neighbour = stored[index][p + 1];
      x_i = signed14(neighbour[13:0]);
      x_q = signed14(neighbour[27:14]);
      z_i += longint'(signed16(c[79:64])) * x_i - longint'(signed16(c[95:80])) * x_q;
      z_q += longint'(signed16(c[79:64])) * x_q + longint'(signed16(c[95:80])) * x_i;
    end
    return {stored[index][p][31:28], 14'(sat14(rnd14(z_q))), 14'(sat14(rnd14(z_i)))};
  endfunction

  function automatic int new_symbol(input int s, input int number);
    int index;
    index = sym_count;
    sym_count++;
    sym_stream_of[index] = s;
    sym_number_of[index] = number;
    for (int p = 0; p < n_tones; p++) begin
      stored[index][p] = random_tone();
      delivered[index][p] = 1'b0;
    end
    coef_of[index] = {random_coefficient(), random_coefficient(), random_coefficient(),
                      random_coefficient(), random_coefficient(), random_coefficient()};
    for (int p = 0; p < n_tones; p++) begin
      expected[index][p] = correct(index, p);
    end
    delivered_count[index] = 0;
    coef_cycle[index] = -1;
    coef_queued[index] = 1'b0;
    first_out_cycle[index] = -1;
    last_out_cycle[index] = -1;
    return index;
  endfunction

  // writer model: each stream writes whole symbols into its ring when the drain
  // allows, then announces them
  logic [255:0] memory [STREAMS][512];
  int           memory_symbol [STREAMS][512];
  int           arrive_count [STREAMS];
  int           arrive_time [STREAMS][MAX_SYMBOLS];
  int           written [STREAMS];
  int           drained [STREAMS];
  int           write_word [STREAMS];
  int           write_base [STREAMS];
  int           write_index [STREAMS];
  bit           writing [STREAMS];
  int           announce_queue [$];
  int           coef_queue [$];
  int           coef_due [MAX_SYMBOLS];
  int           index_of [STREAMS][MAX_SYMBOLS];
  int           oldest [STREAMS];
  int           blocked_by_pointer = 0;
  int           blocked_by_drain = 0;
  int           coef_first = 0;
  logic [9:0]   last_rd_ptr [STREAMS];
  bit           was_reset = 1'b1;
  bit           coef_queued [MAX_SYMBOLS];
  int           early_coef_percent = 0;

  task automatic clear_streams();
    for (int s = 0; s < STREAMS; s++) begin
      arrive_count[s] = 0;
      written[s] = 0;
      drained[s] = 0;
      write_word[s] = 0;
      write_base[s] = 0;
      writing[s] = 1'b0;
      oldest[s] = 0;
      for (int w = 0; w < 512; w++) begin
        memory_symbol[s][w] = -1;
      end
    end
    announce_queue.delete();
    coef_queue.delete();
  endtask

  // Symbol m of stream s becomes available to the writer at cycle `when`.
  task automatic schedule(input int s, input int when);
    arrive_time[s][arrive_count[s]] = when;
    arrive_count[s]++;
  endtask

  always @(posedge clk) begin
    if (!rst && slot_phase == 1'b0) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (!writing[s] && written[s] < arrive_count[s] && arrive_time[s][written[s]] <= cycle
            && drained[s] < written[s] - 1) begin
          blocked_by_drain++;
        end
        if (writing[s] && 10'(write_base[s] + write_word[s] - int'(rd_ptr[s])) >= 10'd512) begin
          blocked_by_pointer++;
        end
        if (!writing[s] && written[s] < arrive_count[s] && arrive_time[s][written[s]] <= cycle
            && drained[s] >= written[s] - 1) begin
          writing[s] = 1'b1;
          write_word[s] = 0;
          write_index[s] = new_symbol(s, written[s]);
          sym_base_of[write_index[s]] = write_base[s];
          index_of[s][written[s]] = write_index[s];
        end
        if (writing[s] && 10'(write_base[s] + write_word[s] - int'(rd_ptr[s])) < 10'd512) begin
          automatic int ring = (write_base[s] + write_word[s]) % 512;
          automatic int index = write_index[s];
          for (int t = 0; t < 8; t++) begin
            automatic int p = 8 * write_word[s] + t;
            memory[s][ring][32*t +: 32] = (p < n_tones) ? stored[index][p] : 32'd0;
          end
          memory_symbol[s][ring] = index;
          write_word[s]++;
          // The tracker can finish while the writer still waits to store the
          // symbol's last words, so some sets arrive before the symbol.
          if (write_word[s] == wps - 1 && $urandom_range(99) < early_coef_percent) begin
            coef_due[index] = cycle + $urandom_range(coef_delay_max, coef_delay_min);
            coef_queue.push_back(index);
            coef_queued[index] = 1'b1;
          end
          if (write_word[s] == wps) begin
            writing[s] = 1'b0;
            announce_queue.push_back(index);
            if (!coef_queued[index]) begin
              coef_due[index] = cycle + $urandom_range(coef_delay_max, coef_delay_min);
              coef_queue.push_back(index);
            end
            write_base[s] = (write_base[s] + wps) % 1024;
            written[s]++;
          end
        end
      end
    end
  end

  // announcements and coefficient sets, one of each per cycle
  int pending_table = -1;

  always @(posedge clk) begin
    sym_valid <= 1'b0;
    coef_valid <= 1'b0;
    if (pending_table >= 0) begin
      coef_table[2 * sym_stream_of[pending_table] + sym_number_of[pending_table] % 2]
        <= coef_of[pending_table];
      pending_table = -1;
    end
    if (!rst) begin
      if (announce_queue.size() > 0) begin
        automatic int index = announce_queue.pop_front();
        automatic int s = sym_stream_of[index];
        sym_valid <= 1'b1;
        sym_stream <= 3'(s);
        sym_par <= sym_number_of[index][0];
        sym_base <= 10'(sym_base_of[index]);
      end
      for (int k = 0; k < coef_queue.size(); k++) begin
        if (coef_due[coef_queue[k]] <= cycle) begin
          automatic int index = coef_queue[k];
          coef_queue.delete(k);
          coef_valid <= 1'b1;
          coef_stream <= 3'(sym_stream_of[index]);
          coef_par <= sym_number_of[index][0];
          coef_cycle[index] = cycle;
          pending_table = index;
          if (sym_number_of[index] >= written[sym_stream_of[index]]) begin
            coef_first++;
          end
          foreach (announce_queue[a]) begin
            if (announce_queue[a] == index) begin
              coef_first++;
            end
          end
          break;
        end
      end
    end
  end

  // buffer model with RD_LAT cycles from the read to the data
  logic [LANES-1:0]        read_pipe_valid [RD_LAT];
  logic [LANES-1:0][255:0] read_pipe_data [RD_LAT];

  assign rd_valid = read_pipe_valid[RD_LAT-1];
  assign rd_data  = read_pipe_data[RD_LAT-1];

  logic [1:0] ready_history = '0;

  always @(posedge clk) begin
    ready_history <= {ready_history[0], ready_drain};
  end

  always @(posedge clk) begin
    for (int k = RD_LAT - 1; k > 0; k--) begin
      read_pipe_valid[k] <= read_pipe_valid[k-1];
      read_pipe_data[k] <= read_pipe_data[k-1];
    end
    read_pipe_valid[0] <= rst ? '0 : rd_en;
    for (int l = 0; l < LANES; l++) begin
      read_pipe_data[0][l] <= rd_en[l] ? memory[rd_stream[l]][rd_word[l]] : {8{32'hdeadbeef}};
      if (!rst && rd_en[l]) begin
        automatic int s = rd_stream[l];
        automatic int index = memory_symbol[s][rd_word[l]];
        check(ready_history[0], "read after a cycle whose ready was low");
        check(slot_phase == 1'b1 || !ready_history[1], "read in a write slot after a ready read turn");
        check(index >= 0 && sym_stream_of[index] == s
              && sym_number_of[index] >= drained[s] && sym_number_of[index] < written[s],
              $sformatf("lane %0d read stream %0d word %0d of a symbol not announced or already drained",
                        l, s, rd_word[l]));
        for (int k = 0; k < l; k++) begin
          check(!(rd_en[k] && rd_stream[k][2:1] == rd_stream[l][2:1]), "two reads in one group");
        end
      end
    end
  end

  // landing tags match the buffer's data valid
  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        check(rd_valid[l] == (land_word[l] | land_prev[l] | land_next[l]), "landing tag without data");
      end
    end
  end

  // drained symbols, and read pointers that never move back
  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (!was_reset) begin
          check(10'(rd_ptr[s] - last_rd_ptr[s]) < 10'd512, "read pointer moved back");
        end
        if (sym_drained[s]) begin
          automatic int index = index_of[s][drained[s]];
          check(drained[s] < written[s], "drained a symbol that was not announced");
          check(delivered_count[index] <= n_tones, "drained count");
          drained[s]++;
        end
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      last_rd_ptr[s] = rd_ptr[s];
    end
    was_reset = rst || cfg_init;
  end

  // outputs: each tone exactly once and as the reference gives it, held while
  // not taken, and ascending bins within a symbol on each slot
  logic [LANES-1:0]        held_valid;
  logic [LANES-1:0][46:0]  held_tone;
  int                      slot_last_index [LANES];
  int                      slot_last_bin [LANES];
  int                      transfers = 0;
  int                      transfers_since = 0;

  function automatic logic [46:0] port_tone(input int l);
    return {dm_stream[l], dm_bin[l], dm_weight[l], dm_q[l], dm_i[l]};
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (held_valid[l]) begin
          check(dm_valid[l] && port_tone(l) == held_tone[l], $sformatf("slot %0d changed a tone not taken", l));
        end
        held_valid[l] <= dm_valid[l] && !dm_ready;
        held_tone[l] <= port_tone(l);

        if (dm_valid[l] && dm_ready) begin
          automatic int s = dm_stream[l];
          automatic int p = position_of[dm_bin[l]];
          automatic int index = -1;
          transfers++;
          transfers_since++;
          if (p < 0) begin
            check(1'b0, $sformatf("slot %0d sent bin %0d outside the plan", l, dm_bin[l]));
          end else begin
            for (int m = oldest[s]; m < written[s]; m++) begin
              if (index < 0 && !delivered[index_of[s][m]][p]) begin
                index = index_of[s][m];
              end
            end
            if (index < 0) begin
              check(1'b0, $sformatf("slot %0d repeated stream %0d bin %0d", l, s, dm_bin[l]));
            end else begin
              check({dm_weight[l], dm_q[l], dm_i[l]} == expected[index][p],
                    $sformatf("slot %0d stream %0d bin %0d: got w%0d (%0d, %0d), expected w%0d (%0d, %0d)",
                              l, s, dm_bin[l], dm_weight[l], $signed(dm_i[l]), $signed(dm_q[l]),
                              expected[index][p][31:28], $signed(expected[index][p][13:0]),
                              $signed(expected[index][p][27:14])));
              check(coef_cycle[index] >= 0, "tone left before its coefficients");
              if (slot_last_index[l] == index) begin
                check(dm_bin[l] > slot_last_bin[l], $sformatf("slot %0d bins not ascending", l));
              end
              slot_last_index[l] = index;
              slot_last_bin[l] = dm_bin[l];
              delivered[index][p] = 1'b1;
              delivered_count[index]++;
              if (first_out_cycle[index] < 0) begin
                first_out_cycle[index] = cycle;
              end
              last_out_cycle[index] = cycle;
              while (oldest[s] < written[s] && delivered_count[index_of[s][oldest[s]]] == n_tones) begin
                oldest[s]++;
              end
            end
          end
        end
      end
    end else begin
      held_valid <= '0;
    end
  end

  // lane occupancy: a lane that holds a run with its coefficients and words but
  // sends no tone while the demapper takes
  int idle_with_work [LANES];
  int issued [LANES];
  bit measure_idle = 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : g_watch
    always @(posedge clk) begin
      if (!rst && measure_idle && ready_drain) begin
        automatic logic head = u_drain.g_lane[l].u_lane.head;
        automatic logic [2:0] stream = u_drain.g_lane[l].u_lane.slot_stream[head];
        automatic logic par = u_drain.g_lane[l].u_lane.slot_par[head];
        if (u_drain.g_lane[l].u_lane.issue) begin
          issued[l]++;
        end else if (u_drain.g_lane[l].u_lane.slot_valid[head] && u_drain.ready_bits[{stream, par}]) begin
          idle_with_work[l]++;
        end
      end
    end
  end

  // demapper ready
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_left = 0;
  int ready_period = 0;
  int ready_mask = 0;

  always @(posedge clk) begin
    if (ready_period > 0) begin
      dm_ready <= ready_mask[(cycle + 1) % ready_period];
    end else if (stall_left > 0) begin
      stall_left--;
      dm_ready <= 1'b0;
    end else if ($urandom_range(9999) < stall_percent) begin
      stall_left = $urandom_range(300, 20);
      dm_ready <= 1'b0;
    end else begin
      dm_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // helpers
  task automatic start_plan();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    clear_streams();
    for (int l = 0; l < LANES; l++) begin
      slot_last_index[l] = -1;
    end
    @(posedge clk);
    #1;
    cfg_init = 1'b1;
    @(posedge clk);
    #1;
    cfg_init = 1'b0;
  endtask

  function automatic bit all_delivered();
    for (int s = 0; s < STREAMS; s++) begin
      if (written[s] != arrive_count[s] || oldest[s] != written[s] || drained[s] != written[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_done(input string phase);
    int quiet;
    quiet = 0;
    transfers_since = 0;
    while (!(all_delivered() && !drain_busy && !(|lane_busy) && !egress_busy)) begin
      @(posedge clk);
      #1;
      if (transfers_since == 0) begin
        quiet++;
      end else begin
        quiet = 0;
        transfers_since = 0;
      end
      if (quiet > WATCHDOG) begin
        check(1'b0, $sformatf("%s: no progress, %0d tones delivered", phase, transfers));
        for (int s = 0; s < STREAMS; s++) begin
          $display("  stream %0d: arrived %0d written %0d drained %0d complete %0d",
                   s, arrive_count[s], written[s], drained[s], oldest[s]);
        end
        return;
      end
    end
    check(1'b1, {phase, " complete"});
  endtask

  // phases
  task automatic phase_rate(input int symbol_times);
    int period;
    int drain_cycles;
    int worst;
    int first;
    int last;
    plan_eht();
    start_plan();
    ready_percent = 100;
    stall_percent = 0;
    zero_weight_percent = 10;
    coef_delay_min = 16;
    coef_delay_max = 24;
    early_coef_percent = 0;
    period = 36000 / LANES;
    for (int m = 0; m < symbol_times; m++) begin
      for (int s = 0; s < STREAMS; s++) begin
        schedule(s, cycle + 10 + m * period);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      idle_with_work[l] = 0;
      issued[l] = 0;
    end
    measure_idle = 1'b1;
    wait_done("rate");
    measure_idle = 1'b0;
    worst = 0;
    for (int m = 0; m < symbol_times; m++) begin
      first = 1 << 30;
      last = 0;
      for (int s = 0; s < STREAMS; s++) begin
        first = (first_out_cycle[index_of[s][m]] < first) ? first_out_cycle[index_of[s][m]] : first;
        last = (last_out_cycle[index_of[s][m]] > last) ? last_out_cycle[index_of[s][m]] : last;
      end
      drain_cycles = last - first + 1;
      worst = (drain_cycles > worst) ? drain_cycles : worst;
    end
    $display("rate: drain_cycles %0d at %0d lanes, %0d per lane (limit %0d), ideal %0d",
             worst, LANES, worst * LANES, DRAIN_LANE_LIMIT, (STREAMS * n_tones + LANES - 1) / LANES);
    check(worst * LANES <= DRAIN_LANE_LIMIT, "drain rate");
    // The first run of each symbol time waits one cycle for its coefficient load. The last
    // runs of a symbol time start together, and where two of them share a group the buffer's
    // one read per group holds the second back by up to four cycles.
    for (int l = 0; l < LANES; l++) begin
      $display("rate: lane %0d issued %0d tones, idle %0d cycles while holding a run with coefficients",
               l, issued[l], idle_with_work[l]);
      check(idle_with_work[l] <= 5 * symbol_times, $sformatf("lane %0d idle between runs", l));
    end
  endtask

  task automatic phase_alone();
    int worst;
    int latency;
    plan_eht();
    start_plan();
    ready_percent = 100;
    stall_percent = 0;
    coef_delay_min = 20;
    coef_delay_max = 20;
    early_coef_percent = 0;
    worst = 0;
    for (int s = 0; s < STREAMS; s++) begin
      schedule(s, cycle + 10);
      wait_done("alone");
      // both marks are taken at the edge that ends the cycle before
      latency = first_out_cycle[index_of[s][0]] - coef_cycle[index_of[s][0]] - 1;
      worst = (latency > worst) ? latency : worst;
    end
    $display("alone: coefficients to first corrected tone %0d cycles (limit %0d)", worst, LATENCY_LIMIT);
    check(worst <= LATENCY_LIMIT, "latency from the coefficients");
  endtask

  task automatic phase_stress(input int symbols, input int ready_level, input int stall_level);
    int period;
    int streams;
    plan_random();
    start_plan();
    ready_percent = ready_level;
    stall_percent = stall_level;
    zero_weight_percent = $urandom_range(40);
    coef_delay_min = 0;
    coef_delay_max = $urandom_range(60);
    early_coef_percent = 30;
    period = $urandom_range(n_tones, n_tones / 8);
    streams = $urandom_range(STREAMS, 1);
    blocked_by_pointer = 0;
    blocked_by_drain = 0;
    coef_first = 0;
    $display("stress: N %0d in %0d ranges, %0d streams, %0d symbols each, period %0d, ready %0d%%",
             n_tones, nr, streams, symbols, period, ready_level);
    for (int m = 0; m < symbols; m++) begin
      for (int s = 0; s < streams; s++) begin
        schedule(s, cycle + 10 + m * period + int'($urandom_range(period / 2)));
      end
    end
    wait_done("stress");
    $display("stress: writes held %0d stream cycles by the read pointer, %0d by the drained count, %0d coefficient sets before their symbol",
             blocked_by_pointer, blocked_by_drain, coef_first);
  endtask

  // A ready that is high only on cycles of one parity must still move the drain.
  task automatic phase_parity(input int period, input int mask);
    plan_random();
    start_plan();
    ready_period = period;
    ready_mask = mask;
    zero_weight_percent = 10;
    coef_delay_min = 0;
    coef_delay_max = 40;
    early_coef_percent = 0;
    for (int s = 0; s < STREAMS; s += 3) begin
      schedule(s, cycle + 10);
      schedule(s, cycle + 10 + n_tones);
    end
    wait_done($sformatf("ready period %0d mask 0x%02x", period, mask));
    $display("parity: N %0d in %0d ranges, ready period %0d mask 0x%02x, %0d tones delivered",
             n_tones, nr, period, mask, transfers);
    ready_period = 0;
  endtask

  task automatic phase_reset();
    plan_random();
    start_plan();
    ready_percent = 60;
    stall_percent = 0;
    for (int s = 0; s < STREAMS; s++) begin
      schedule(s, cycle + 10);
    end
    repeat (3000) @(posedge clk);
    #1;
    rst = 1'b1;
    @(posedge clk);
    #1;
    check(!(|dm_valid) && !egress_busy, "egress empty one edge into reset");
    @(posedge clk);
    #1;
    check(!drain_busy && !(|lane_busy) && !(|rd_en), "drain and lanes empty in reset");
    rst = 1'b0;
    phase_stress(3, 80, 0);
  endtask

  initial begin
    int stress_runs;
    if (!$value$plusargs("stress=%d", stress_runs)) begin
      stress_runs = 6;
    end
    phase_rate(2);
    phase_alone();
    for (int k = 0; k < stress_runs; k++) begin
      phase_stress(4, (k % 2 == 0) ? 45 : 90, (k % 3 == 0) ? 8 : 0);
    end
    phase_reset();
    for (int offset = 0; offset < 2; offset++) begin
      phase_parity(2, 1 << offset);
      phase_parity(4, 'b0101 << offset);
      phase_parity(6, 'b010101 << offset);
      phase_parity(8, 1 << offset);
    end
    $display("pnt_drain_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_drain_tb failed");
    end
    $finish;
  end

endmodule
