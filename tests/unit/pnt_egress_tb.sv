// Unit test of pnt_egress: output slots and skid entries under random demapper ready
`timescale 1ps / 1ps
module pnt_egress_tb;

  localparam int LANES = 4;
  localparam int TONES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  initial begin
    forever #347 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                   dm_ready = 1'b0;
  logic [LANES-1:0]       ready_lane;
  logic                   ready_drain;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][13:0] lane_i;
  logic [LANES-1:0][13:0] lane_q;
  logic [LANES-1:0][3:0]  lane_weight;
  logic [LANES-1:0][2:0]  lane_stream;
  logic [LANES-1:0][11:0] lane_bin;
  logic [LANES-1:0]       dm_valid;
  logic [LANES-1:0][13:0] dm_i;
  logic [LANES-1:0][13:0] dm_q;
  logic [LANES-1:0][3:0]  dm_weight;
  logic [LANES-1:0][2:0]  dm_stream;
  logic [LANES-1:0][11:0] dm_bin;
  logic                   busy;

  pnt_egress #(.LANES(LANES)) u_egress (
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
    .dm_valid    (dm_valid),
    .dm_i        (dm_i),
    .dm_q        (dm_q),
    .dm_weight   (dm_weight),
    .dm_stream   (dm_stream),
    .dm_bin      (dm_bin),
    .busy        (busy)
  );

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

  // Each lane model sends a numbered sequence of tones and, like the lane's last
  // stage, moves only at edges that end a cycle with its ready copy high.
  int sent [LANES];
  int received [LANES];
  int gap_percent = 30;
  int limit = TONES;

  function automatic logic [46:0] tone_of(input int l, input int k);
    return {3'(l), 12'(k), 4'(k >> 12), 14'(k * 7 + l), 14'(k ^ 14'h2aaa)};
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @(posedge clk) begin
      if (rst) begin
        lane_valid[l] <= 1'b0;
      end else if (ready_lane[l]) begin
        if (sent[l] < limit && $urandom_range(99) >= gap_percent) begin
          lane_valid[l] <= 1'b1;
          {lane_stream[l], lane_bin[l], lane_weight[l], lane_q[l], lane_i[l]} <= tone_of(l, sent[l]);
          sent[l]++;
        end else begin
          lane_valid[l] <= 1'b0;
        end
      end
    end
  end

  // demapper: random ready with long stalls, and the checks
  int          ready_percent = 50;
  logic [46:0] shown [LANES];
  bit          shown_valid [LANES];
  logic        last_dm_ready = 1'b0;
  bit          was_reset = 1'b1;

  always @(posedge clk) begin
    if ($urandom_range(99) < 3) begin
      dm_ready <= 1'b0;
    end else begin
      dm_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (!was_reset) begin
        check(ready_drain == last_dm_ready && ready_lane == {LANES{last_dm_ready}},
              "ready copies are dm_ready one cycle late");
      end
      for (int l = 0; l < LANES; l++) begin
        automatic logic [46:0] port = {dm_stream[l], dm_bin[l], dm_weight[l], dm_q[l], dm_i[l]};
        if (shown_valid[l]) begin
          check(dm_valid[l] && port == shown[l], $sformatf("slot %0d changed a tone not taken", l));
        end
        if (dm_valid[l] && dm_ready) begin
          check(port == tone_of(l, received[l]), $sformatf("slot %0d tone %0d lost, repeated or out of order",
                                                           l, received[l]));
          received[l]++;
        end
        shown_valid[l] = dm_valid[l] && !dm_ready;
        shown[l] = port;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        shown_valid[l] = 1'b0;
      end
    end
    last_dm_ready <= dm_ready;
    was_reset = rst;
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      sent[l] = 0;
      received[l] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    check(!(|dm_valid) && !busy, "slots empty in reset");
    rst = 1'b0;

    // alternating ready rates, then full rate
    for (int phase = 0; phase < 8; phase++) begin
      ready_percent = (phase % 2 == 0) ? 20 : 85;
      gap_percent = (phase < 4) ? 30 : 0;
      repeat (TONES / 4) @(posedge clk);
    end
    ready_percent = 100;
    repeat (TONES) @(posedge clk);
    #1;
    for (int l = 0; l < LANES; l++) begin
      check(received[l] == TONES, $sformatf("slot %0d delivered %0d of %0d tones", l, received[l], TONES));
    end
    check(!busy, "slots empty at the end");

    // reset with tones held in the slots
    limit = TONES + 100;
    repeat (5) @(posedge clk);
    ready_percent = 0;
    repeat (20) @(posedge clk);
    #1;
    check(busy, "slots hold tones while the demapper waits");
    rst = 1'b1;
    @(posedge clk);
    #1;
    check(!(|dm_valid) && !busy, "slots empty one edge into reset");

    $display("pnt_egress_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_egress_tb failed");
    end
    $finish;
  end

endmodule
