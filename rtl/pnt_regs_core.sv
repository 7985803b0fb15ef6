// Register file of the core domain. A request from the APB side is captured when its
// synchronized level rises, the tracker's readback word is registered in the next cycle, and the
// access is served in the third, which raises the acknowledge until the request falls. After
// every write to the tone plan, a walk over the ranges derives the offsets, N and WPS, and no
// access starts until it is done, so the enable check always sees the final N. The plan
// tables, offsets and access words sit behind clock gates, as they change only on a write.
// Each stream's saturation count is cleared by the read that returns it.
module pnt_regs_core
  import pnt_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic [9:0]  request_word,
  input  logic        request_write,
  input  logic [27:0] request_data,
  input  logic        token,
  output logic        acknowledge,
  output logic        token_echo,
  output logic [31:0] response_data,
  output logic        response_error,

  output cfg_t        cfg,
  output logic        cfg_init,
  input  logic        busy,
  input  logic [4:0]  ev_flag,
  input  logic [1:0]  ev_drop,
  input  logic [1:0]  ev_fill,
  input  logic [LANES-1:0]      clip_event,
  input  logic [LANES-1:0][2:0] clip_stream,
  output logic [2:0]  rb_stream,
  output logic [2:0]  rb_field,
  input  logic [31:0] rb_data
);

  // word addresses
  localparam logic [9:0] WORD_CTRL        = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_ERRORS      = 10'h002;
  localparam logic [9:0] WORD_DROPS       = 10'h003;
  localparam logic [9:0] WORD_FILLS       = 10'h004;
  localparam logic [9:0] WORD_PLAN_INFO   = 10'h005;
  localparam logic [9:0] WORD_PILOT_AMP   = 10'h008;
  localparam logic [9:0] WORD_QUALIFY     = 10'h009;
  localparam logic [9:0] WORD_NOISE_SHIFT = 10'h00A;
  localparam logic [9:0] WORD_Q_PHI       = 10'h00B;
  localparam logic [9:0] WORD_Q_OMEGA     = 10'h00C;
  localparam logic [9:0] WORD_Q_TAP       = 10'h00D;
  localparam logic [9:0] WORD_PLAN_NR     = 10'h00F;
  localparam logic [9:0] WORD_PILOT_NP    = 10'h040;
  localparam logic [5:0] PAGE_RANGE       = 6'b000010;
  localparam logic [3:0] PAGE_PILOT       = 4'b0010;
  localparam logic [3:0] PAGE_READBACK    = 4'b0100;
  localparam logic [2:0] RB_SATURATIONS   = 3'd6;

  // EHT 320 MHz plan: two ranges around each of four centres
  function automatic logic [11:0] plan_start(int r);
    int center;
    center = 512 + 1024 * (r / 2);
    if (r >= 8) begin
      return 12'd0;
    end
    return (r % 2 == 0) ? 12'(center - 500) : 12'(center + 3);
  endfunction

  function automatic logic [11:0] plan_stop(int r);
    int center;
    center = 512 + 1024 * (r / 2);
    if (r >= 8) begin
      return 12'd0;
    end
    return (r % 2 == 0) ? 12'(center - 3) : 12'(center + 500);
  endfunction

  function automatic logic [12:0] plan_offset(int r);
    return (r < 8) ? 13'(498 * r) : 13'd3984;
  endfunction

  // data-field pilots of a 996-tone RU (IEEE 802.11be-2024, pilot subcarrier indices)
  function automatic int pilot_distance(int k);
    case (k)
      0: return 18;
      1: return 86;
      2: return 152;
      3: return 220;
      4: return 266;
      5: return 334;
      6: return 400;
      default: return 468;
    endcase
  endfunction

  // pilots in ascending order: 16 per centre, the lower eight mirrored
  function automatic logic [11:0] plan_pilot(int i);
    int center;
    int k;
    center = 512 + 1024 * (i / 16);
    k = i % 16;
    if (k < 8) begin
      return 12'(center - pilot_distance(7 - k));
    end
    return 12'(center + pilot_distance(k - 8));
  endfunction

  logic request_sync;
  logic token_sync;
  logic armed;

  // access sequence
  logic        capture;
  logic        fetch;
  logic        serve;
  logic        serving;
  logic [9:0]  command_word;
  logic        command_write;
  logic        command_stale;
  logic [27:0] command_data;
  logic [31:0] readback;

  // configuration
  logic                    enable;
  logic [4:0]              nr;
  logic [11:0]             start [RANGES];
  logic [11:0]             stop [RANGES];
  logic [6:0]              np;
  logic [11:0]             pilot [PILOTS];
  logic [5:0]              pilot_amp;
  logic [3:0]              wmin;
  logic [6:0]              dmax;
  logic [2:0]              noise_shift;
  logic [15:0]             q_phi;
  logic [15:0]             q_omega;
  logic [15:0]             q_tap;

  // derived plan
  logic [12:0]             offset [1:RANGES];
  logic [12:0]             n;
  logic [8:0]              wps;
  logic                    plan_valid;
  logic                    walk_active;
  logic [4:0]              walk_step;
  logic [11:0]             walk_start;
  logic [11:0]             walk_stop;
  logic                    walk_counted;
  logic [12:0]             walk_length;
  logic [17:0]             walk_sum;
  logic [17:0]             walk_next;
  logic [8:0]              walk_rounded;

  // status and events
  logic                    idle;
  logic [4:0]              errors;
  logic [4:0]              errors_clear;
  logic [15:0]             drops;
  logic [15:0]             fills;
  logic [16:0]             drops_sum;
  logic [16:0]             fills_sum;
  logic [STREAMS-1:0][15:0] saturations;
  logic [STREAMS-1:0][2:0]  clips;
  logic [STREAMS-1:0]       saturations_clear;
  logic [STREAMS-1:0][4:0]  saturations_low;
  logic [STREAMS-1:0][11:0] saturations_high;
  logic [STREAMS-1:0]       saturations_full;
  logic                    saturations_pending;

  // gated clocks
  logic                    command_clk;
  logic                    readback_clk;
  logic                    response_clk;
  logic [RANGES-1:0]       range_clk;
  logic [PILOTS-1:0]       pilot_clk;
  logic [RANGES:1]         offset_clk;
  logic                    derived_clk;

  // decode
  logic        mapped;
  logic        idle_only;
  logic [31:0] read_value;
  logic        enable_set;
  logic        refused;
  logic        write_done;
  logic        plan_write;

  // request and token crossings
  // Neither synchronizer is reset, so the core knows at the end of its reset whether a request
  // was already up.
  pnt_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  pnt_sync u_token_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (token),
    .q   (token_sync)
  );

  // handshake
  // A request that falls before it is served is dropped without effect. This keeps the core
  // from answering a request that the APB side has already given up.
  assign capture = request_sync && !fetch && !serve && !acknowledge && !walk_active;
  assign serving = serve && request_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= 1'b0;
      serve <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      fetch <= capture;
      serve <= fetch && request_sync;
      if (serving) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // A request that is already up when the reset ends was raised before the APB side knew of
  // the reset, and may be one that it gives up. The core serves it as stale, with pslverr and
  // no effect, and serves requests normally once it has seen the request low.
  always_ff @(posedge clk) begin
    armed <= !rst && (armed || !request_sync);
  end

  // The echo follows the token only while no request is held or on its way, and its
  // acknowledge fell at least a cycle before, so that the APB side sees that fall first.
  always_ff @(posedge clk) begin
    if (!rst && !request_sync && !fetch && !serve && !acknowledge) begin
      token_echo <= token_sync;
    end
  end

  // The APB side holds these while its request is high, and the capture follows the
  // synchronized request, so they are sampled stable.
  pnt_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (rst || capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_word <= rst ? '0 : request_word;
    command_write <= !rst && request_write;
    command_stale <= !rst && !armed;
    command_data <= request_data;
  end

  // readback from the tracker
  assign rb_stream = command_word[5:3];
  assign rb_field = command_word[2:0];

  pnt_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback <= rb_data;
  end

  // address decode and read data
  always_comb begin
    mapped = 1'b1;
    idle_only = 1'b0;
    read_value = '0;
    if (command_word[9:4] == PAGE_RANGE) begin
      idle_only = 1'b1;
      read_value = {4'd0, stop[command_word[3:0]], 4'd0, start[command_word[3:0]]};
    end else if (command_word[9:6] == PAGE_PILOT) begin
      idle_only = 1'b1;
      read_value = {20'd0, pilot[command_word[5:0]]};
    end else if (command_word[9:6] == PAGE_READBACK) begin
      mapped = (command_word[2:0] <= RB_SATURATIONS);
      if (saturations_pending) begin
        read_value = {16'd0, saturations[command_word[5:3]]};
      end else begin
        read_value = readback;
      end
    end else begin
      case (command_word)
        WORD_CTRL: begin
          read_value = {31'd0, enable};
        end
        WORD_STATUS: begin
          read_value = {30'd0, enable, idle};
        end
        WORD_ERRORS: begin
          read_value = {27'd0, errors};
        end
        WORD_DROPS: begin
          read_value = {16'd0, drops};
        end
        WORD_FILLS: begin
          read_value = {16'd0, fills};
        end
        WORD_PLAN_INFO: begin
          read_value = {7'd0, wps, 4'd0, n[11:0]};
        end
        WORD_PILOT_AMP: begin
          idle_only = 1'b1;
          read_value = {26'd0, pilot_amp};
        end
        WORD_QUALIFY: begin
          idle_only = 1'b1;
          read_value = {17'd0, dmax, 4'd0, wmin};
        end
        WORD_NOISE_SHIFT: begin
          idle_only = 1'b1;
          read_value = {29'd0, noise_shift};
        end
        WORD_Q_PHI: begin
          idle_only = 1'b1;
          read_value = {16'd0, q_phi};
        end
        WORD_Q_OMEGA: begin
          idle_only = 1'b1;
          read_value = {16'd0, q_omega};
        end
        WORD_Q_TAP: begin
          idle_only = 1'b1;
          read_value = {16'd0, q_tap};
        end
        WORD_PLAN_NR: begin
          idle_only = 1'b1;
          read_value = {27'd0, nr};
        end
        WORD_PILOT_NP: begin
          idle_only = 1'b1;
          read_value = {25'd0, np};
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
    if (!mapped || command_stale) begin
      read_value = '0;
    end
  end

  // write checks
  // Setting the enable needs a valid N and an idle core. The idle part keeps a restart from
  // resetting ring pointers under a drain that is still finishing.
  assign enable_set = (command_word == WORD_CTRL) && command_data[0] && !enable;
  assign refused = !mapped || command_stale || (idle_only && !idle) || (enable_set && !(idle && plan_valid));
  assign write_done = serving && command_write && !refused;
  assign plan_write = write_done && ((command_word == WORD_PLAN_NR) || (command_word[9:4] == PAGE_RANGE));

  // response, held until the next access
  pnt_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (serving),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= command_write ? '0 : read_value;
    response_error <= command_write ? refused : (!mapped || command_stale);
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      cfg_init <= 1'b0;
      idle <= 1'b0;
    end else begin
      cfg_init <= write_done && enable_set;
      idle <= !enable && !busy;
      if (write_done && (command_word == WORD_CTRL)) begin
        enable <= command_data[0];
      end
    end
  end

  // parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      nr <= 5'd8;
      np <= 7'd64;
      pilot_amp <= 6'd52;
      wmin <= 4'd8;
      dmax <= 7'd64;
      noise_shift <= 3'd3;
      q_phi <= 16'd1024;
      q_omega <= 16'd16;
      q_tap <= 16'd256;
    end else if (write_done) begin
      case (command_word)
        WORD_PILOT_AMP: begin
          pilot_amp <= command_data[5:0];
        end
        WORD_QUALIFY: begin
          wmin <= command_data[3:0];
          dmax <= command_data[14:8];
        end
        WORD_NOISE_SHIFT: begin
          noise_shift <= command_data[2:0];
        end
        WORD_Q_PHI: begin
          q_phi <= command_data[15:0];
        end
        WORD_Q_OMEGA: begin
          q_omega <= command_data[15:0];
        end
        WORD_Q_TAP: begin
          q_tap <= command_data[15:0];
        end
        WORD_PLAN_NR: begin
          nr <= command_data[4:0];
        end
        WORD_PILOT_NP: begin
          np <= command_data[6:0];
        end
        default: begin
        end
      endcase
    end
  end

  // plan tables, one clock gate for each entry
  for (genvar r = 0; r < RANGES; r++) begin : g_range
    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (write_done && command_word == {PAGE_RANGE, 4'(r)})),
      .test_enable (scan_en),
      .gated_clk   (range_clk[r])
    );

    logic [11:0] entry_start;
    logic [11:0] entry_stop;

    always_ff @(posedge range_clk[r]) begin
      entry_start <= rst ? plan_start(r) : command_data[11:0];
      entry_stop <= rst ? plan_stop(r) : command_data[27:16];
    end

    assign start[r] = entry_start;
    assign stop[r] = entry_stop;
  end

  for (genvar i = 0; i < PILOTS; i++) begin : g_pilot
    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (write_done && command_word == {PAGE_PILOT, 6'(i)})),
      .test_enable (scan_en),
      .gated_clk   (pilot_clk[i])
    );

    logic [11:0] entry;

    always_ff @(posedge pilot_clk[i]) begin
      entry <= rst ? plan_pilot(i) : command_data[11:0];
    end

    assign pilot[i] = entry;
  end

  // plan walk
  // One range per cycle: range k is selected at step k, its length registered at step k+1
  // and added at step k+2, and step 18 sets N, WPS and the validity. A range whose STOP lies
  // below its START gives a length above 4,000 in 13 bits, so the enable refuses it as well.
  assign walk_next = walk_sum + {5'd0, walk_length};
  assign walk_rounded = walk_sum[11:3] + {8'd0, |walk_sum[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_step <= '0;
      walk_length <= '0;
      walk_sum <= '0;
    end else if (plan_write) begin
      walk_active <= 1'b1;
      walk_step <= '0;
      walk_sum <= '0;
    end else if (walk_active) begin
      walk_step <= walk_step + 5'd1;
      if (walk_counted) begin
        walk_length <= {1'b0, walk_stop} - {1'b0, walk_start} + 13'd1;
      end else begin
        walk_length <= '0;
      end
      if (walk_step >= 5'd2 && walk_step <= 5'd17) begin
        walk_sum <= walk_next;
      end
      if (walk_step == 5'd18) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_counted <= 1'b0;
    end else begin
      walk_counted <= ({1'b0, walk_step[3:0]} < nr) && (walk_step <= 5'd15);
    end
  end

  always_ff @(posedge clk) begin
    walk_start <= start[walk_step[3:0]];
    walk_stop <= stop[walk_step[3:0]];
  end

  for (genvar r = 1; r <= RANGES; r++) begin : g_offset
    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (walk_active && walk_step == 5'(r + 1))),
      .test_enable (scan_en),
      .gated_clk   (offset_clk[r])
    );

    logic [12:0] entry;

    always_ff @(posedge offset_clk[r]) begin
      entry <= rst ? plan_offset(r) : walk_next[12:0];
    end

    assign offset[r] = entry;
  end

  pnt_clock_gate u_gate_derived (
    .clk         (clk),
    .enable      (rst || (walk_active && walk_step == 5'd18)),
    .test_enable (scan_en),
    .gated_clk   (derived_clk)
  );

  always_ff @(posedge derived_clk) begin
    if (rst) begin
      n <= 13'd3984;
      wps <= 9'd498;
      plan_valid <= 1'b1;
    end else begin
      n <= walk_sum[12:0];
      wps <= walk_rounded;
      plan_valid <= (walk_sum >= 18'(N_MIN)) && (walk_sum <= 18'(N_MAX));
    end
  end

  // status and events
  // A flag raised in the cycle of its clearing write stays set.
  assign errors_clear = (write_done && (command_word == WORD_ERRORS)) ? command_data[4:0] : 5'd0;
  assign drops_sum = {1'b0, drops} + {15'd0, ev_drop};
  assign fills_sum = {1'b0, fills} + {15'd0, ev_fill};

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
      drops <= '0;
      fills <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | ev_flag;
      drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      fills <= fills_sum[16] ? 16'hFFFF : fills_sum[15:0];
    end
  end

  // saturation counts
  // The read returns the count and restarts it from this cycle's clipped tones, so that no
  // tone is lost or reported twice between reads. The read is decoded in the cycle before it
  // is answered, and the clear comes after the adder, to keep both off the counters' path.
  // Only the low four bits wait for this cycle's tones. The upper bits are incremented from
  // the register alone and picked by the low carry.
  // Setting ENABLE clears every count a cycle after the write, when no tone can be on its way,
  // since the core was idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      saturations_pending <= 1'b0;
    end else begin
      saturations_pending <= fetch && request_sync && !command_write
                          && (command_word[9:6] == PAGE_READBACK) && (command_word[2:0] == RB_SATURATIONS);
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      clips[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        clips[s] = clips[s] + 3'(clip_event[l] && (clip_stream[l] == 3'(s)));
      end
      saturations_clear[s] = cfg_init || (saturations_pending && request_sync && (command_word[5:3] == 3'(s)));
      saturations_low[s] = {1'b0, saturations[s][3:0]} + 5'(clips[s]);
      saturations_high[s] = saturations[s][15:4] + 12'd1;
      saturations_full[s] = saturations_low[s][4] && (&saturations[s][15:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturations <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (saturations_clear[s]) begin
          saturations[s] <= 16'(clips[s]);
        end else if (saturations_full[s]) begin
          saturations[s] <= 16'hFFFF;
        end else if (saturations_low[s][4]) begin
          saturations[s] <= {saturations_high[s], saturations_low[s][3:0]};
        end else begin
          saturations[s] <= {saturations[s][15:4], saturations_low[s][3:0]};
        end
      end
    end
  end

  // configuration to the units
  // PLAN_NR reads back as written, but the units see at most 16 ranges, as the walk counts.
  always_comb begin
    cfg.enable = enable;
    cfg.nr = (nr > 5'd16) ? 5'd16 : nr;
    cfg.offset[0] = '0;
    for (int r = 0; r < RANGES; r++) begin
      cfg.start[r] = start[r];
      cfg.stop[r] = stop[r];
      cfg.offset[r + 1] = offset[r + 1];
    end
    cfg.n = n;
    cfg.wps = wps;
    cfg.np = np;
    for (int i = 0; i < PILOTS; i++) begin
      cfg.pilot[i] = pilot[i];
    end
    cfg.pilot_amp = pilot_amp;
    cfg.wmin = wmin;
    cfg.dmax = dmax;
    cfg.noise_shift = noise_shift;
    cfg.q_phi = q_phi;
    cfg.q_omega = q_omega;
    cfg.q_tap = q_tap;
  end

endmodule
