module pnt #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  input  logic [1:0]           det_valid,
  output logic                 det_ready,
  input  logic [2*14-1:0]      det_i,
  input  logic [2*14-1:0]      det_q,
  input  logic [2*4-1:0]       det_weight,
  input  logic [2*3-1:0]       det_stream,
  input  logic [2*12-1:0]      det_bin,
  input  logic [1:0]           det_first,

  output logic [LANES-1:0]     dm_valid,
  input  logic                 dm_ready,
  output logic [LANES*14-1:0]  dm_i,
  output logic [LANES*14-1:0]  dm_q,
  output logic [LANES*4-1:0]   dm_weight,
  output logic [LANES*3-1:0]   dm_stream,
  output logic [LANES*12-1:0]  dm_bin,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  import pnt_pkg::*;

  // resets
  logic rst;
  logic apb_rst;
  logic rst_async;
  logic apb_rst_async;

  pnt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_async (rst_async)
  );

  pnt_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst),
    .rst_async (apb_rst_async)
  );

  // SRAM port phase: writes when 0, reads when 1
  logic slot_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // configuration and status
  cfg_t        cfg;
  logic        cfg_init;
  logic        busy;
  logic [4:0]  ev_flag;
  logic [1:0]  ev_drop;
  logic [1:0]  ev_fill;
  logic [2:0]  rb_stream;
  logic [2:0]  rb_field;
  logic [31:0] rb_data;
  logic        apb_pready_q;
  logic [LANES-1:0]      clip_event;
  logic [LANES-1:0][2:0] clip_stream;

  pnt_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .apb_rst_early (apb_rst_async),
    .core_rst_raw  (!rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready_q  (apb_pready_q),
    .apb_pslverr   (apb_pslverr),
    .cfg           (cfg),
    .cfg_init      (cfg_init),
    .busy          (busy),
    .ev_flag       (ev_flag),
    .ev_drop       (ev_drop),
    .ev_fill       (ev_fill),
    .clip_event    (clip_event),
    .clip_stream   (clip_stream),
    .rb_stream     (rb_stream),
    .rb_field      (rb_field),
    .rb_data       (rb_data)
  );

  // ingress
  logic              det_ready_q;
  logic              wr_stall;
  tone_t [SLOTS-1:0] tone;
  logic              abort;
  logic              ingress_busy;

  pnt_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .cfg         (cfg),
    .cfg_init    (cfg_init),
    .det_valid   (det_valid),
    .det_i       (det_i),
    .det_q       (det_q),
    .det_weight  (det_weight),
    .det_stream  (det_stream),
    .det_bin     (det_bin),
    .det_first   (det_first),
    .det_ready_q (det_ready_q),
    .wr_stall    (wr_stall),
    .tone        (tone),
    .abort       (abort),
    .ev_flag     (ev_flag),
    .ev_drop     (ev_drop),
    .ev_fill     (ev_fill),
    .busy        (ingress_busy)
  );

  // front end
  logic [2*STREAMS-1:0][31:0] rot_table;
  logic [SLOTS-1:0]           meas_valid;
  logic [SLOTS-1:0][2:0]      meas_stream;
  logic [SLOTS-1:0]           meas_par;
  logic [SLOTS-1:0]           meas_last;
  logic [SLOTS-1:0]           meas_restart;
  logic [SLOTS-1:0][31:0]     meas_si;
  logic [SLOTS-1:0][31:0]     meas_sq;
  logic [SLOTS-1:0][29:0]     meas_p;
  logic [SLOTS-1:0][31:0]     meas_e;
  logic [SLOTS-1:0][3:0]      meas_w;
  logic [SLOTS-1:0][31:0]     meas_mmi;
  logic [SLOTS-1:0][31:0]     meas_mmq;
  logic [SLOTS-1:0][29:0]     meas_lm;
  logic [SLOTS-1:0][31:0]     meas_mpi;
  logic [SLOTS-1:0][31:0]     meas_mpq;
  logic [SLOTS-1:0][29:0]     meas_lp;
  logic                       meas_abort;
  logic                       front_busy;

  pnt_front u_front (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg         (cfg),
    .tone        (tone),
    .abort       (abort),
    .rot_table   (rot_table),
    .meas_valid  (meas_valid),
    .meas_stream (meas_stream),
    .meas_par    (meas_par),
    .meas_last   (meas_last),
    .meas_restart (meas_restart),
    .meas_si     (meas_si),
    .meas_sq     (meas_sq),
    .meas_p      (meas_p),
    .meas_e      (meas_e),
    .meas_w      (meas_w),
    .meas_mmi    (meas_mmi),
    .meas_mmq    (meas_mmq),
    .meas_lm     (meas_lm),
    .meas_mpi    (meas_mpi),
    .meas_mpq    (meas_mpq),
    .meas_lp     (meas_lp),
    .meas_abort  (meas_abort),
    .busy        (front_busy)
  );

  // accumulators
  logic   ho_valid;
  logic   ho_ready;
  stats_t ho;
  logic   accum_busy;

  pnt_accum u_accum (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg_init    (cfg_init),
    .meas_valid  (meas_valid),
    .meas_stream (meas_stream),
    .meas_par    (meas_par),
    .meas_last   (meas_last),
    .meas_restart (meas_restart),
    .meas_si     (meas_si),
    .meas_sq     (meas_sq),
    .meas_p      (meas_p),
    .meas_e      (meas_e),
    .meas_w      (meas_w),
    .meas_mmi    (meas_mmi),
    .meas_mmq    (meas_mmq),
    .meas_lm     (meas_lm),
    .meas_mpi    (meas_mpi),
    .meas_mpq    (meas_mpq),
    .meas_lp     (meas_lp),
    .meas_abort  (meas_abort),
    .ho_valid    (ho_valid),
    .ho_ready    (ho_ready),
    .ho          (ho),
    .busy        (accum_busy)
  );

  // tracker
  logic [2*STREAMS-1:0][95:0] coef_table;
  logic                       coef_valid;
  logic [2:0]                 coef_stream;
  logic                       coef_par;
  logic                       tracker_busy;

  pnt_tracker u_tracker (
    .clk         (clk),
    .rst         (rst),
    .cfg         (cfg),
    .cfg_init    (cfg_init),
    .ho_valid    (ho_valid),
    .ho_ready    (ho_ready),
    .ho          (ho),
    .rot_table   (rot_table),
    .coef_table  (coef_table),
    .coef_valid  (coef_valid),
    .coef_stream (coef_stream),
    .coef_par    (coef_par),
    .rb_stream   (rb_stream),
    .rb_field    (rb_field),
    .rb_data     (rb_data),
    .busy        (tracker_busy)
  );

  // writer
  logic [STREAMS-1:0]                wr_en;
  logic [STREAMS-1:0][8:0]           wr_word;
  logic [STREAMS-1:0][WORD_BITS-1:0] wr_data;
  logic [STREAMS-1:0][1:0]           wr_claim;
  logic                              sym_valid;
  logic [2:0]                        sym_stream;
  logic                              sym_par;
  logic [9:0]                        sym_base;
  logic [STREAMS-1:0][9:0]           rd_ptr;
  logic [STREAMS-1:0]                sym_drained;
  logic                              writer_busy;

  pnt_writer u_writer (
    .clk         (clk),
    .rst         (rst),
    .cfg         (cfg),
    .cfg_init    (cfg_init),
    .slot_phase  (slot_phase),
    .tone        (tone),
    .abort       (abort),
    .wr_stall    (wr_stall),
    .wr_en       (wr_en),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .wr_claim    (wr_claim),
    .sym_valid   (sym_valid),
    .sym_stream  (sym_stream),
    .sym_par     (sym_par),
    .sym_base    (sym_base),
    .rd_ptr      (rd_ptr),
    .sym_drained (sym_drained),
    .busy        (writer_busy)
  );

  // symbol buffer
  logic [LANES-1:0]                rd_en;
  logic [LANES-1:0][2:0]           rd_stream;
  logic [LANES-1:0][8:0]           rd_word;
  logic [LANES-1:0]                rd_valid;
  logic [LANES-1:0][WORD_BITS-1:0] rd_data;
  logic                            buffer_busy;

  pnt_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .wr_en     (wr_en),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_stream (rd_stream),
    .rd_word   (rd_word),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .busy      (buffer_busy)
  );

  // drain scheduler
  logic                   ready_drain;
  logic [LANES-1:0]       ready_lane;
  logic [LANES-1:0]       land_word;
  logic [LANES-1:0]       land_prev;
  logic [LANES-1:0]       land_next;
  logic [LANES-1:0]       land_set;
  logic [LANES-1:0]       cmd_valid;
  logic [LANES-1:0][7:0]  cmd_tone;
  logic [LANES-1:0]       cmd_pop;
  logic [LANES-1:0]       cmd_first;
  logic [LANES-1:0]       cmd_last;
  logic [LANES-1:0]       cmd_adj_prev;
  logic [LANES-1:0]       cmd_adj_next;
  logic [LANES-1:0]       cmd_set;
  logic [LANES-1:0][2:0]  cmd_stream;
  logic [LANES-1:0][11:0] cmd_bin;
  logic [LANES-1:0]       coef_load;
  logic [LANES-1:0][3:0]  coef_index;
  logic                   drain_busy;

  pnt_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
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
    .wr_claim     (wr_claim),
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

  // correction lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][13:0] lane_i;
  logic [LANES-1:0][13:0] lane_q;
  logic [LANES-1:0][3:0]  lane_weight;
  logic [LANES-1:0][2:0]  lane_stream;
  logic [LANES-1:0][11:0] lane_bin;
  logic [LANES-1:0]       lane_clip;
  logic [LANES-1:0]       lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pnt_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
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
      .out_valid    (lane_valid[l]),
      .out_i        (lane_i[l]),
      .out_q        (lane_q[l]),
      .out_weight   (lane_weight[l]),
      .out_stream   (lane_stream[l]),
      .out_bin      (lane_bin[l]),
      .out_clip     (lane_clip[l]),
      .busy         (lane_busy[l])
    );
  end

  // egress
  logic [LANES-1:0]       dm_valid_q;
  logic [LANES-1:0][13:0] egress_i;
  logic [LANES-1:0][13:0] egress_q;
  logic [LANES-1:0][3:0]  egress_weight;
  logic [LANES-1:0][2:0]  egress_stream;
  logic [LANES-1:0][11:0] egress_bin;
  logic                   egress_busy;

  pnt_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk         (clk),
    .rst         (rst),
    .dm_ready    (dm_ready),
    .ready_lane  (ready_lane),
    .ready_drain (ready_drain),
    .lane_valid  (lane_valid),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .lane_weight (lane_weight),
    .lane_stream (lane_stream),
    .lane_bin    (lane_bin),
    .lane_clip   (lane_clip),
    .dm_valid    (dm_valid_q),
    .dm_i        (egress_i),
    .dm_q        (egress_q),
    .dm_weight   (egress_weight),
    .dm_stream   (egress_stream),
    .dm_bin      (egress_bin),
    .clip_event  (clip_event),
    .clip_stream (clip_stream),
    .busy        (egress_busy)
  );

  assign dm_i = egress_i;
  assign dm_q = egress_q;
  assign dm_weight = egress_weight;
  assign dm_stream = egress_stream;
  assign dm_bin = egress_bin;

  assign busy = ingress_busy || front_busy || accum_busy || tracker_busy || writer_busy
             || buffer_busy || drain_busy || (|lane_busy) || egress_busy;

  // port gating
  // The reset synchronizers assert asynchronously, so these fall in the cycle in which their
  // domain's reset is asserted and no transfer is taken by logic that is in reset.
  // The early reset releases the port gates one edge before the domain's registers leave
  // reset, so the registered ready and valid are still low in that cycle and the release never
  // moves a port. The functional SDC relies on this.
  always_ff @(posedge clk) begin
    if (!rst_async && rst) begin
      assert (!det_ready_q && dm_valid_q == '0);
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_async && apb_rst) begin
      assert (!apb_pready_q);
    end
  end

  // stall at the read issue
  // A read reaches the buffer only in the cycle after one in which the scheduler's copy of the
  // demapper's ready was high.
  logic ready_drain_before;

  always_ff @(posedge clk) begin
    ready_drain_before <= ready_drain;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_en != '0 && !ready_drain_before));
    end
  end

  assign det_ready = det_ready_q && !rst_async;
  assign dm_valid = dm_valid_q & {LANES{!rst_async}};
  assign apb_pready = apb_pready_q && !apb_rst_async;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
