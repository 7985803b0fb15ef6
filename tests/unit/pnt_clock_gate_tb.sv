// Unit test of pnt_clock_gate with the cell model: whole pulses only, enable sampled while clk is low
`timescale 1ps / 1ps
module pnt_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   passed = 0;
  int   failed = 0;
  int   pulses = 0;
  int   expected_pulses = 0;
  int   cycles = 0;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // a gated edge only ever comes with a clock edge
  always @(posedge gated_clk) begin
    pulses++;
    check(clk === 1'b1, "gated edge without a clock edge");
  end

  always @(negedge clk) begin
    #1;
    check(gated_clk === 1'b0, "gated clock high while clk is low");
  end

  initial begin
    for (int k = 0; k < 4000; k++) begin
      automatic bit want;
      automatic bit noise;
      // low phase: set the enables
      #100;
      want = ($urandom_range(1) == 1);
      enable = want && ($urandom_range(3) != 0);
      test_enable = want && !enable;
      #200;
      clk = 1'b1;
      cycles++;
      if (want) begin
        expected_pulses++;
      end
      // high phase: enable changes must not cut or extend the pulse
      #50;
      noise = ($urandom_range(1) == 1);
      enable = noise;
      test_enable = 1'b0;
      #1;
      check(gated_clk === want, "gated clock follows the enable latched before the edge");
      #296;
      check(gated_clk === want, "pulse holds for the whole high phase");
      clk = 1'b0;
      #47;
    end
    check(pulses == expected_pulses, $sformatf("%0d gated edges, expected %0d", pulses, expected_pulses));
    $display("pnt_clock_gate_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_clock_gate_tb failed");
    end
    $finish;
  end

endmodule
