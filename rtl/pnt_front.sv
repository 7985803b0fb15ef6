// Each slot's tone takes its stream's rotation for the symbol's parity, or none in the first two
// symbols of a packet (stage 1), is derotated and rounded (stages 2 and 3) while its bin is
// looked up in the pilot table (stage 2), sliced and qualified
// (stage 4), and turned into weighted measurement products (stages 5 and 6). The pair products
// need the previous position of the same stream, which stage 4 keeps per stream and takes straight
// from slot 0 when slot 1 carries the next position. Unused tones and pairs contribute nothing
// because their weights are zero.
module pnt_front
  import pnt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  cfg_t                           cfg,
  input  tone_t [SLOTS-1:0]              tone,
  input  logic                           abort,
  input  logic [2*STREAMS-1:0][31:0]     rot_table,
  output logic [SLOTS-1:0]               meas_valid,
  output logic [SLOTS-1:0][2:0]          meas_stream,
  output logic [SLOTS-1:0]               meas_par,
  output logic [SLOTS-1:0]               meas_last,
  output logic [SLOTS-1:0]               meas_restart,
  output logic [SLOTS-1:0][31:0]         meas_si,
  output logic [SLOTS-1:0][31:0]         meas_sq,
  output logic [SLOTS-1:0][29:0]         meas_p,
  output logic [SLOTS-1:0][31:0]         meas_e,
  output logic [SLOTS-1:0][3:0]          meas_w,
  output logic [SLOTS-1:0][31:0]         meas_mmi,
  output logic [SLOTS-1:0][31:0]         meas_mmq,
  output logic [SLOTS-1:0][29:0]         meas_lm,
  output logic [SLOTS-1:0][31:0]         meas_mpi,
  output logic [SLOTS-1:0][31:0]         meas_mpq,
  output logic [SLOTS-1:0][29:0]         meas_lp,
  output logic                           meas_abort,
  output logic                           busy
);

  typedef struct packed {
    logic       valid;
    logic [2:0] stream;
    logic       par;
    logic       last;
    logic       restart;
    logic       adj_prev;
    logic [3:0] weight;
  } control_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] stream;
    logic       par;
    logic       last;
    logic       restart;
  } tag_t;

  localparam logic [31:0] ROTATION_ZERO = {16'sd0, 16'sd16384};

  // what the pair products need of a position: zero weight when it is not used
  typedef struct packed {
    logic [3:0]        w_used;
    logic signed [6:0] k_i;
    logic signed [6:0] k_q;
    logic signed [7:0] ec_i;
    logic signed [7:0] ec_q;
  } decision_t;

  // pilot table groups
  // The pilots are searched in groups of four. The group bounds follow NP, which changes only
  // while the core is idle.
  localparam int GROUP = 4;
  localparam int GROUPS = PILOTS / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP);

  logic [GROUPS-1:0] group_on;
  logic [GROUPS-1:0] group_full;
  logic [GROUP-1:0]  tail_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_on <= '0;
      group_full <= '0;
      tail_on <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_on[g] <= 7'(GROUP * g) < cfg.np;
        group_full[g] <= 7'(GROUP * g + GROUP) <= cfg.np;
      end
      for (int j = 0; j < GROUP; j++) begin
        tail_on[j] <= GROUP_BITS'(j) < cfg.np[GROUP_BITS-1:0];
      end
    end
  end

  // stage 1: rotation of each tone
  control_t [SLOTS-1:0]          control_select;
  logic [SLOTS-1:0][11:0]        bin;
  logic signed [SLOTS-1:0][13:0] x_i;
  logic signed [SLOTS-1:0][13:0] x_q;
  logic [SLOTS-1:0][31:0]        rotation;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      control_select[k].valid <= tone[k].valid;
      control_select[k].stream <= tone[k].stream;
      control_select[k].par <= tone[k].par;
      control_select[k].last <= tone[k].last;
      control_select[k].restart <= tone[k].restart;
      bin[k] <= tone[k].bin;
      control_select[k].adj_prev <= tone[k].adj_prev;
      control_select[k].weight <= tone[k].weight;
      x_i[k] <= tone[k].i;
      x_q[k] <= tone[k].q;
      rotation[k] <= tone[k].unrotated ? ROTATION_ZERO : rot_table[{tone[k].stream, tone[k].par}];
    end
    if (rst) begin
      control_select[0].valid <= 1'b0;
      control_select[1].valid <= 1'b0;
    end
  end

  // stages 2 and 3: derotation
  control_t [SLOTS-1:0]          control_multiply;
  control_t [SLOTS-1:0]          control_rotate;
  logic [SLOTS-1:0]              pilot_multiply;
  logic [SLOTS-1:0]              pilot_rotate;
  logic signed [SLOTS-1:0][13:0] y_i;
  logic signed [SLOTS-1:0][13:0] y_q;

  logic [SLOTS-1:0] pilot;

  for (genvar k = 0; k < SLOTS; k++) begin : g_pilot
    pnt_front_pilot #(
      .GROUP(GROUP),
      .GROUPS(GROUPS)
    ) u_pilot (
      .pilot_bin(cfg.pilot),
      .group_on,
      .group_full,
      .tail_on,
      .bin(bin[k]),
      .pilot(pilot[k])
    );
  end

  always_ff @(posedge clk) begin
    control_multiply <= control_select;
    pilot_multiply <= pilot;
    control_rotate <= control_multiply;
    pilot_rotate <= pilot_multiply;
    if (rst) begin
      control_multiply[0].valid <= 1'b0;
      control_multiply[1].valid <= 1'b0;
      control_rotate[0].valid <= 1'b0;
      control_rotate[1].valid <= 1'b0;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_derotate
    pnt_front_derotate u_derotate (
      .clk,
      .x_i(x_i[k]),
      .x_q(x_q[k]),
      .rot_re(rotation[k][15:0]),
      .rot_im(rotation[k][31:16]),
      .y_i(y_i[k]),
      .y_q(y_q[k])
    );
  end

  // stage 4: slice, error and qualification
  decision_t [SLOTS-1:0] sliced;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slice
    logic used;

    pnt_front_slice u_slice (
      .y_i(y_i[k]),
      .y_q(y_q[k]),
      .pilot(pilot_rotate[k]),
      .weight(control_rotate[k].weight),
      .pilot_amp(cfg.pilot_amp),
      .wmin(cfg.wmin),
      .dmax(cfg.dmax),
      .k_i(sliced[k].k_i),
      .k_q(sliced[k].k_q),
      .ec_i(sliced[k].ec_i),
      .ec_q(sliced[k].ec_q),
      .used
    );

    assign sliced[k].w_used = used ? control_rotate[k].weight : 4'd0;
  end

  // previous position of each stream
  decision_t [STREAMS-1:0] previous;
  decision_t [SLOTS-1:0]   neighbour_next;

  // A tone without adj_prev has no neighbour, and its stream may not have written one yet, so
  // its neighbour is forced to zero rather than read.
  always_comb begin
    neighbour_next[0] = '0;
    neighbour_next[1] = '0;
    if (control_rotate[0].adj_prev) begin
      neighbour_next[0] = previous[control_rotate[0].stream];
    end
    if (control_rotate[1].adj_prev) begin
      neighbour_next[1] = previous[control_rotate[1].stream];
      if (control_rotate[0].valid && control_rotate[1].stream == control_rotate[0].stream) begin
        neighbour_next[1] = sliced[0];
      end
    end
  end

  // each stream's entry is clocked only when one of its tones passes
  for (genvar s = 0; s < STREAMS; s++) begin : g_previous
    logic      here0;
    logic      here1;
    logic      previous_clk;
    decision_t stored;

    assign here0 = control_rotate[0].valid && control_rotate[0].stream == 3'(s);
    assign here1 = control_rotate[1].valid && control_rotate[1].stream == 3'(s);

    pnt_clock_gate u_gate (
      .clk,
      .enable(here0 || here1),
      .test_enable(scan_en),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      stored <= here1 ? sliced[1] : sliced[0];
    end

    assign previous[s] = stored;
  end

  tag_t [SLOTS-1:0]              tag_slice;
  logic signed [SLOTS-1:0][13:0] y_i_sliced;
  logic signed [SLOTS-1:0][13:0] y_q_sliced;
  decision_t [SLOTS-1:0]         current;
  decision_t [SLOTS-1:0]         neighbour;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      tag_slice[k].valid <= control_rotate[k].valid;
      tag_slice[k].stream <= control_rotate[k].stream;
      tag_slice[k].par <= control_rotate[k].par;
      tag_slice[k].last <= control_rotate[k].last;
      tag_slice[k].restart <= control_rotate[k].restart;
      y_i_sliced[k] <= y_i[k];
      y_q_sliced[k] <= y_q[k];
      current[k] <= sliced[k];
      neighbour[k] <= neighbour_next[k];
    end
    if (rst) begin
      tag_slice[0].valid <= 1'b0;
      tag_slice[1].valid <= 1'b0;
    end
  end

  // stages 5 and 6: products and weights; a pair needs both of its positions used
  tag_t [SLOTS-1:0]      tag_product;
  logic [SLOTS-1:0]      pair;
  logic [SLOTS-1:0][3:0] w_pair;
  logic [SLOTS-1:0][3:0] w_pair_neighbour;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      pair[k] = current[k].w_used != 4'd0 && neighbour[k].w_used != 4'd0;
      w_pair[k] = pair[k] ? current[k].w_used : 4'd0;
      w_pair_neighbour[k] = pair[k] ? neighbour[k].w_used : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    tag_product <= tag_slice;
    if (rst) begin
      tag_product[0].valid <= 1'b0;
      tag_product[1].valid <= 1'b0;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_product
    logic signed [24:0] si;
    logic signed [24:0] sq;
    logic [16:0]        p;
    logic [18:0]        e;
    logic signed [18:0] mmi;
    logic signed [18:0] mmq;
    logic [16:0]        lm;
    logic signed [18:0] mpi;
    logic signed [18:0] mpq;
    logic [16:0]        lp;

    pnt_front_product u_product (
      .clk,
      .y_i(y_i_sliced[k]),
      .y_q(y_q_sliced[k]),
      .k_i(current[k].k_i),
      .k_q(current[k].k_q),
      .ec_i(current[k].ec_i),
      .ec_q(current[k].ec_q),
      .neighbour_k_i(neighbour[k].k_i),
      .neighbour_k_q(neighbour[k].k_q),
      .neighbour_ec_i(neighbour[k].ec_i),
      .neighbour_ec_q(neighbour[k].ec_q),
      .w_used(current[k].w_used),
      .w_pair(w_pair[k]),
      .w_pair_neighbour(w_pair_neighbour[k]),
      .si,
      .sq,
      .p,
      .e,
      .w(meas_w[k]),
      .mmi,
      .mmq,
      .lm,
      .mpi,
      .mpq,
      .lp
    );

    // the ports are wider than any contribution
    assign meas_si[k] = 32'(si);
    assign meas_sq[k] = 32'(sq);
    assign meas_p[k] = 30'(p);
    assign meas_e[k] = 32'(e);
    assign meas_mmi[k] = 32'(mmi);
    assign meas_mmq[k] = 32'(mmq);
    assign meas_lm[k] = 30'(lm);
    assign meas_mpi[k] = 32'(mpi);
    assign meas_mpq[k] = 32'(mpq);
    assign meas_lp[k] = 30'(lp);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      meas_stream[k] <= tag_product[k].stream;
      meas_par[k] <= tag_product[k].par;
      meas_last[k] <= tag_product[k].last;
      meas_restart[k] <= tag_product[k].restart;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meas_valid <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        meas_valid[k] <= tag_product[k].valid;
      end
    end
  end

  // abort, in step with the tones
  logic [4:0] abort_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_delay <= '0;
      meas_abort <= 1'b0;
    end else begin
      abort_delay <= {abort_delay[3:0], abort};
      meas_abort <= abort_delay[4];
    end
  end

  assign busy = |{control_select[0].valid, control_multiply[0].valid, control_rotate[0].valid, tag_slice[0].valid,
                  tag_product[0].valid, meas_valid[0], abort_delay, meas_abort};

endmodule
