// The sums of every stream are kept in registers and updated by two shared adders, one per
// slot, that read the slot's stream, add its contribution and write the result back. When
// both slots carry one stream, slot 0's adder takes both contributions at once. At a last
// tone the completed sums go into the hand-off queue of their slot and the stream restarts
// from zero, or from slot 1 when slot 1 already starts the next symbol.
module pnt_accum
  import pnt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      cfg_init,
  input  logic [SLOTS-1:0]          meas_valid,
  input  logic [SLOTS-1:0][2:0]     meas_stream,
  input  logic [SLOTS-1:0]          meas_par,
  input  logic [SLOTS-1:0]          meas_last,
  input  logic [SLOTS-1:0]          meas_restart,
  input  logic [SLOTS-1:0][31:0]    meas_si,
  input  logic [SLOTS-1:0][31:0]    meas_sq,
  input  logic [SLOTS-1:0][29:0]    meas_p,
  input  logic [SLOTS-1:0][31:0]    meas_e,
  input  logic [SLOTS-1:0][3:0]     meas_w,
  input  logic [SLOTS-1:0][31:0]    meas_mmi,
  input  logic [SLOTS-1:0][31:0]    meas_mmq,
  input  logic [SLOTS-1:0][29:0]    meas_lm,
  input  logic [SLOTS-1:0][31:0]    meas_mpi,
  input  logic [SLOTS-1:0][31:0]    meas_mpq,
  input  logic [SLOTS-1:0][29:0]    meas_lp,
  input  logic                      meas_abort,
  output logic                      ho_valid,
  input  logic                      ho_ready,
  output stats_t                    ho,
  output logic                      busy
);

  // Largest contribution of one tone of weight 15: |y conj(k)| < 2^24, |ec conj(k)| < 2^18,
  // |k|^2 < 2^17 and |ec|^2 < 2^19. The ports carry them sign or zero extended.
  localparam int PART_S = 25;
  localparam int PART_M = 19;
  localparam int PART_P = 17;
  localparam int PART_E = 19;
  localparam int PART_W = 4;

  // hand-off queues: slot 0 needs two entries and slot 1 three, see the assertions below
  localparam int DEPTH0 = 2;
  localparam int DEPTH1 = 3;

  // one tone's contribution
  typedef struct packed {
    logic signed [PART_S-1:0] si;
    logic signed [PART_S-1:0] sq;
    logic [PART_P-1:0]        p;
    logic [PART_E-1:0]        e;
    logic [PART_W-1:0]        w;
    logic signed [PART_M-1:0] mmi;
    logic signed [PART_M-1:0] mmq;
    logic [PART_P-1:0]        lm;
    logic signed [PART_M-1:0] mpi;
    logic signed [PART_M-1:0] mpq;
    logic [PART_P-1:0]        lp;
  } part_t;

  typedef struct packed {
    logic signed [ACC_S-1:0] si;
    logic signed [ACC_S-1:0] sq;
    logic [ACC_P-1:0]        p;
    logic [ACC_E-1:0]        e;
    logic [ACC_W-1:0]        w;
    logic signed [ACC_M-1:0] mmi;
    logic signed [ACC_M-1:0] mmq;
    logic [ACC_P-1:0]        lm;
    logic signed [ACC_M-1:0] mpi;
    logic signed [ACC_M-1:0] mpq;
    logic [ACC_P-1:0]        lp;
  } sums_t;

  // a + b + c, where c is zero unless both slots carry the stream
  function automatic sums_t accumulate(input sums_t a, input part_t b, input part_t c);
    accumulate.si = a.si + ACC_S'(b.si) + ACC_S'(c.si);
    accumulate.sq = a.sq + ACC_S'(b.sq) + ACC_S'(c.sq);
    accumulate.p = a.p + ACC_P'(b.p) + ACC_P'(c.p);
    accumulate.e = a.e + ACC_E'(b.e) + ACC_E'(c.e);
    accumulate.w = a.w + ACC_W'(b.w) + ACC_W'(c.w);
    accumulate.mmi = a.mmi + ACC_M'(b.mmi) + ACC_M'(c.mmi);
    accumulate.mmq = a.mmq + ACC_M'(b.mmq) + ACC_M'(c.mmq);
    accumulate.lm = a.lm + ACC_P'(b.lm) + ACC_P'(c.lm);
    accumulate.mpi = a.mpi + ACC_M'(b.mpi) + ACC_M'(c.mpi);
    accumulate.mpq = a.mpq + ACC_M'(b.mpq) + ACC_M'(c.mpq);
    accumulate.lp = a.lp + ACC_P'(b.lp) + ACC_P'(c.lp);
  endfunction

  // contributions as parts; the bits above each contribution are only its extension
  part_t [SLOTS-1:0] part;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      part[k].si = meas_si[k][PART_S-1:0];
      part[k].sq = meas_sq[k][PART_S-1:0];
      part[k].p = meas_p[k][PART_P-1:0];
      part[k].e = meas_e[k][PART_E-1:0];
      part[k].w = meas_w[k];
      part[k].mmi = meas_mmi[k][PART_M-1:0];
      part[k].mmq = meas_mmq[k][PART_M-1:0];
      part[k].lm = meas_lm[k][PART_P-1:0];
      part[k].mpi = meas_mpi[k][PART_M-1:0];
      part[k].mpq = meas_mpq[k][PART_M-1:0];
      part[k].lp = meas_lp[k][PART_P-1:0];
    end
  end

  // stage 1: pair the slots and decode the streams
  logic same;
  logic merge;

  assign same = meas_valid[0] && meas_valid[1] && meas_stream[0] == meas_stream[1];
  assign merge = same && !meas_last[0];

  part_t              addend0;
  part_t              addend1;
  logic               valid0;
  logic               valid1;
  logic               merged;
  logic               last0;
  logic               last1;
  logic [2:0]         stream0;
  logic [2:0]         stream1;
  logic               par0;
  logic               par1;
  logic               restart0;
  logic               restart1;
  logic [STREAMS-1:0] read0;
  logic [STREAMS-1:0] read1;
  logic [STREAMS-1:0] write1;
  logic               abort_pending;

  always_ff @(posedge clk) begin
    addend0 <= part[0];
    addend1 <= part[1];
    last0 <= meas_last[0] || (merge && meas_last[1]);
    last1 <= meas_last[1];
    stream0 <= meas_stream[0];
    stream1 <= meas_stream[1];
    par0 <= meas_par[0];
    par1 <= meas_par[1];
    restart0 <= meas_restart[0];
    restart1 <= meas_restart[1];
  end

  // Slot 1 of the stream whose last tone is in slot 0 starts the next symbol from zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      merged <= 1'b0;
      read0 <= '0;
      read1 <= '0;
      write1 <= '0;
      abort_pending <= 1'b0;
    end else begin
      valid0 <= meas_valid[0];
      valid1 <= meas_valid[1] && !merge;
      merged <= merge;
      abort_pending <= meas_abort;
      for (int s = 0; s < STREAMS; s++) begin
        read0[s] <= meas_valid[0] && meas_stream[0] == 3'(s);
        read1[s] <= meas_valid[1] && !same && meas_stream[1] == 3'(s);
        write1[s] <= meas_valid[1] && !merge && meas_stream[1] == 3'(s);
      end
    end
  end

  // stage 2: read, add and write back
  sums_t [STREAMS-1:0] sums;
  sums_t               base0;
  sums_t               base1;
  sums_t               total0;
  sums_t               total1;

  always_comb begin
    base0 = '0;
    base1 = '0;
    for (int s = 0; s < STREAMS; s++) begin
      base0 = base0 | ({$bits(sums_t){read0[s]}} & sums[s]);
      base1 = base1 | ({$bits(sums_t){read1[s]}} & sums[s]);
    end
  end

  assign total0 = accumulate(base0, addend0, merged ? addend1 : '0);
  assign total1 = accumulate(base1, addend1, '0);

  // Each stream's sums are clocked only when written, which saves a hold multiplexer on
  // every bit. Sums are cleared by cfg_init before the first tone, so they need no reset.
  logic               clear;
  logic [STREAMS-1:0] keep0;
  logic [STREAMS-1:0] keep1;

  assign clear = cfg_init || abort_pending;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic  stream_clk;
    sums_t stored;

    assign keep0[s] = read0[s] && !write1[s] && !last0 && !clear;
    assign keep1[s] = write1[s] && !last1 && !clear;

    pnt_clock_gate u_gate (
      .clk,
      .enable(clear || read0[s] || write1[s]),
      .test_enable(scan_en),
      .gated_clk(stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      stored <= ({$bits(sums_t){keep0[s]}} & total0) | ({$bits(sums_t){keep1[s]}} & total1);
    end

    assign sums[s] = stored;
  end

  // completed statistics of each slot
  stats_t entry0;
  stats_t entry1;
  logic   push0;
  logic   push1;

  assign push0 = valid0 && last0;
  assign push1 = valid1 && last1;

  always_comb begin
    entry0.stream = stream0;
    entry0.par = par0;
    entry0.restart = restart0;
    entry0.si = total0.si;
    entry0.sq = total0.sq;
    entry0.p = total0.p;
    entry0.e = total0.e;
    entry0.w = total0.w;
    entry0.mmi = total0.mmi;
    entry0.mmq = total0.mmq;
    entry0.lm = total0.lm;
    entry0.mpi = total0.mpi;
    entry0.mpq = total0.mpq;
    entry0.lp = total0.lp;
    entry1.stream = stream1;
    entry1.par = par1;
    entry1.restart = restart1;
    entry1.si = total1.si;
    entry1.sq = total1.sq;
    entry1.p = total1.p;
    entry1.e = total1.e;
    entry1.w = total1.w;
    entry1.mmi = total1.mmi;
    entry1.mmq = total1.mmq;
    entry1.lm = total1.lm;
    entry1.mpi = total1.mpi;
    entry1.mpq = total1.mpq;
    entry1.lp = total1.lp;
  end

  // Hand-off queues, one per slot, so that every entry is written from one adder only. The
  // order between streams is free. The fuller queue goes first, slot 0 on a tie, which keeps
  // the two queues within two and three entries (see the assertions).
  localparam int ENTRIES = DEPTH0 + DEPTH1;

  stats_t [ENTRIES-1:0] entry;
  logic [ENTRIES-1:0]   written;
  logic [0:0]           head0;
  logic [0:0]           tail0;
  logic [1:0]           count0;
  logic [1:0]           head1;
  logic [1:0]           tail1;
  logic [1:0]           count1;
  logic [ENTRIES-1:0]   pick;
  logic                 pop0;
  logic                 pop1;

  always_comb begin
    for (int k = 0; k < DEPTH0; k++) begin
      written[k] = push0 && tail0 == 1'(k);
    end
    for (int k = 0; k < DEPTH1; k++) begin
      written[DEPTH0 + k] = push1 && tail1 == 2'(k);
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic   entry_clk;
    stats_t stored;

    pnt_clock_gate u_gate (
      .clk,
      .enable(written[k]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (k < DEPTH0) begin : g_slot0
      always_ff @(posedge entry_clk) begin
        stored <= entry0;
      end
    end else begin : g_slot1
      always_ff @(posedge entry_clk) begin
        stored <= entry1;
      end
    end

    assign entry[k] = stored;
  end

  assign pop0 = ho_ready && |pick[DEPTH0-1:0];
  assign pop1 = ho_ready && |pick[ENTRIES-1:DEPTH0];

  // queue pointers, and the entry offered next as a one-hot pick
  logic [0:0] head0_next;
  logic [1:0] count0_next;
  logic [1:0] head1_next;
  logic [1:0] count1_next;
  logic       first0_next;

  assign head0_next = head0 + 1'(pop0);
  assign count0_next = count0 - 2'(pop0) + 2'(push0);
  assign head1_next = pop1 ? (head1 == 2'(DEPTH1 - 1) ? 2'd0 : head1 + 2'd1) : head1;
  assign count1_next = count1 - 2'(pop1) + 2'(push1);
  assign first0_next = count0_next != 2'd0 && count0_next >= count1_next;

  always_ff @(posedge clk) begin
    if (rst || cfg_init) begin
      head0 <= '0;
      tail0 <= '0;
      count0 <= '0;
      head1 <= '0;
      tail1 <= '0;
      count1 <= '0;
      pick <= '0;
    end else begin
      head0 <= head0_next;
      tail0 <= tail0 + 1'(push0);
      count0 <= count0_next;
      head1 <= head1_next;
      if (push1) begin
        tail1 <= tail1 == 2'(DEPTH1 - 1) ? 2'd0 : tail1 + 2'd1;
      end
      count1 <= count1_next;
      for (int k = 0; k < DEPTH0; k++) begin
        pick[k] <= first0_next && head0_next == 1'(k);
      end
      for (int k = 0; k < DEPTH1; k++) begin
        pick[DEPTH0 + k] <= !first0_next && count1_next != 2'd0 && head1_next == 2'(k);
      end
    end
  end

  always_comb begin
    ho = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      ho = ho | ({$bits(stats_t){pick[k]}} & entry[k]);
    end
  end

  assign ho_valid = |pick;

  // At most two last tones arrive per cycle and a stream's symbol lasts at least N/2 >= 512
  // cycles, so at most eight entries are pushed before both queues are empty again. With one
  // entry taken per cycle that never needs more than two entries for slot 0 and three for
  // slot 1.
  assert property (@(posedge clk) disable iff (rst) 3'(count0) - 3'(pop0) + 3'(push0) <= 3'(DEPTH0));
  assert property (@(posedge clk) disable iff (rst) 3'(count1) - 3'(pop1) + 3'(push1) <= 3'(DEPTH1));

  assign busy = valid0 || abort_pending || ho_valid;

endmodule
