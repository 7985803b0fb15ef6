// Block-level bench of the ring and the drain: paced traffic, demapper ready patterns and plans with empty ranges
`timescale 1ps / 1ps
module pnt_drain_block_tb;
  import pnt_pkg::*;

  parameter int LANES = 2;

  localparam int SYMBOL_CYCLES = 19584;
  localparam int SYMBOL_TONES  = 31872;
  localparam int MAX_TONES     = 300000;
  localparam int WATCHDOG      = 60000;

  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_ERRORS    = 12'h008;
  localparam logic [11:0] REG_DROPS     = 12'h00C;
  localparam logic [11:0] REG_FILLS     = 12'h010;
  localparam logic [11:0] REG_PLAN_INFO = 12'h014;
  localparam logic [11:0] REG_PLAN_NR   = 12'h03C;
  localparam logic [11:0] REG_RANGE     = 12'h080;
  localparam logic [11:0] REG_PILOT_NP  = 12'h100;

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  int   cycle = 0;

  initial forever #347 clk = !clk;
  initial forever #2500 apb_clk = !apb_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic [1:0]           det_valid = '0;
  logic                 det_ready;
  logic [2*14-1:0]      det_i = '0;
  logic [2*14-1:0]      det_q = '0;
  logic [2*4-1:0]       det_weight = '0;
  logic [2*3-1:0]       det_stream = '0;
  logic [2*12-1:0]      det_bin = '0;
  logic [1:0]           det_first = '0;
  logic [LANES-1:0]     dm_valid;
  logic                 dm_ready = 1'b0;
  logic [LANES*14-1:0]  dm_i;
  logic [LANES*14-1:0]  dm_q;
  logic [LANES*4-1:0]   dm_weight;
  logic [LANES*3-1:0]   dm_stream;
  logic [LANES*12-1:0]  dm_bin;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [15:0]          scan_out;

  pnt #(.LANES(LANES)) dut (
    .clk, .rst_n, .apb_clk, .apb_rst_n,
    .det_valid, .det_ready, .det_i, .det_q, .det_weight, .det_stream, .det_bin, .det_first,
    .dm_valid, .dm_ready, .dm_i, .dm_q, .dm_weight, .dm_stream, .dm_bin,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready,
    .apb_pslverr,
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in ('0),
    .scan_out
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output logic error);
    @(posedge apb_clk);
    #100;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(posedge apb_clk);
    #100;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (!apb_pready);
    data_out = apb_prdata;
    error = apb_pslverr;
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of 0x%03x completed with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    check(!error, $sformatf("read of 0x%03x completed with pslverr", address));
  endtask

  // tone plan
  int nr;
  int range_start [RANGES];
  int range_stop [RANGES];
  int n_tones;
  int bin_of [4096];
  int position_of [4096];

  task automatic take_plan(input int ranges, input int starts [RANGES], input int stops [RANGES]);
    nr = ranges;
    n_tones = 0;
    for (int b = 0; b < 4096; b++) begin
      position_of[b] = -1;
    end
    for (int r = 0; r < RANGES; r++) begin
      range_start[r] = starts[r];
      range_stop[r] = stops[r];
    end
    for (int r = 0; r < nr; r++) begin
      for (int b = starts[r]; b <= stops[r]; b++) begin
        position_of[b] = n_tones;
        bin_of[n_tones] = b;
        n_tones++;
      end
    end
  endtask

  task automatic reset_plan();
    int starts [RANGES];
    int stops [RANGES];
    for (int r = 0; r < RANGES; r++) begin
      starts[r] = 0;
      stops[r] = 0;
    end
    for (int r = 0; r < 8; r++) begin
      starts[r] = 1024 * (r / 2) + ((r % 2 == 0) ? 12 : 515);
      stops[r] = starts[r] + 497;
    end
    take_plan(8, starts, stops);
  endtask

  // Writes the plan with the enable clear and the core idle, checks PLAN_INFO and enables.
  task automatic load_plan(input int ranges, input int starts [RANGES], input int stops [RANGES]);
    logic [31:0] data;
    take_plan(ranges, starts, stops);
    apb_write(REG_PLAN_NR, 32'(ranges));
    for (int r = 0; r < ranges; r++) begin
      apb_write(REG_RANGE + 12'(4 * r), (32'(stops[r]) << 16) | 32'(starts[r]));
    end
    apb_write(REG_PILOT_NP, 32'd0);
    apb_read(REG_PLAN_INFO, data);
    check(data[11:0] == 12'(n_tones) && data[24:16] == 9'((n_tones + 7) / 8),
          $sformatf("PLAN_INFO 0x%08x for N %0d", data, n_tones));
  endtask

  task automatic enable();
    apb_write(REG_ERRORS, 32'h1f);
    apb_write(REG_CTRL, 32'd1);
  endtask

  task automatic disable_and_idle(input string what);
    logic [31:0] data;
    int polls;
    apb_write(REG_CTRL, 32'd0);
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (!data[0] && polls < 2000);
    check(data[0] == 1'b1, {what, ": STATUS.IDLE after the enable was cleared"});
  endtask

  task automatic expect_clean(input string what);
    logic [31:0] data;
    apb_read(REG_ERRORS, data);
    check(data == 32'd0, $sformatf("%s: ERRORS 0x%02x", what, data));
    apb_read(REG_FILLS, data);
    check(data == 32'd0, $sformatf("%s: FILLS %0d", what, data));
    apb_read(REG_DROPS, data);
    check(data == 32'd0, $sformatf("%s: DROPS %0d", what, data));
  endtask

  // tones to send, each {stream, bin}, and what leaves
  logic [14:0] queue [MAX_TONES];
  int          queued = 0;
  int          next = 0;
  int          offered = 0;
  int          sent = 0;
  int          received = 0;
  int          expected = 0;
  int          stalls = 0;
  int          stall_longest = 0;
  int          stall_run = 0;
  int          stall_first_cycle = -1;
  bit          paced = 1'b0;
  int          pace_cycle = 0;
  int          available = 0;
  int          count_of [STREAMS][4096];
  int          last_out_cycle = 0;
  int          first_out_cycle = -1;

  function automatic logic [3:0] weight_of(input int s, input int b);
    return 4'(1 + (b * 7 + s * 3) % 15);
  endfunction

  task automatic clear_traffic();
    queued = 0;
    next = 0;
    offered = 0;
    sent = 0;
    received = 0;
    expected = 0;
    stalls = 0;
    stall_longest = 0;
    stall_run = 0;
    stall_first_cycle = -1;
    available = 0;
    first_out_cycle = -1;
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < 4096; b++) begin
        count_of[s][b] = 0;
      end
    end
  endtask

  // symbols of the listed streams, bin-major
  task automatic add_symbols(input logic [STREAMS-1:0] streams, input int symbols);
    for (int m = 0; m < symbols; m++) begin
      for (int p = 0; p < n_tones; p++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (streams[s]) begin
            queue[queued] = {3'(s), 12'(bin_of[p])};
            queued++;
          end
        end
      end
    end
    expected = queued;
  endtask

  // detector
  always @(posedge clk) begin
    if (rst_n) begin
      if (paced) begin
        available += int'((longint'(pace_cycle) + 1) * SYMBOL_TONES / SYMBOL_CYCLES
                     - longint'(pace_cycle) * SYMBOL_TONES / SYMBOL_CYCLES);
        pace_cycle++;
      end else begin
        available = queued;
      end
      if (det_valid[0] && det_ready) begin
        sent += offered;
        offered = 0;
        stall_run = 0;
      end else if (det_valid[0]) begin
        stalls++;
        stall_run++;
        stall_longest = (stall_run > stall_longest) ? stall_run : stall_longest;
        if (stall_first_cycle < 0) begin
          stall_first_cycle = cycle;
        end
      end
      if (offered == 0 && next < queued && next < available) begin
        offered = (next + 1 < queued && next + 1 < available) ? 2 : 1;
        for (int k = 0; k < 2; k++) begin
          automatic logic [14:0] entry = queue[next + k];
          automatic int s = int'(entry[14:12]);
          automatic int b = int'(entry[11:0]);
          det_stream[3*k +: 3] <= entry[14:12];
          det_bin[12*k +: 12] <= entry[11:0];
          det_weight[4*k +: 4] <= weight_of(s, b);
          det_i[14*k +: 14] <= 14'($urandom_range(6000)) - 14'd3000;
          det_q[14*k +: 14] <= 14'($urandom_range(6000)) - 14'd3000;
        end
        det_valid <= (offered == 2) ? 2'b11 : 2'b01;
        next += offered;
      end else if (offered == 0) begin
        det_valid <= 2'b00;
      end
    end else begin
      det_valid <= 2'b00;
      offered = 0;
    end
  end

  // demapper
  int ready_period = 1;
  int ready_mask = 1;
  int ready_percent = 100;

  always @(posedge clk) begin
    automatic int phase = (cycle + 1) % ready_period;
    if (ready_percent < 100) begin
      dm_ready <= ($urandom_range(99) < ready_percent);
    end else begin
      dm_ready <= ready_mask[phase];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (dm_valid[l] && dm_ready) begin
          automatic int s = int'(dm_stream[3*l +: 3]);
          automatic int b = int'(dm_bin[12*l +: 12]);
          received++;
          last_out_cycle = cycle;
          if (first_out_cycle < 0) begin
            first_out_cycle = cycle;
          end
          if (position_of[b] < 0) begin
            check(1'b0, $sformatf("stream %0d bin %0d is outside the plan", s, b));
          end else begin
            check(dm_weight[4*l +: 4] == weight_of(s, b),
                  $sformatf("stream %0d bin %0d left with weight %0d, sent with %0d",
                            s, b, dm_weight[4*l +: 4], weight_of(s, b)));
            count_of[s][b]++;
          end
        end
      end
    end
  end

  // least room left in any ring, in words, while the rate run lasts
  int room_least = 512;
  bit room_watch = 1'b0;

  for (genvar s = 0; s < STREAMS; s++) begin : g_room
    always @(posedge clk) begin
      if (room_watch) begin
        automatic int used = int'(10'(dut.u_writer.g_stream[s].write_pointer - dut.u_drain.rd_ptr[s]));
        room_least = (512 - used < room_least) ? 512 - used : room_least;
      end
    end
  end

  // Waits until every tone has left, then checks that each left as often as it was sent.
  task automatic finish(input string what);
    int quiet;
    int last;
    int sent_of [STREAMS][4096];
    int wrong;
    quiet = 0;
    last = received;
    while (received < expected && quiet < WATCHDOG) begin
      @(posedge clk);
      quiet = (received == last) ? quiet + 1 : 0;
      last = received;
    end
    repeat (200) @(posedge clk);
    check(received == expected, $sformatf("%s: %0d of %0d tones left", what, received, expected));
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < 4096; b++) begin
        sent_of[s][b] = 0;
      end
    end
    for (int k = 0; k < queued; k++) begin
      sent_of[queue[k][14:12]][queue[k][11:0]]++;
    end
    wrong = 0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < 4096; b++) begin
        if (count_of[s][b] != sent_of[s][b]) begin
          wrong++;
          if (wrong <= 5) begin
            check(1'b0, $sformatf("%s: stream %0d bin %0d left %0d times, sent %0d", what, s, b,
                                  count_of[s][b], sent_of[s][b]));
          end
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d stream bins left a wrong number of times", what, wrong));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge clk);
    #200;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // Even traffic at the plan's symbol rate on the reset plan with dm_ready high: the writer
  // must never hold the input.
  task automatic test_rate(input int symbols);
    reset_plan();
    clear_traffic();
    ready_percent = 100;
    ready_period = 1;
    ready_mask = 1;
    enable();
    add_symbols(8'hff, symbols);
    pace_cycle = 0;
    paced = 1'b1;
    room_least = 512;
    room_watch = 1'b1;
    finish("rate");
    room_watch = 1'b0;
    paced = 1'b0;
    $display("rate: %0d lanes, %0d symbol times, %0d input stall cycles (longest %0d, first at cycle %0d), least ring room %0d words",
             LANES, symbols, stalls, stall_longest, stall_first_cycle, room_least);
    check(stalls == 0, $sformatf("rate: %0d input stall cycles", stalls));
    disable_and_idle("rate");
  endtask

  // Ready patterns whose high cycles all fall on one parity, on a 2,048-tone plan.
  task automatic test_ready(input int period, input int mask, input bit all_streams);
    int starts [RANGES];
    int stops [RANGES];
    string what;
    what = $sformatf("ready period %0d mask 0x%02x %s", period, mask, all_streams ? "8 streams" : "stream 1");
    starts = '{default: 0};
    stops = '{default: 0};
    stops[0] = 2047;
    load_plan(1, starts, stops);
    clear_traffic();
    ready_percent = 100;
    ready_period = period;
    ready_mask = mask;
    enable();
    add_symbols(all_streams ? 8'hff : 8'h02, 1);
    finish(what);
    $display("%s: %0d tones out, last at cycle %0d", what, received, last_out_cycle);
    ready_period = 1;
    ready_mask = 1;
    disable_and_idle(what);
  endtask

  // Plans with empty ranges: no fill, no flag, the right bins, and each symbol drains alone.
  task automatic test_plan(input string what, input int ranges, input int starts [RANGES],
                           input int stops [RANGES], input logic [STREAMS-1:0] streams, input int symbols,
                           input int percent);
    load_plan(ranges, starts, stops);
    clear_traffic();
    ready_percent = percent;
    enable();
    add_symbols(streams, symbols);
    finish(what);
    expect_clean(what);
    ready_percent = 100;
    disable_and_idle(what);
    $display("%s: N %0d, %0d tones out", what, n_tones, received);
  endtask

  task automatic test_empty_ranges(input int random_plans);
    int starts [RANGES];
    int stops [RANGES];
    int ranges;
    int bin;
    int total;
    int length;

    starts = '{default: 0};
    stops = '{default: 0};
    starts[0] = 100;
    stops[0] = 1099;
    starts[1] = 1500;
    stops[1] = 1499;
    starts[2] = 1600;
    stops[2] = 2699;
    test_plan("empty range in the middle", 3, starts, stops, 8'h04, 1, 100);

    starts = '{default: 0};
    stops = '{default: 0};
    starts[0] = 100;
    stops[0] = 2199;
    starts[1] = 3000;
    stops[1] = 2999;
    test_plan("empty range last", 2, starts, stops, 8'h24, 2, 100);

    starts = '{default: 0};
    stops = '{default: 0};
    starts[0] = 40;
    stops[0] = 39;
    starts[1] = 100;
    stops[1] = 1299;
    starts[2] = 1400;
    stops[2] = 2499;
    test_plan("empty range first", 3, starts, stops, 8'h48, 2, 100);

    for (int k = 0; k < random_plans; k++) begin
      do begin
        ranges = $urandom_range(16, 2);
        bin = $urandom_range(30, 1);
        total = 0;
        for (int r = 0; r < ranges; r++) begin
          if ($urandom_range(3) == 0) begin
            // an empty range may name any start
            starts[r] = $urandom_range(4095, 1);
            stops[r] = starts[r] - 1;
            continue;
          end
          length = (r == ranges - 1) ? $urandom_range(2500, 1200) : $urandom_range(300, 1);
          starts[r] = bin;
          stops[r] = bin + length - 1;
          total += length;
          bin = stops[r] + 1 + (($urandom_range(2) == 0) ? 0 : $urandom_range(4, 1));
        end
      end while (total > N_MAX || total < N_MIN || bin > 4096);
      test_plan($sformatf("random plan %0d with empty ranges", k), ranges, starts, stops,
                8'h99, 2, 70);
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    power_up();
    if (test == "all" || test == "rate") begin
      test_rate(8);
    end
    if (test == "all" || test == "ready") begin
      for (int offset = 0; offset < 2; offset++) begin
        test_ready(2, offset == 0 ? 'b01 : 'b10, 1'b0);
        test_ready(4, offset == 0 ? 'b0101 : 'b1010, 1'b0);
        test_ready(6, offset == 0 ? 'b010101 : 'b101010, 1'b0);
        test_ready(4, offset == 0 ? 'b0001 : 'b0010, 1'b0);
        test_ready(8, offset == 0 ? 'b00000001 : 'b00000010, 1'b0);
        test_ready(2, offset == 0 ? 'b01 : 'b10, 1'b1);
      end
    end
    if (test == "all" || test == "plans") begin
      test_empty_ranges(4);
    end
    $display("pnt_drain_block_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_drain_block_tb failed");
    end
    $finish;
  end

endmodule
