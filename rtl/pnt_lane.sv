// Correction lane: each cycle it takes one tone command from the drain, picks the
// tone and its two neighbours from the landed words, forms z = C0 x[p] + CM x[p-1]
// + CP x[p+1] exactly from products of half tone components over two stages of sums,
// and rounds and saturates it, with a flag for a tone whose I or Q was clipped. Words land in a three-entry queue, and the tones just
// outside a run in carry registers of the run's set. The next run's coefficients wait
// in a spare register and reach the multipliers with the run's first tone, so a run
// switch costs no cycle. All stages run on clocks gated by the lane's own copy of the
// registered demapper ready.
module pnt_lane
  import pnt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  ready,

  input  logic [15:0][95:0]     coef_table,
  input  logic                  coef_load,
  input  logic [3:0]            coef_index,

  input  logic                  rd_valid,
  input  logic [WORD_BITS-1:0]  rd_data,
  input  logic                  land_word,
  input  logic                  land_prev,
  input  logic                  land_next,
  input  logic                  land_set,

  input  logic                  cmd_valid,
  input  logic [7:0]            cmd_tone,
  input  logic                  cmd_pop,
  input  logic                  cmd_first,
  input  logic                  cmd_last,
  input  logic                  cmd_adj_prev,
  input  logic                  cmd_adj_next,
  input  logic                  cmd_set,
  input  logic [2:0]            cmd_stream,
  input  logic [11:0]           cmd_bin,

  output logic                  out_valid,
  output logic [13:0]           out_i,
  output logic [13:0]           out_q,
  output logic                  out_clip,
  output logic [3:0]            out_weight,
  output logic [2:0]            out_stream,
  output logic [11:0]           out_bin,
  output logic                  busy
);

  localparam int ENTRIES = 3;

  // word queue and carries, with a flag per tone for a weight other than 0
  logic [WORD_BITS-1:0] entry [ENTRIES];
  logic [7:0]           entry_live [ENTRIES];
  logic [1:0]           write_ptr;
  logic [1:0]           head;
  logic [1:0]           head_next;
  logic [27:0]          prev_carry [2];
  logic [1:0]           prev_live;
  logic [27:0]          next_carry [2];
  logic [1:0]           next_live;
  logic [27:0]          last_sample;
  logic                 last_live;
  logic [95:0]          spare;
  logic [7:0]           landing_live;

  // window
  logic [WORD_BITS-1:0] word;
  logic [7:0]           word_live;
  logic [27:0]          center;
  logic [3:0]           center_weight;
  logic                 center_live;
  logic [27:0]          left;
  logic                 left_live;
  logic [27:0]          right;
  logic                 right_live;
  logic [27:0]          edge_left;
  logic                 edge_left_live;
  logic [27:0]          edge_right;
  logic                 edge_right_live;
  logic                 use_left;
  logic                 use_right;
  logic                 run_start;

  // stage 1: operands and tags
  logic                 l1_valid;
  logic                 l1_zero;
  logic [3:0]           l1_weight;
  logic [2:0]           l1_stream;
  logic [11:0]          l1_bin;
  logic signed [13:0]   x0_i;
  logic signed [13:0]   x0_q;
  logic signed [13:0]   xm_i;
  logic signed [13:0]   xm_q;
  logic signed [13:0]   xp_i;
  logic signed [13:0]   xp_q;
  logic [95:0]          c;

  // stage 2: the products by tone half
  // index [tap][coefficient part][tone part][half]: 0 is real, I and the lower half
  logic                 l2_valid;
  logic                 l2_zero;
  logic [3:0]           l2_weight;
  logic [2:0]           l2_stream;
  logic [11:0]          l2_bin;
  logic [13:0]          tones [3][2];
  logic signed [22:0]   products [3][2][2][2];

  // stage 3: sums by tone half, index 0 is the lower half
  logic                 l3_valid;
  logic                 l3_zero;
  logic [3:0]           l3_weight;
  logic [2:0]           l3_stream;
  logic [11:0]          l3_bin;
  logic signed [25:0]   partial_i [2];
  logic signed [25:0]   partial_q [2];
  logic signed [25:0]   partial_i_next [2];
  logic signed [25:0]   partial_q_next [2];

  // stage 4: exact sums
  logic                 l4_valid;
  logic                 l4_zero;
  logic [3:0]           l4_weight;
  logic [2:0]           l4_stream;
  logic [11:0]          l4_bin;
  logic signed [32:0]   z_i;
  logic signed [32:0]   z_q;

  // stage 5: rounded and saturated
  logic                 l5_valid;

  // gated clocks
  logic                 stage_clk;
  logic                 window_clk;
  logic                 operand_clk;
  logic                 product_clk;
  logic                 partial_clk;
  logic                 sum_clk;
  logic                 result_clk;
  logic                 last_clk;
  logic                 spare_clk;
  logic                 coef_clk;
  logic [1:0]           prev_clk;
  logic [1:0]           next_clk;
  logic [ENTRIES-1:0]   entry_clk;

  function automatic logic [13:0] round_saturate(input logic signed [32:0] value);
    logic signed [32:0] biased;
    logic signed [32:0] scaled;
    biased = value + 33'sd8192 - ((value < 0) ? 33'sd1 : 33'sd0);
    scaled = biased >>> 14;
    if (scaled > 33'sd8191) begin
      round_saturate = 14'h1fff;
    end else if (scaled < -33'sd8192) begin
      round_saturate = 14'h2000;
    end else begin
      round_saturate = scaled[13:0];
    end
  endfunction

  function automatic logic clips(input logic signed [32:0] value);
    logic signed [32:0] biased;
    logic signed [32:0] scaled;
    biased = value + 33'sd8192 - ((value < 0) ? 33'sd1 : 33'sd0);
    scaled = biased >>> 14;
    clips = (scaled > 33'sd8191) || (scaled < -33'sd8192);
  endfunction

  function automatic logic signed [7:0] tone_half(input logic [13:0] component, input int upper);
    return upper != 0 ? 8'($signed(component[13:7])) : {1'b0, component[6:0]};
  endfunction

  // The stage gate also opens in reset, so the valid bits behind it clear even
  // while the demapper holds its ready low.
  pnt_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (ready | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  pnt_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (ready & cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Operands stay put for a weight-0 tone, so the multipliers do not switch.
  pnt_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (ready & cmd_valid & center_live),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  pnt_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (ready & coef_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  pnt_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (ready & cmd_valid & run_start),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  pnt_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (ready & l1_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  pnt_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (ready & l2_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  pnt_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (ready & l3_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  pnt_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (ready & l4_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  pnt_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (ready & cmd_valid & cmd_pop),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  // landing words
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      landing_live[t] = (rd_data[TONE_BITS*t + 28 +: 4] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (rd_valid && land_word) begin
      write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_valid & land_word & (write_ptr == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WORD_BITS-1:0] data;
    logic [7:0]           live;

    always_ff @(posedge entry_clk[e]) begin
      data <= rd_data;
      live <= landing_live;
    end

    assign entry[e]      = data;
    assign entry_live[e] = live;
  end

  // carries
  for (genvar k = 0; k < 2; k++) begin : g_set
    pnt_clock_gate u_gate_prev (
      .clk         (clk),
      .enable      (rd_valid & land_prev & (land_set == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (prev_clk[k])
    );

    pnt_clock_gate u_gate_next (
      .clk         (clk),
      .enable      (rd_valid & land_next & (land_set == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (next_clk[k])
    );

    logic [27:0] prev_sample;
    logic        prev_flag;
    logic [27:0] next_sample;
    logic        next_flag;

    always_ff @(posedge prev_clk[k]) begin
      prev_sample <= rd_data[TONE_BITS*7 +: 28];
      prev_flag   <= landing_live[7];
    end

    always_ff @(posedge next_clk[k]) begin
      next_sample <= rd_data[27:0];
      next_flag   <= landing_live[0];
    end

    assign prev_carry[k] = prev_sample;
    assign prev_live[k]  = prev_flag;
    assign next_carry[k] = next_sample;
    assign next_live[k]  = next_flag;
  end

  // window
  // The drain sends the tone position one-hot, so each selection below is a
  // plain AND-OR over the head word and the carries.
  assign head_next = (head == 2'd2) ? 2'd0 : head + 2'd1;

  always_comb begin
    word      = entry[head];
    word_live = entry_live[head];

    edge_left       = cmd_first ? prev_carry[cmd_set] : last_sample;
    edge_left_live  = cmd_first ? prev_live[cmd_set] : last_live;
    edge_right      = cmd_last ? next_carry[cmd_set] : entry[head_next][27:0];
    edge_right_live = cmd_last ? next_live[cmd_set] : entry_live[head_next][0];

    center        = '0;
    center_weight = '0;
    center_live   = 1'b0;
    left          = {28{cmd_tone[0]}} & edge_left;
    left_live     = cmd_tone[0] & edge_left_live;
    right         = {28{cmd_tone[7]}} & edge_right;
    right_live    = cmd_tone[7] & edge_right_live;
    for (int t = 0; t < 8; t++) begin
      center        = center | ({28{cmd_tone[t]}} & word[TONE_BITS*t +: 28]);
      center_weight = center_weight | ({4{cmd_tone[t]}} & word[TONE_BITS*t + 28 +: 4]);
      center_live   = center_live | (cmd_tone[t] & word_live[t]);
    end
    for (int t = 1; t < 8; t++) begin
      left      = left | ({28{cmd_tone[t]}} & word[TONE_BITS*(t-1) +: 28]);
      left_live = left_live | (cmd_tone[t] & word_live[t-1]);
    end
    for (int t = 0; t < 7; t++) begin
      right      = right | ({28{cmd_tone[t]}} & word[TONE_BITS*(t+1) +: 28]);
      right_live = right_live | (cmd_tone[t] & word_live[t+1]);
    end
  end

  assign run_start = cmd_first & cmd_tone[0];
  assign use_left  = cmd_adj_prev & left_live;
  assign use_right = cmd_adj_next & right_live;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      head <= '0;
    end else if (cmd_valid && cmd_pop) begin
      head <= head_next;
    end
  end

  always_ff @(posedge last_clk) begin
    last_sample <= word[TONE_BITS*7 +: 28];
    last_live   <= word_live[7];
  end

  // stage 1
  always_ff @(posedge window_clk) begin
    l1_zero   <= ~center_live;
    l1_weight <= center_weight;
    l1_stream <= cmd_stream;
    l1_bin    <= cmd_bin;
  end

  always_ff @(posedge operand_clk) begin
    x0_i <= center[13:0];
    x0_q <= center[27:14];
    xm_i <= use_left ? left[13:0] : 14'd0;
    xm_q <= use_left ? left[27:14] : 14'd0;
    xp_i <= use_right ? right[13:0] : 14'd0;
    xp_q <= use_right ? right[27:14] : 14'd0;
  end

  // coefficients
  // The spare set is loaded while the previous run still flows and is copied to
  // the multiplier operands by the run's first tone, so the multipliers see
  // registered coefficients and no select.
  always_ff @(posedge spare_clk) begin
    spare <= coef_table[coef_index];
  end

  always_ff @(posedge coef_clk) begin
    c <= spare;
  end

  // stage 2
  // Taps 0, 1 and 2 are C0, CM and CP, each {imag16, real16} in the set. A whole
  // 16 x 14 product does not fit the cycle at the slow corner, so each tone component
  // is split into its signed upper and unsigned lower seven bits, which halves the rows
  // of every multiplier, and the halves meet in stage 4.
  assign tones = '{'{x0_i, x0_q}, '{xm_i, xm_q}, '{xp_i, xp_q}};

  always_ff @(posedge product_clk) begin
    l2_zero   <= l1_zero;
    l2_weight <= l1_weight;
    l2_stream <= l1_stream;
    l2_bin    <= l1_bin;
    for (int t = 0; t < 3; t++) begin
      for (int part = 0; part < 2; part++) begin
        for (int component = 0; component < 2; component++) begin
          for (int upper = 0; upper < 2; upper++) begin
            products[t][part][component][upper] <= 23'($signed(c[32*t + 16*part +: 16])
                                                       * tone_half(tones[t][component], upper));
          end
        end
      end
    end
  end

  // stage 3: z_i = sum of real x_i - imag x_q, z_q = sum of real x_q + imag x_i
  always_comb begin
    for (int upper = 0; upper < 2; upper++) begin
      partial_i_next[upper] = '0;
      partial_q_next[upper] = '0;
      for (int t = 0; t < 3; t++) begin
        partial_i_next[upper] = partial_i_next[upper] + 26'(products[t][0][0][upper]) - 26'(products[t][1][1][upper]);
        partial_q_next[upper] = partial_q_next[upper] + 26'(products[t][0][1][upper]) + 26'(products[t][1][0][upper]);
      end
    end
  end

  always_ff @(posedge partial_clk) begin
    l3_zero   <= l2_zero;
    l3_weight <= l2_weight;
    l3_stream <= l2_stream;
    l3_bin    <= l2_bin;
    partial_i <= partial_i_next;
    partial_q <= partial_q_next;
  end

  // stage 4
  always_ff @(posedge sum_clk) begin
    l4_zero   <= l3_zero;
    l4_weight <= l3_weight;
    l4_stream <= l3_stream;
    l4_bin    <= l3_bin;
    z_i       <= (33'(partial_i[1]) <<< 7) + 33'(partial_i[0]);
    z_q       <= (33'(partial_q[1]) <<< 7) + 33'(partial_q[0]);
  end

  // stage 5
  always_ff @(posedge result_clk) begin
    out_weight <= l4_weight;
    out_stream <= l4_stream;
    out_bin    <= l4_bin;
    out_i      <= l4_zero ? 14'd0 : round_saturate(z_i);
    out_q      <= l4_zero ? 14'd0 : round_saturate(z_q);
    out_clip   <= !l4_zero && (clips(z_i) || clips(z_q));
  end

  // valid bits
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
      l5_valid <= 1'b0;
    end else begin
      l1_valid <= cmd_valid;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
      l4_valid <= l3_valid;
      l5_valid <= l4_valid;
    end
  end

  assign out_valid = l5_valid;
  assign busy      = l1_valid | l2_valid | l3_valid | l4_valid | l5_valid;

endmodule
