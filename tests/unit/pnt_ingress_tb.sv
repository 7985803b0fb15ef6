// Unit test of pnt_ingress: random plans and traffic against a reference of the framing table
`timescale 1ps / 1ps
module pnt_ingress_tb;
  import pnt_pkg::*;

  typedef enum int {ORDER_BIN, ORDER_STREAM, ORDER_RANDOM} order_t;

  typedef struct packed {
    logic        packet;
    logic [2:0]  stream;
    logic [11:0] bin;
    logic [3:0]  weight;
    logic [13:0] q;
    logic [13:0] i;
  } arrival_t;

  typedef struct {
    tone_t tone;
    longint cycle;
  } expected_t;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  cfg_t              cfg;
  logic              cfg_init = 1'b0;
  logic [1:0]        det_valid = '0;
  logic [2*14-1:0]   det_i = '0;
  logic [2*14-1:0]   det_q = '0;
  logic [2*4-1:0]    det_weight = '0;
  logic [2*3-1:0]    det_stream = '0;
  logic [2*12-1:0]   det_bin = '0;
  logic [1:0]        det_first = '0;
  logic              det_ready_q;
  logic              wr_stall = 1'b0;
  tone_t [SLOTS-1:0] tone;
  logic              abort;
  logic [4:0]        ev_flag;
  logic [1:0]        ev_drop;
  logic [1:0]        ev_fill;
  logic              busy;

  pnt_ingress dut (.*);

  always #500 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // plan
  int plan_start[RANGES];
  int plan_stop[RANGES];
  int plan_offset[RANGES+1];
  int plan_nr;
  int plan_n;

  function automatic int position(input int bin);
    position = -1;
    for (int r = 0; r < plan_nr; r++) begin
      if (bin >= plan_start[r] && bin <= plan_stop[r]) position = plan_offset[r] + bin - plan_start[r];
    end
  endfunction

  function automatic int bin_at(input int pos);
    bin_at = -1;
    for (int r = 0; r < plan_nr; r++) begin
      if (pos >= plan_offset[r] && pos < plan_offset[r+1]) bin_at = plan_start[r] + pos - plan_offset[r];
    end
  endfunction

  function automatic bit first_of_range(input int bin);
    first_of_range = 1'b0;
    for (int r = 0; r < plan_nr; r++) begin
      if (bin == plan_start[r] && plan_stop[r] >= plan_start[r]) first_of_range = 1'b1;
    end
  endfunction

  task automatic plan_default();
    plan_nr = 8;
    for (int c = 0; c < 4; c++) begin
      plan_start[2*c] = 512 + 1024 * c - 500;
      plan_stop[2*c] = 512 + 1024 * c - 3;
      plan_start[2*c+1] = 512 + 1024 * c + 3;
      plan_stop[2*c+1] = 512 + 1024 * c + 500;
    end
    for (int r = 8; r < RANGES; r++) begin
      plan_start[r] = 0;
      plan_stop[r] = 0;
    end
  endtask

  // Small plans give many symbols, range edges and touching ranges in a short run. Some
  // ranges are empty (STOP = START - 1), with a START anywhere, and hold no bin.
  task automatic plan_random();
    int bin = $urandom_range(0, 200);
    int used = 0;
    plan_nr = $urandom_range(1, RANGES);
    for (int r = 0; r < RANGES; r++) begin
      if (r < plan_nr && (used > 0 || r < plan_nr - 1) && $urandom_range(0, 4) == 0) begin
        plan_start[r] = $urandom_range(1, 4095);
        plan_stop[r] = plan_start[r] - 1;
      end else if (r < plan_nr) begin
        plan_start[r] = bin;
        plan_stop[r] = bin + $urandom_range(0, 6);
        bin = plan_stop[r] + 1 + ($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 200));
        used++;
      end else begin
        plan_start[r] = $urandom_range(0, 4095);
        plan_stop[r] = $urandom_range(0, 4095);
      end
    end
  endtask

  task automatic plan_apply();
    plan_offset[0] = 0;
    for (int r = 0; r < RANGES; r++) begin
      plan_offset[r+1] = r < plan_nr ? plan_offset[r] + plan_stop[r] - plan_start[r] + 1 : plan_offset[r];
    end
    plan_n = plan_offset[RANGES];
    cfg.nr = 5'(plan_nr);
    for (int r = 0; r < RANGES; r++) begin
      cfg.start[r] = 12'(plan_start[r]);
      cfg.stop[r] = 12'(plan_stop[r]);
    end
    for (int r = 0; r <= RANGES; r++) begin
      cfg.offset[r] = 13'(plan_offset[r]);
    end
    cfg.n = 13'(plan_n);
  endtask

  // reference of the framing table
  int        ref_q[STREAMS];
  bit        ref_par[STREAMS];
  bit        ref_restart[STREAMS];
  bit        ref_before[STREAMS];
  expected_t expected[$];
  int        ref_drops;
  int        ref_fills;
  bit [4:0]  ref_flags;
  int        dut_drops;
  int        dut_fills;
  bit [4:0]  dut_flags;

  function automatic tone_t zero_tone(input int stream, input int pos);
    zero_tone = '0;
    zero_tone.valid = 1'b1;
    zero_tone.stream = 3'(stream);
    zero_tone.pos = 12'(pos);
    zero_tone.par = ref_par[stream];
    zero_tone.last = pos == plan_n - 1;
    zero_tone.restart = ref_restart[stream];
  endfunction

  task automatic fill_to(input int stream, input int stop, input longint when);
    for (int p = ref_q[stream]; p < stop; p++) begin
      expected.push_back('{zero_tone(stream, p), when});
      ref_fills++;
    end
    if (stop == plan_n) begin
      ref_q[stream] = 0;
      ref_par[stream] = !ref_par[stream];
    end else begin
      ref_q[stream] = stop;
    end
  endtask

  task automatic frame(input arrival_t arrival, input longint when);
    int    stream = arrival.stream;
    int    pos = position(arrival.bin);
    tone_t framed;
    if (pos < 0) begin
      ref_drops++;
      ref_flags[EV_OUTSIDE] = 1'b1;
      return;
    end
    if (ref_q[stream] == 0 && pos > 0) begin
      ref_drops++;
      ref_flags[EV_UNFRAMED] = 1'b1;
      return;
    end
    if (pos > ref_q[stream]) begin
      ref_flags[EV_MISSING] = 1'b1;
      fill_to(stream, pos, when);
    end else if (pos == 0 && ref_q[stream] > 1) begin
      ref_flags[EV_MISSING] = 1'b1;
      fill_to(stream, plan_n, when);
    end else if (pos < ref_q[stream]) begin
      ref_drops++;
      ref_flags[EV_REPEAT] = 1'b1;
      return;
    end
    framed.valid = 1'b1;
    framed.stream = arrival.stream;
    framed.pos = 12'(pos);
    framed.bin = arrival.bin;
    framed.par = ref_par[stream];
    framed.last = pos == plan_n - 1;
    framed.adj_prev = !first_of_range(arrival.bin);
    // the packet mark counts at position 0 only
    if (pos == 0) begin
      ref_before[stream] = ref_restart[stream];
      ref_restart[stream] = arrival.packet;
      framed.restart = arrival.packet;
      framed.unrotated = arrival.packet || ref_before[stream];
    end else begin
      framed.restart = ref_restart[stream];
      framed.unrotated = ref_restart[stream] || ref_before[stream];
    end
    framed.weight = arrival.weight;
    framed.q = arrival.q;
    framed.i = arrival.i;
    expected.push_back('{framed, when});
    if (pos == plan_n - 1) begin
      ref_q[stream] = 0;
      ref_par[stream] = !ref_par[stream];
    end else begin
      ref_q[stream] = pos + 1;
    end
  endtask

  // traffic
  arrival_t traffic[$];

  function automatic arrival_t arrival_of(input int stream, input int bin);
    arrival_of.packet = $urandom_range(0, 2) == 0;
    arrival_of.stream = 3'(stream);
    arrival_of.bin = 12'(bin);
    arrival_of.weight = 4'($urandom);
    arrival_of.q = 14'($urandom);
    arrival_of.i = 14'($urandom);
  endfunction

  function automatic int outside_bin();
    int bin;
    do bin = $urandom_range(0, 4095); while (position(bin) >= 0);
    return bin;
  endfunction

  // Each stream sends its symbols in bin order. With errors on, bins go missing, repeat,
  // jump back, fall outside the plan, or a symbol restarts early.
  task automatic make_traffic(input int symbols, input int error_percent, input order_t order);
    arrival_t lanes[STREAMS][$];
    int       used;
    traffic.delete();
    for (int s = 0; s < STREAMS; s++) begin
      if (error_percent > 0 && $urandom_range(0, 1) == 1) begin
        repeat ($urandom_range(1, 3)) lanes[s].push_back(arrival_of(s, bin_at($urandom_range(0, plan_n - 1))));
      end
      for (int n = 0; n < symbols; n++) begin
        for (int p = 0; p < plan_n; p++) begin
          int dice = $urandom_range(0, 999);
          if (dice < error_percent * 4) begin
            continue;
          end
          lanes[s].push_back(arrival_of(s, bin_at(p)));
          if (dice < error_percent * 6) begin
            lanes[s].push_back(arrival_of(s, bin_at(p)));
          end else if (dice < error_percent * 7) begin
            lanes[s].push_back(arrival_of(s, bin_at($urandom_range(0, p))));
          end else if (dice < error_percent * 8) begin
            lanes[s].push_back(arrival_of(s, outside_bin()));
          end else if (dice < error_percent * 9 && p > 0) begin
            break;
          end
        end
      end
    end
    used = 0;
    while (used < STREAMS) begin
      used = 0;
      for (int s = 0; s < STREAMS; s++) begin
        int pick = order == ORDER_RANDOM ? $urandom_range(0, STREAMS - 1) : s;
        if (order == ORDER_STREAM) begin
          while (lanes[s].size() > 0) traffic.push_back(lanes[s].pop_front());
        end else if (lanes[pick].size() > 0) begin
          traffic.push_back(lanes[pick].pop_front());
        end
        if (lanes[s].size() == 0) used++;
      end
    end
  endtask

  // driver: a transfer is held until it is taken
  int     pair_percent = 50;
  int     stall_percent = 0;
  bit     sending = 1'b0;
  bit     offered = 1'b0;
  int     gap_percent = 0;
  int     taken = 0;

  task automatic offer();
    arrival_t slot0;
    arrival_t slot1;
    det_valid <= '0;
    offered = 1'b0;
    if (!sending || traffic.size() == 0 || $urandom_range(0, 99) < gap_percent) return;
    slot0 = traffic.pop_front();
    slot1 = '0;
    det_valid <= 2'b01;
    if (traffic.size() > 0 && $urandom_range(0, 99) < pair_percent) begin
      slot1 = traffic.pop_front();
      det_valid <= 2'b11;
    end
    det_first <= {slot1.packet, slot0.packet};
    det_stream <= {slot1.stream, slot0.stream};
    det_bin <= {slot1.bin, slot0.bin};
    det_weight <= {slot1.weight, slot0.weight};
    det_q <= {slot1.q, slot0.q};
    det_i <= {slot1.i, slot0.i};
    offered = 1'b1;
  endtask

  function automatic arrival_t offered_slot(input int k);
    offered_slot.packet = det_first[k];
    offered_slot.stream = det_stream[3*k +: 3];
    offered_slot.bin = det_bin[12*k +: 12];
    offered_slot.weight = det_weight[4*k +: 4];
    offered_slot.q = det_q[14*k +: 14];
    offered_slot.i = det_i[14*k +: 14];
  endfunction

  // cases the random traffic must reach
  int seen_defer = 0;
  int seen_pair_same = 0;
  int seen_last_first = 0;
  int seen_wrap = 0;
  int seen_stall = 0;
  int seen_first_repeat = 0;
  int seen_packet = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.replace) seen_defer++;
      if (dut.take0 && dut.take1 && dut.same) seen_pair_same++;
      if (dut.take1 && dut.same && dut.last[0]) seen_last_first++;
      if (dut.fill_finish && dut.fill_wrap) seen_wrap++;
      if (dut.stall && dut.count != 0) seen_stall++;
      if (dut.drop0 && dut.repeat0 && dut.first[0]) seen_first_repeat++;
      if (tone[0].valid && tone[0].restart && tone[0].pos == 0) seen_packet++;
    end
  end

  // monitor
  bit     clean = 1'b0;
  int     aborts = 0;
  int     latency_low = 1000;
  int     latency_high = 0;
  bit     stall_history[2];
  bit     enable_before = 1'b0;
  bit     stall_before = 1'b0;
  int     ready_gaps = 0;
  expected_t want;
  int     latency;

  always @(posedge clk) begin
    if (!rst) begin
      // link rules: ready is low from the cycle after the enable or wr_stall is low or high
      if (det_ready_q && !enable_before) fail("det_ready high after the enable was clear");
      if (det_ready_q && stall_before) fail("det_ready high after wr_stall");
      if (clean && cfg.enable && enable_before && !det_ready_q) ready_gaps++;

      // no tone from the second cycle after wr_stall rises
      if (tone[0].valid && stall_history[1]) fail("tone emitted two cycles after wr_stall");
      if (tone[1].valid && !tone[0].valid) fail("slot 1 valid without slot 0");

      for (int k = 0; k < SLOTS; k++) begin
        if (tone[k].valid) begin
          if (expected.size() == 0) begin
            fail("unexpected tone");
          end else begin
            want = expected.pop_front();
            latency = int'(cycle - want.cycle);
            if (tone[k] !== want.tone) begin
              fail($sformatf("tone %p, expected %p", tone[k], want.tone));
            end
            if (want.tone.weight != 0 || want.tone.bin != 0) begin
              if (latency < latency_low) latency_low = latency;
              if (latency > latency_high) latency_high = latency;
            end
            if (clean && latency != 2) fail($sformatf("latency %0d in clean traffic", latency));
          end
        end
      end

      if (abort) begin
        aborts++;
        if (expected.size() != 0) fail("abort before every accepted tone left");
        for (int s = 0; s < STREAMS; s++) begin
          if (ref_q[s] != 0) ref_flags[EV_PARTIAL] = 1'b1;
          ref_q[s] = 0;
        end
      end
      dut_drops += ev_drop;
      dut_fills += ev_fill;
      dut_flags |= ev_flag;

      // accepted transfers go to the reference in arrival order
      if (det_valid[0] && det_ready_q) begin
        taken++;
        frame(offered_slot(0), cycle);
        if (det_valid[1]) frame(offered_slot(1), cycle);
        offered = 1'b0;
      end
      if (!offered) offer();
    end
    stall_history[1] = stall_history[0];
    stall_history[0] = wr_stall;
    enable_before = cfg.enable;
    stall_before = wr_stall;
    wr_stall <= $urandom_range(0, 99) < stall_percent;
  end

  task automatic wait_idle();
    int guard = 0;
    do begin
      @(posedge clk);
      guard++;
      if (sending && traffic.size() == 0 && !offered) sending = 1'b0;
    end while ((busy || sending) && guard < 200000);
    if (guard >= 200000) fail("busy did not fall");
  endtask

  // A phase sets a plan while idle, enables, sends traffic and clears the enable, part way
  // through the traffic when cut is set.
  task automatic phase(input string name, input int symbols, input int error_percent, input order_t order, input bit cut);
    int start_errors = errors;
    int start_aborts = aborts;
    plan_apply();
    make_traffic(symbols, error_percent, order);
    ref_drops = 0;
    ref_fills = 0;
    ref_flags = '0;
    dut_drops = 0;
    dut_fills = 0;
    dut_flags = '0;
    @(posedge clk);
    cfg.enable <= 1'b1;
    @(posedge clk);
    cfg_init <= 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      ref_q[s] = 0;
      ref_par[s] = 1'b0;
      ref_restart[s] = 1'b0;
      ref_before[s] = 1'b0;
    end
    @(posedge clk);
    cfg_init <= 1'b0;
    sending = 1'b1;
    if (cut) begin
      repeat ($urandom_range(10, 400)) @(posedge clk);
      cfg.enable <= 1'b0;
      sending = 1'b0;
      traffic.delete();
      @(posedge clk);
      det_valid <= '0;
      offered = 1'b0;
    end else begin
      while (sending) begin
        @(posedge clk);
        if (traffic.size() == 0 && !offered) sending = 1'b0;
      end
      repeat (4) @(posedge clk);
      cfg.enable <= 1'b0;
    end
    wait_idle();
    repeat (3) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d tones never left", expected.size()));
    if (aborts != start_aborts + 1) fail($sformatf("%0d aborts", aborts - start_aborts));
    if (dut_drops != ref_drops) fail($sformatf("drops %0d, expected %0d", dut_drops, ref_drops));
    if (dut_fills != ref_fills) fail($sformatf("fills %0d, expected %0d", dut_fills, ref_fills));
    if (dut_flags != ref_flags) fail($sformatf("flags %b, expected %b", dut_flags, ref_flags));
    expected.delete();
    $display("phase %-14s n %4d ranges %2d  drops %5d fills %5d flags %b  %s", name, plan_n, plan_nr,
             ref_drops, ref_fills, ref_flags, errors == start_errors ? "ok" : "FAILED");
  endtask

  order_t order;

  initial begin
    cfg = '0;
    cfg.pilot_amp = 6'd52;
    plan_default();
    plan_apply();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // the full plan in bin-major order: every tone two cycles after its transfer, no gap
    clean = 1'b1;
    pair_percent = 100;
    phase("full clean", 2, 0, ORDER_BIN, 1'b0);
    if (ready_gaps != 0) fail($sformatf("det_ready fell %0d times in clean traffic", ready_gaps));
    clean = 1'b0;

    pair_percent = 70;
    gap_percent = 20;
    stall_percent = 3;
    phase("full errors", 1, 2, ORDER_RANDOM, 1'b0);

    for (int run = 0; run < 60; run++) begin
      order = order_t'($urandom_range(0, 2));
      plan_random();
      pair_percent = $urandom_range(0, 100);
      gap_percent = $urandom_range(0, 50);
      stall_percent = $urandom_range(0, 1) == 1 ? $urandom_range(0, 30) : 0;
      phase(run % 3 == 0 ? "small cut" : "small", $urandom_range(1, 6), $urandom_range(0, 8), order, run % 3 == 0);
    end

    $display("latency from transfer to framed tone: %0d to %0d cycles", latency_low, latency_high);
    $display("cases: deferred slot 1 %0d, same-stream pairs %0d, last and first in one transfer %0d, fills to the end %0d, stalled cycles %0d",
             seen_defer, seen_pair_same, seen_last_first, seen_wrap, seen_stall);
    $display("cases: first bin repeated %0d, packet starts %0d", seen_first_repeat, seen_packet);
    if (seen_defer == 0 || seen_pair_same == 0 || seen_last_first == 0 || seen_wrap == 0 || seen_stall == 0
        || seen_first_repeat == 0 || seen_packet == 0)
      fail("a case was not reached");
    if (errors != 0) $fatal(1, "pnt_ingress_tb failed with %0d errors", errors);
    $display("UNIT PASS pnt_ingress");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "pnt_ingress_tb watchdog");
  end

endmodule
