// Unit test of pnt_regs with both reset synchronizers and the pready gating of the top
`timescale 1ps / 1ps
module pnt_regs_tb;
  import pnt_pkg::*;

  // clocks, changed between phases
  int core_half = 347;
  int apb_half = 2500;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever #(core_half) clk = !clk;
  end

  initial begin
    #1234;
    forever #(apb_half) apb_clk = !apb_clk;
  end

  // resets as at the top
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // a falling edge at the start, so the synchronizers clear from any start state
  initial begin
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end
  logic rst;
  logic apb_rst;
  logic apb_rst_async;

  pnt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  pnt_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (1'b0),
    .rst       (apb_rst),
    .rst_async (apb_rst_async)
  );

  // APB master side
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready_q;
  logic        pready;
  logic        pslverr;

  assign pready = pready_q && !apb_rst_async;

  // core side stand-ins for the units
  cfg_t        cfg;
  logic        cfg_init;
  logic        busy = 1'b0;
  logic [4:0]  flag_random = '0;
  logic [4:0]  flag_on_serve = '0;
  logic [4:0]  ev_flag;
  logic [1:0]  ev_drop = '0;
  logic [1:0]  ev_fill = '0;
  logic [2:0]  rb_stream;
  logic [2:0]  rb_field;
  logic [31:0] rb_data;
  int unsigned tick = 0;

  // The readback source changes every cycle, so a word that is not held stable shows.
  function automatic logic [31:0] readback_source(logic [2:0] stream, logic [2:0] field, int unsigned cycle);
    return {stream, field, 10'(cycle), 16'(32'h9E37 * (32'(stream) * 8 + 32'(field) + 1))};
  endfunction

  assign rb_data = readback_source(rb_stream, rb_field, tick);
  assign ev_flag = flag_random | (dut.u_core.serve ? flag_on_serve : 5'd0);

  pnt_regs dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .apb_clk      (apb_clk),
    .apb_rst      (apb_rst),
    .apb_rst_early(apb_rst_async),
    .core_rst_raw (!rst_n),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (pwdata),
    .apb_prdata   (prdata),
    .apb_pready_q (pready_q),
    .apb_pslverr  (pslverr),
    .cfg          (cfg),
    .cfg_init     (cfg_init),
    .busy         (busy),
    .ev_flag      (ev_flag),
    .ev_drop      (ev_drop),
    .ev_fill      (ev_fill),
    .clip_event   ('0),
    .clip_stream  ('0),
    .rb_stream    (rb_stream),
    .rb_field     (rb_field),
    .rb_data      (rb_data)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // Register model, written from the register map and stepped on the core clock. It applies
  // an access in the cycle in which the core serves it, and the events of every cycle.

  bit              m_enable;
  bit              m_idle;
  bit [4:0]        m_nr;
  bit [11:0]       m_start [16];
  bit [11:0]       m_stop [16];
  bit [6:0]        m_np;
  bit [11:0]       m_pilot [64];
  bit [5:0]        m_pilot_amp;
  bit [3:0]        m_wmin;
  bit [6:0]        m_dmax;
  bit [2:0]        m_noise_shift;
  bit [15:0]       m_q_phi;
  bit [15:0]       m_q_omega;
  bit [15:0]       m_q_tap;
  bit [4:0]        m_errors;
  int              m_drops;
  int              m_fills;
  int              m_offset [17];
  int              m_n;
  bit              m_well_formed;
  bit              m_valid;
  bit [31:0]       m_readback;
  bit              enable_before;
  bit              core_reset_seen;

  // the access in flight, and the last one that ended without an answer
  bit              access_write;
  bit [9:0]        access_word;
  bit [31:0]       access_data;
  bit              access_served;
  bit [31:0]       expect_data;
  bit              expect_error;
  bit              lost_valid;
  bit              lost_write;
  bit [9:0]        lost_word;
  bit [31:0]       lost_data;
  bit              master_resets = 1'b1;
  bit              reset_in_access;
  bit              raised_in_apb_reset;
  int              serves;
  int              late_writes;
  int              late_reads;
  int              stale_serves;

  function automatic int pilot_distance(int k);
    int distance [8] = '{24, 92, 158, 226, 302, 370, 436, 468};
    return distance[k];
  endfunction

  function automatic void model_plan();
    int sum;
    sum = 0;
    m_well_formed = 1'b1;
    for (int r = 0; r < 16; r++) begin
      m_offset[r] = sum;
      if (r < int'(m_nr)) begin
        if (int'(m_start[r]) > int'(m_stop[r]) + 1) begin
          m_well_formed = 1'b0;
        end
        sum += int'(m_stop[r]) - int'(m_start[r]) + 1;
      end
    end
    m_offset[16] = sum;
    m_n = sum;
    m_valid = m_well_formed && (sum >= N_MIN) && (sum <= N_MAX);
  endfunction

  function automatic void model_reset();
    int center;
    m_enable = 1'b0;
    m_idle = 1'b0;
    m_nr = 5'd8;
    for (int r = 0; r < 16; r++) begin
      center = 512 + 1024 * (r / 2);
      m_start[r] = (r >= 8) ? 12'd0 : (r % 2 == 0) ? 12'(center - 500) : 12'(center + 3);
      m_stop[r] = (r >= 8) ? 12'd0 : (r % 2 == 0) ? 12'(center - 3) : 12'(center + 500);
    end
    for (int i = 0; i < 64; i++) begin
      center = 512 + 1024 * (i / 16);
      m_pilot[i] = (i % 16 < 8) ? 12'(center - pilot_distance(7 - i % 16)) : 12'(center + pilot_distance(i % 16 - 8));
    end
    m_np = 7'd64;
    m_pilot_amp = 6'd52;
    m_wmin = 4'd8;
    m_dmax = 7'd64;
    m_noise_shift = 3'd3;
    m_q_phi = 16'd1024;
    m_q_omega = 16'd16;
    m_q_tap = 16'd256;
    m_errors = '0;
    m_drops = 0;
    m_fills = 0;
    model_plan();
  endfunction

  // WPS from N modulo 4,096, as PLAN_INFO shows N in 12 bits
  function automatic int model_wps();
    return ((((m_n % 4096) + 4096) % 4096 + 7) / 8) % 512;
  endfunction

  function automatic void model_decode(input bit [9:0] word, output bit mapped, output bit idle_only,
                                       output bit [31:0] value);
    int index;
    mapped = 1'b1;
    idle_only = 1'b0;
    value = '0;
    if (word >= 10'd32 && word < 10'd48) begin
      index = int'(word) - 32;
      idle_only = 1'b1;
      value = {4'd0, m_stop[index], 4'd0, m_start[index]};
    end else if (word >= 10'd128 && word < 10'd192) begin
      index = int'(word) - 128;
      idle_only = 1'b1;
      value = {20'd0, m_pilot[index]};
    end else if (word >= 10'd256 && word < 10'd320) begin
      // no tone is clipped here, so SATURATIONS reads 0
      mapped = (word % 8) < 7;
      value = ((word % 8) == 6) ? 32'd0 : m_readback;
    end else begin
      case (word)
        10'd0: value = {31'd0, m_enable};
        10'd1: value = {30'd0, m_enable, m_idle};
        10'd2: value = {27'd0, m_errors};
        10'd3: value = 32'(m_drops);
        10'd4: value = 32'(m_fills);
        10'd5: value = {7'd0, 9'(model_wps()), 4'd0, 12'(m_n)};
        10'd8: begin
          idle_only = 1'b1;
          value = {26'd0, m_pilot_amp};
        end
        10'd9: begin
          idle_only = 1'b1;
          value = {17'd0, m_dmax, 4'd0, m_wmin};
        end
        10'd10: begin
          idle_only = 1'b1;
          value = {29'd0, m_noise_shift};
        end
        10'd11: begin
          idle_only = 1'b1;
          value = {16'd0, m_q_phi};
        end
        10'd12: begin
          idle_only = 1'b1;
          value = {16'd0, m_q_omega};
        end
        10'd13: begin
          idle_only = 1'b1;
          value = {16'd0, m_q_tap};
        end
        10'd15: begin
          idle_only = 1'b1;
          value = {27'd0, m_nr};
        end
        10'd64: begin
          idle_only = 1'b1;
          value = {25'd0, m_np};
        end
        default: mapped = 1'b0;
      endcase
    end
    if (!mapped) begin
      value = '0;
    end
  endfunction

  // Serve one access; returns the ERRORS clear mask.
  function automatic bit [4:0] model_serve(input bit access_write, input bit [9:0] access_word,
                                           input bit [31:0] access_data, output bit [31:0] expect_data,
                                           output bit expect_error);
    bit        mapped;
    bit        idle_only;
    bit [31:0] value;
    bit        refused;
    bit [4:0]  clear;
    clear = '0;
    model_decode(access_word, mapped, idle_only, value);
    if (access_write) begin
      refused = !mapped || (idle_only && !m_idle);
      if (access_word == 10'd0 && access_data[0] && !m_enable && !(m_idle && m_valid)) begin
        refused = 1'b1;
      end
      expect_data = '0;
      expect_error = refused;
      if (!refused) begin
        if (access_word >= 10'd32 && access_word < 10'd48) begin
          m_start[access_word - 32] = access_data[11:0];
          m_stop[access_word - 32] = access_data[27:16];
        end else if (access_word >= 10'd128 && access_word < 10'd192) begin
          m_pilot[access_word - 128] = access_data[11:0];
        end
        case (access_word)
          10'd0: m_enable = access_data[0];
          10'd2: clear = access_data[4:0];
          10'd8: m_pilot_amp = access_data[5:0];
          10'd9: begin
            m_wmin = access_data[3:0];
            m_dmax = access_data[14:8];
          end
          10'd10: m_noise_shift = access_data[2:0];
          10'd11: m_q_phi = access_data[15:0];
          10'd12: m_q_omega = access_data[15:0];
          10'd13: m_q_tap = access_data[15:0];
          10'd15: m_nr = access_data[4:0];
          10'd64: m_np = access_data[6:0];
          default: begin
          end
        endcase
        model_plan();
      end
    end else begin
      expect_data = value;
      expect_error = !mapped;
    end
    return clear;
  endfunction

  // Which access the core serves: the one in flight, the late write or read of one that ended
  // without an answer, or a request that was already up when the core left reset, which the
  // core answers with pslverr and without effect.
  function automatic bit [4:0] model_dispatch();
    bit        same;
    bit [31:0] unused_data;
    bit        unused_error;
    bit [4:0]  clear;
    clear = '0;
    same = (dut.u_core.command_write == access_write) && (dut.u_core.command_word == access_word)
        && (!access_write || dut.u_core.command_data == access_data[27:0]);
    // An access held through a reset of either side is taken again afterwards, so it may be
    // served twice.
    if (dut.u_core.command_stale) begin
      check(reset_in_access || lost_valid, "a stale request was up across a core reset");
      if (same && dut.u_apb.raised) begin
        expect_data = '0;
        expect_error = 1'b1;
        access_served = 1'b1;
      end
      stale_serves++;
    end else if (same && (!access_served || reset_in_access)) begin
      clear = model_serve(access_write, access_word, access_data, expect_data, expect_error);
      access_served = 1'b1;
      serves++;
    end else if (dut.u_core.command_write && same && reset_in_access) begin
      clear = model_serve(access_write, access_word, access_data, unused_data, unused_error);
      late_writes++;
    end else if (dut.u_core.command_write) begin
      check(lost_valid && lost_write && dut.u_core.command_word == lost_word
            && dut.u_core.command_data == lost_data[27:0], "a late write belongs to an unanswered access");
      clear = model_serve(lost_write, lost_word, lost_data, unused_data, unused_error);
      lost_valid = 1'b0;
      late_writes++;
    end else begin
      check((lost_valid && !lost_write && dut.u_core.command_word == lost_word) || raised_in_apb_reset,
            "a late read belongs to an unanswered access");
      late_reads++;
    end
    return clear;
  endfunction

  // configuration outputs against the model
  function automatic void check_cfg(input bit derived);
    bit same;
    same = (cfg.enable == m_enable) && (int'(cfg.nr) == ((m_nr > 16) ? 16 : int'(m_nr))) && (cfg.np == m_np)
        && (cfg.pilot_amp == m_pilot_amp) && (cfg.wmin == m_wmin) && (cfg.dmax == m_dmax)
        && (cfg.noise_shift == m_noise_shift) && (cfg.q_phi == m_q_phi)
        && (cfg.q_omega == m_q_omega) && (cfg.q_tap == m_q_tap);
    for (int r = 0; r < 16; r++) begin
      same = same && (cfg.start[r] == m_start[r]) && (cfg.stop[r] == m_stop[r]);
    end
    for (int i = 0; i < 64; i++) begin
      same = same && (cfg.pilot[i] == m_pilot[i]);
    end
    check(same, "cfg fields equal the registers");
    if (derived && m_well_formed && m_n < 4096) begin
      same = (int'(cfg.n) == m_n) && (int'(cfg.wps) == model_wps());
      for (int r = 0; r <= 16; r++) begin
        same = same && (int'(cfg.offset[r]) == m_offset[r]);
      end
      check(same, $sformatf("cfg offsets, N %0d (expected %0d), WPS %0d (expected %0d)",
                            cfg.n, m_n, cfg.wps, model_wps()));
    end
  endfunction

  // model step on every core edge, from the values before the edge
  always @(posedge clk) begin
    bit [4:0] clear;
    bit       idle_next;
    tick <= tick + 1;
    if (rst) begin
      model_reset();
      enable_before = 1'b0;
      core_reset_seen = 1'b1;
    end else if (core_reset_seen) begin
      check(cfg_init == (cfg.enable && !enable_before), "cfg_init is high in the first enabled cycle only");
      enable_before = cfg.enable;
      if (!dut.u_core.walk_active && !dut.u_core.fetch && !dut.u_core.serve) begin
        check_cfg(1'b0);
      end
      if (dut.u_core.fetch) begin
        m_readback = readback_source(access_word[5:3], access_word[2:0], tick);
      end
      clear = '0;
      idle_next = !m_enable && !busy;
      if (dut.u_core.serving) begin
        check_cfg(1'b1);
        clear = model_dispatch();
      end
      m_idle = idle_next;
      m_errors = (m_errors & ~clear) | ev_flag;
      m_drops = (m_drops + int'(ev_drop) > 65535) ? 65535 : m_drops + int'(ev_drop);
      m_fills = (m_fills + int'(ev_fill) > 65535) ? 65535 : m_fills + int'(ev_fill);
    end
  end

  // ---------------------------------------------------------------------------------------
  // APB master and protocol checks

  // A reset counts from its pin, as the domain reset follows on the next edge and the core can
  // still serve the access on that edge.
  always @(negedge apb_rst_n or negedge rst_n or posedge apb_rst or posedge rst) begin
    reset_in_access = 1'b1;
  end

  // The APB side's registers reset on the edge after apb_rst_n falls, so a request can still be
  // raised on that edge from whatever the master then drives. The reset abandons it, so if it
  // is a read it answers nobody.
  always @(posedge apb_clk) begin
    if (dut.u_apb.raise_access) begin
      raised_in_apb_reset = !apb_rst_n;
    end
  end

  // Every answer that the APB side takes must come from an acknowledge that rose after its
  // own request did. An acknowledge left over from a request that was given up rose earlier.
  // The APB side decides on the level that its synchronizer sampled two edges before, so the
  // check follows the rise of the acknowledge seen at that edge.
  time request_rise = 0;
  time acknowledge_rise = 0;
  time sampled_rise [2] = '{0, 0};

  always @(posedge dut.request) begin
    request_rise = $time;
  end

  always @(posedge dut.acknowledge) begin
    acknowledge_rise = $time;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n && dut.u_apb.answered) begin
      check(sampled_rise[1] > request_rise,
            $sformatf("answer taken from an acknowledge of %0t, before the request of %0t", sampled_rise[1], request_rise));
    end
    sampled_rise[1] = sampled_rise[0];
    sampled_rise[0] = dut.acknowledge ? acknowledge_rise : 0;
  end

  // No transfer completes while the APB side is in reset.
  always @(posedge apb_clk) begin
    if (!apb_rst_n && psel && penable) begin
      check(!pready, "no transfer while apb_rst_n is low");
    end
  end

  // access timing, per clock ratio
  int apb_cycles_min;
  int apb_cycles_max;
  int core_cycles_min;
  int core_cycles_max;
  int core_count;
  bit core_counting;
  bit measuring;

  always @(posedge clk) begin
    if (!measuring) begin
      core_counting = 1'b0;
    end else if (!core_counting && dut.u_apb.request && !dut.u_core.acknowledge) begin
      core_counting = 1'b1;
      core_count = 0;
    end else if (core_counting) begin
      core_count++;
      if (dut.u_core.acknowledge || !dut.u_apb.request) begin
        core_counting = 1'b0;
        if (dut.u_core.acknowledge) begin
          core_cycles_min = (core_count < core_cycles_min) ? core_count : core_cycles_min;
          core_cycles_max = (core_count > core_cycles_max) ? core_count : core_cycles_max;
        end
      end
    end
  end

  int last_access_cycles;
  time last_access_end = 0;

  // One access, starting with its setup phase at the next apb_clk edge. The master abandons
  // the access when its own reset (apb_rst_n) is asserted, unless master_resets is clear.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int cycles;
    // back to back: the next setup phase starts at the edge that ends the last access
    if ($time != last_access_end) begin
      @(posedge apb_clk);
    end
    access_write = write;
    access_word = address[11:2];
    access_data = data;
    access_served = 1'b0;
    reset_in_access = 1'b0;
    abandoned = 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge apb_clk);
    penable <= 1'b1;
    cycles = 1;
    forever begin
      @(posedge apb_clk);
      if (master_resets && !apb_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      cycles++;
      if (cycles > 600) begin
        check(1'b0, $sformatf("access to %h does not complete", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    if (abandoned || error) begin
      lost_valid = 1'b1;
      lost_write = access_write;
      lost_word = access_word;
      lost_data = access_data;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= 12'($urandom);
    pwdata <= $urandom;
    last_access_cycles = cycles;
    last_access_end = $time;
  endtask

  // an access that must be served normally
  task automatic access_checked(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error);
    bit abandoned;
    apb_access(write, address, data, read_data, error, abandoned);
    check(!abandoned && access_served, $sformatf("access to %h served", address));
    check(read_data == expect_data && error == expect_error,
          $sformatf("%s %h: data %h error %b, expected %h %b", write ? "write" : "read", address,
                    read_data, error, expect_data, expect_error));
    if (measuring) begin
      apb_cycles_min = (last_access_cycles < apb_cycles_min) ? last_access_cycles : apb_cycles_min;
      apb_cycles_max = (last_access_cycles > apb_cycles_max) ? last_access_cycles : apb_cycles_max;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    access_checked(1'b1, address, data, read_data, error);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expected_error);
    logic [31:0] read_data;
    bit          error;
    access_checked(1'b1, address, data, read_data, error);
    check(error == expected_error, $sformatf("write %h = %h ends with pslverr %b", address, data, expected_error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    access_checked(1'b0, address, '0, read_data, error);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    read(address, read_data);
    check(read_data == expected, $sformatf("read %h = %h, expected %h", address, read_data, expected));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_busy(input bit value);
    @(posedge clk);
    busy <= value;
    wait_core(3);
  endtask

  // ---------------------------------------------------------------------------------------
  // stimulus

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return 12'(4 * $urandom_range(0, 15));
      1: return 12'(12'h080 + 4 * $urandom_range(0, 15));
      2: return 12'(12'h200 + 4 * $urandom_range(0, 63));
      3: return 12'(12'h400 + 4 * $urandom_range(0, 63));
      4: return 12'h100;
      5: return 12'($urandom) & 12'hFFC;
      6: return 12'($urandom);
      7: return 12'h008;
      8: return 12'h000;
      default: return 12'(12'h020 + 4 * $urandom_range(0, 7));
    endcase
  endfunction

  // a random tone plan whose N lies near the enable limits
  task automatic program_plan(input int ranges, input int total);
    int remaining;
    int bin;
    int length;
    int gap;
    ranges = (ranges > total) ? total : ranges;
    gap = (total + ranges > 4096) ? 0 : 1;
    write(12'h03C, 32'(ranges));
    remaining = total;
    bin = 0;
    for (int r = 0; r < ranges; r++) begin
      length = (r == ranges - 1) ? remaining : remaining / (ranges - r);
      write(12'(12'h080 + 4 * r), {4'd0, 12'(bin + length - 1), 4'd0, 12'(bin)});
      bin += length + gap;
      remaining -= length;
    end
  endtask

  task automatic random_traffic(input int accesses);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          write_access;
    for (int k = 0; k < accesses; k++) begin
      if ($urandom_range(0, 19) == 0) begin
        set_busy($urandom_range(0, 1));
      end
      address = random_address();
      write_access = $urandom_range(0, 2) == 0;
      data = $urandom;
      // keep the enable mostly clear so that plan writes are taken
      if (address[11:2] == 10'd0 && $urandom_range(0, 3) != 0) begin
        data[0] = 1'b0;
      end
      access_checked(write_access, address, data, read_data, error);
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 4)) @(posedge apb_clk);
      end
    end
    set_busy(1'b0);
    write(12'h000, 32'd0);
  endtask

  // ---------------------------------------------------------------------------------------
  // directed tests, at the design's clock ratio

  task automatic test_reset_values();
    logic [31:0] read_data;
    bit          mapped;
    bit          idle_only;
    bit [31:0]   value;
    wait_core(4);
    for (int word = 0; word < 1024; word++) begin
      model_decode(10'(word), mapped, idle_only, value);
      if (mapped || word % 7 == 0) begin
        read(12'(4 * word + $urandom_range(0, 3)), read_data);
      end
    end
    read_expect(12'h014, {7'd0, 9'd498, 4'd0, 12'd3984});
    read_expect(12'h080, {4'd0, 12'd509, 4'd0, 12'd12});
    read_expect(12'h09C, {4'd0, 12'd4084, 4'd0, 12'd3587});
    read_expect(12'h200, 32'd44);
    read_expect(12'h2FC, 32'd4052);
    read_expect(12'h004, 32'd1);
    check(cfg.n == 13'd3984 && cfg.wps == 9'd498 && cfg.offset[16] == 13'd3984 && cfg.offset[1] == 13'd498,
          "derived plan after reset");
  endtask

  task automatic test_refusals();
    // idle-only writes while a unit is busy
    set_busy(1'b1);
    write_expect(12'h020, 32'd37, 1'b1);
    write_expect(12'h084, 32'h0100_0010, 1'b1);
    write_expect(12'h200, 32'd7, 1'b1);
    write_expect(12'h03C, 32'd2, 1'b1);
    read_expect(12'h020, 32'd52);
    read_expect(12'h004, 32'd0);
    // setting the enable while not idle
    write_expect(12'h000, 32'd1, 1'b1);
    check(!cfg.enable, "enable stays clear while not idle");
    set_busy(1'b0);
    read_expect(12'h004, 32'd1);
    write_expect(12'h020, 32'd37, 1'b0);
    read_expect(12'h020, 32'd37);

    // while enabled nothing idle-only is written, and clearing is always taken
    write_expect(12'h000, 32'd1, 1'b0);
    read_expect(12'h004, 32'd2);
    write_expect(12'h020, 32'd45, 1'b1);
    write_expect(12'h028, 32'd5, 1'b1);
    write_expect(12'h000, 32'd1, 1'b0);
    write_expect(12'h000, 32'd0, 1'b0);
    read_expect(12'h004, 32'd1);
    read_expect(12'h020, 32'd37);

    // unmapped addresses and read-only registers
    write_expect(12'h018, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h500, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h41C, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h00C, 32'hFFFF_FFFF, 1'b0);
    write_expect(12'h014, 32'hFFFF_FFFF, 1'b0);
    write_expect(12'h404, 32'hFFFF_FFFF, 1'b0);
  endtask

  task automatic test_enable_check();
    int totals [9] = '{N_MIN - 1, N_MIN, N_MAX, N_MAX + 1, 3984, (N_MIN + N_MAX) / 2, 1, 4096, N_MIN / 2};
    logic [31:0] read_data;
    foreach (totals[t]) begin
      program_plan($urandom_range(1, 16), totals[t]);
      wait_core(20);
      check_cfg(1'b1);
      write_expect(12'h000, 32'd1, !(totals[t] >= N_MIN && totals[t] <= N_MAX));
      read_expect(12'h004, (totals[t] >= N_MIN && totals[t] <= N_MAX) ? 32'd2 : 32'd1);
      write(12'h000, 32'd0);
    end

    // a range with STOP below START is refused even where the sum would pass
    program_plan(4, 3000);
    write(12'h08C, {4'd0, 12'd3000, 4'd0, 12'd3500});
    write(12'h090, {4'd0, 12'd4095, 4'd0, 12'd3600});
    write(12'h03C, 32'd5);
    write_expect(12'h000, 32'd1, 1'b1);

    // ranges past NR do not count
    program_plan(3, 2400);
    write(12'h08C, {4'd0, 12'd4000, 4'd0, 12'd3000});
    write_expect(12'h000, 32'd1, 1'b0);
    read(12'h014, read_data);
    check(read_data[11:0] == 12'd2400, "PLAN_INFO N ignores ranges past NR");
    write(12'h000, 32'd0);

    // NR of zero gives N = 0
    write(12'h03C, 32'd0);
    write_expect(12'h000, 32'd1, 1'b1);
    program_plan(16, 3984);
    write_expect(12'h000, 32'd1, 1'b0);
    write(12'h000, 32'd0);

    // NR above 16 reads back as written and counts as 16
    write(12'h03C, 32'd21);
    read_expect(12'h03C, 32'd21);
    check(cfg.nr == 5'd16, "units see at most 16 ranges");
    write_expect(12'h000, 32'd1, 1'b0);
    write(12'h000, 32'd0);
  endtask

  task automatic test_errors_and_counters();
    logic [31:0] read_data;
    // flags set by events, cleared by writing ones
    @(posedge clk);
    flag_random <= 5'b10101;
    @(posedge clk);
    flag_random <= 5'b00000;
    read_expect(12'h008, 32'b10101);
    write(12'h008, 32'b00100);
    read_expect(12'h008, 32'b10001);
    // a flag raised in the cycle of its clearing write stays set
    flag_on_serve <= 5'b00011;
    write(12'h008, 32'b11111);
    flag_on_serve <= 5'b00000;
    read_expect(12'h008, 32'b00011);
    write(12'h008, 32'b11111);
    read_expect(12'h008, 32'b00000);

    // counters, then saturation
    @(posedge clk);
    ev_drop <= 2'd1;
    ev_fill <= 2'd2;
    repeat (100) @(posedge clk);
    ev_drop <= 2'd0;
    ev_fill <= 2'd0;
    read_expect(12'h00C, 32'd100);
    read_expect(12'h010, 32'd200);
    @(posedge clk);
    ev_drop <= 2'd2;
    ev_fill <= 2'd2;
    repeat (32800) @(posedge clk);
    read(12'h00C, read_data);
    check(read_data == 32'd65535, "DROPS saturates");
    read(12'h010, read_data);
    check(read_data == 32'd65535, "FILLS saturates");
    ev_drop <= 2'd0;
    ev_fill <= 2'd0;
    write(12'h00C, 32'd0);
    read_expect(12'h00C, 32'd65535);
  endtask

  task automatic test_readback();
    logic [31:0] read_data;
    for (int stream = 0; stream < 8; stream++) begin
      for (int field = 0; field < 8; field++) begin
        read(12'(12'h400 + 32 * stream + 4 * field), read_data);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // resets

  // A core reset in mid-access ends the access with pslverr and data 0, unless the core
  // answered before it. Accesses during the reset end with pslverr, and the first access
  // after the reset is served from the reset values.
  task automatic test_core_reset(input int trials);
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    int          delay;
    for (int trial = 0; trial < trials; trial++) begin
      write(12'h024, 32'h0000_1A05);
      delay = $urandom_range(0, 6 * 2 * apb_half);
      fork
        begin
          apb_access($urandom_range(0, 1), 12'h024, 32'h0000_0F07, read_data, error, abandoned);
          check(!abandoned, "master is not reset by the core reset");
          check((error && read_data == 0) || (access_served && error == expect_error && read_data == expect_data),
                $sformatf("access across a core reset: data %h error %b", read_data, error));
        end
        begin
          #(delay);
          rst_n = 1'b0;
        end
      join
      wait (rst_n == 1'b0);
      // accesses while the core is in reset; the APB side waits three cycles of its reset synchronizer
      for (int k = 0; k < 3; k++) begin
        apb_access($urandom_range(0, 1), random_address(), $urandom, read_data, error, abandoned);
        check(error && read_data == 0 && !access_served, "access during a core reset ends with pslverr and data 0");
        check(last_access_cycles <= 4, $sformatf("access during a core reset takes %0d cycles", last_access_cycles));
        check(!cfg.enable && !cfg_init, "enable clear in reset");
      end
      // release between edges, then an access in the first APB cycle
      @(posedge apb_clk);
      #($urandom_range(1, 2 * apb_half - 1));
      rst_n = 1'b1;
      read_expect(12'h024, 32'h0000_4008);
      write(12'h024, 32'h0000_1A05);
    end
  endtask

  // A core reset while the APB side is idle, with an access in the first APB cycle after it.
  task automatic test_core_reset_idle(input int trials);
    logic [31:0] read_data;
    for (int trial = 0; trial < trials; trial++) begin
      write(12'h034, 32'(trial + 7));
      @(posedge apb_clk);
      #($urandom_range(1, 2 * apb_half - 1));
      rst_n = 1'b0;
      repeat ($urandom_range(3, 12)) @(posedge apb_clk);
      #($urandom_range(1, 2 * apb_half - 1));
      rst_n = 1'b1;
      read(12'h034, read_data);
      check(read_data == 32'd256, "first access after a core reset reads the reset value");
    end
  endtask

  // An APB reset in mid-access abandons the access and leaves the core's registers alone. The
  // first access after it is served. With master_resets clear, the master holds its access
  // through the reset and it is served afterwards.
  task automatic test_apb_reset(input int trials);
    logic [31:0] read_data;
    logic [31:0] earlier;
    bit          error;
    bit          abandoned;
    int          delay;
    int          low;
    for (int trial = 0; trial < trials; trial++) begin
      master_resets = (trial % 4 != 3);
      write(12'h020, 32'd21);
      read(12'h020, earlier);
      delay = $urandom_range(0, 6 * 2 * apb_half);
      low = $urandom_range(1, 4 * 2 * apb_half);
      fork
        begin
          apb_access(1'b1, 12'h020, 32'(40 + trial % 20), read_data, error, abandoned);
          if (!master_resets) begin
            check(!abandoned && access_served && !error, "held access is served after the APB reset");
          end
        end
        begin
          #(delay);
          @(negedge apb_clk);
          #($urandom_range(1, apb_half - 1));
          apb_rst_n = 1'b0;
          #1;
          check(!pready, "apb_pready falls as the APB reset is asserted");
          #(low);
          apb_rst_n = 1'b1;
        end
      join
      // the first cycle after the reset ends
      read(12'h020, read_data);
      check(read_data == earlier || read_data == 32'(40 + trial % 20),
            $sformatf("abandoned write leaves %0d or its value, found %0d", earlier, read_data));
      check(read_data == m_pilot_amp, "core model and register agree after the APB reset");
      write(12'h020, 32'd21);
      read_expect(12'h020, 32'd21);
    end
    master_resets = 1'b1;
  endtask

  // A reset that lands while the core is in the middle of an access, at the point where a late
  // or stale acknowledge is most likely; the accesses after it must each get their own answer.
  task automatic test_reset_in_service(input int trials, input bit core_side);
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    int          phase;
    for (int trial = 0; trial < trials; trial++) begin
      phase = $urandom_range(0, 2);
      fork
        begin
          apb_access(1'b1, 12'h020, 32'(40 + trial % 20), read_data, error, abandoned);
        end
        begin
          case (phase)
            0: wait (dut.u_core.fetch);
            1: wait (dut.u_core.serve);
            default: wait (dut.u_core.acknowledge);
          endcase
          #($urandom_range(1, 2 * core_half));
          if (core_side) begin
            rst_n = 1'b0;
            #($urandom_range(1, 3 * core_half));
            rst_n = 1'b1;
          end else begin
            apb_rst_n = 1'b0;
            #($urandom_range(1, 3 * apb_half));
            apb_rst_n = 1'b1;
          end
        end
      join
      // at once: reads of another register and of this one, and a write
      read(12'h030, read_data);
      read(12'h020, read_data);
      check(read_data == m_pilot_amp, "register and model agree after a reset in service");
      write(12'h02C, 32'(trial + 1));
      read_expect(12'h02C, 32'(trial + 1));
    end
  endtask

  // A write to PILOT_AMP whose request is raised while the core is in reset, with rst_n falling
  // in its setup phase, then back-to-back reads at once. At the specified clocks the first
  // trial has the times of the case that showed the stale acknowledge (rst_n falls 1.3 ns
  // before the edge that ends the setup phase and stays low 13.1 ns), and the rest draw both
  // times. A write that ends with pslverr must have no effect. At the specified clocks every
  // access after it must take at least five cycles back to back and four alone.
  task automatic test_reset_under_request(input int trials);
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    int          fall_before;
    int          low;
    bit          nominal;
    nominal = (core_half == 347) && (apb_half == 2500);
    for (int trial = 0; trial < trials; trial++) begin
      fall_before = (trial == 0 && nominal) ? 1300 : $urandom_range(1, 2 * apb_half - 1);
      low = (trial == 0 && nominal) ? 13100 : $urandom_range(1, 8 * 2 * apb_half);
      write(12'h020, 32'd52);
      @(posedge apb_clk);
      fork
        begin
          apb_access(1'b1, 12'h020, 32'(16 + trial % 30), read_data, error, abandoned);
        end
        begin
          @(posedge apb_clk);
          #(2 * apb_half - fall_before);
          rst_n = 1'b0;
          #(low);
          rst_n = 1'b1;
        end
      join
      wait (rst_n == 1'b1);
      if (error) begin
        check(m_pilot_amp == 6'd52,
              $sformatf("write given up by a core reset took effect (trial %0d, PILOT_AMP %0d)", trial, m_pilot_amp));
      end
      // PILOT_AMP after the reset: its reset value, or the write if the core served it
      // normally
      for (int k = 0; k < 4; k++) begin
        read(k[0] ? 12'h020 : 12'h02C, read_data);
        if (nominal) begin
          check(last_access_cycles >= 5,
                $sformatf("access after a core reset under a write takes %0d cycles back to back (trial %0d)",
                          last_access_cycles, trial));
        end
      end
      repeat (2) @(posedge apb_clk);
      read(12'h020, read_data);
      if (nominal) begin
        check(last_access_cycles >= 4, $sformatf("access alone takes %0d cycles", last_access_cycles));
      end
    end
  endtask

  // both in reset together, as at power-up, then an access at once
  task automatic test_both_reset();
    logic [31:0] read_data;
    @(posedge apb_clk);
    #($urandom_range(1, apb_half));
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #($urandom_range(1, apb_half));
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    read(12'h02C, read_data);
    check(read_data == 32'd1024, "first access after a full reset");
  endtask

  // ---------------------------------------------------------------------------------------

  int reset_trials = 12;

  // access phase of reads alone and back to back, and the core's part of it
  task automatic measure_timing();
    logic [31:0] read_data;
    int          alone_min;
    int          alone_max;
    measuring = 1'b1;
    apb_cycles_min = 1000;
    apb_cycles_max = 0;
    core_cycles_min = 1000;
    core_cycles_max = 0;
    for (int k = 0; k < 20; k++) begin
      repeat (8) @(posedge apb_clk);
      read(12'h004, read_data);
    end
    alone_min = apb_cycles_min;
    alone_max = apb_cycles_max;
    apb_cycles_min = 1000;
    apb_cycles_max = 0;
    for (int k = 0; k < 20; k++) begin
      read(12'h004, read_data);
    end
    measuring = 1'b0;
    $display("clk %5d ps, apb_clk %5d ps: access phase %0d to %0d apb_clk cycles alone, %0d to %0d back to back; request to acknowledge %0d to %0d clk cycles",
             2 * core_half, 2 * apb_half, alone_min, alone_max, apb_cycles_min, apb_cycles_max,
             core_cycles_min, core_cycles_max);
  endtask

  task automatic run_ratio(input int core_period, input int apb_period, input bit directed, input int accesses);
    core_half = core_period / 2;
    apb_half = apb_period / 2;
    test_both_reset();
    measure_timing();
    if (directed) begin
      test_reset_values();
      test_refusals();
      test_enable_check();
      test_errors_and_counters();
      test_readback();
    end
    random_traffic(accesses);
    test_core_reset(reset_trials);
    test_core_reset_idle(reset_trials);
    test_apb_reset(reset_trials + 4);
    test_reset_in_service(reset_trials, 1'b0);
    test_reset_in_service(reset_trials, 1'b1);
    test_reset_under_request(directed ? 16 * reset_trials : 2 * reset_trials);
    random_traffic(accesses / 4);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("trials=%d", reset_trials));
    model_reset();
    serves = 0;
    late_writes = 0;
    late_reads = 0;
    stale_serves = 0;
    repeat (5) @(posedge apb_clk);

    run_ratio(694, 5000, 1'b1, 1500);
    run_ratio(694, 2082, 1'b0, 600);
    run_ratio(1000, 2000, 1'b0, 600);
    run_ratio(1000, 1000, 1'b0, 600);
    run_ratio(3000, 1000, 1'b0, 600);
    run_ratio(5000, 694, 1'b0, 600);
    run_ratio(694, 5000, 1'b0, 600);

    $display("%0d accesses served, %0d late writes and %0d late reads of unanswered accesses, %0d stale requests",
             serves, late_writes, late_reads, stale_serves);
    $display("pnt_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_regs_tb failed");
    end
    $finish;
  end

endmodule
