// Unit test of pnt_reset_sync: asynchronous assertion of rst_async and release on the second
// edge, rst one edge later, and the test bypass of both
`timescale 1ps / 1ps
module pnt_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst;
  logic rst_sync;
  int   passed = 0;
  int   failed = 0;

  pnt_reset_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst_sync),
    .rst_async (rst)
  );

  // the domain reset follows the early output one edge later
  logic rst_before;

  always @(posedge clk) begin
    rst_before <= rst;
  end

  always @(negedge clk) begin
    #2;
    if (!test_mode) begin
      check(rst_sync == rst_before, "domain reset follows rst_async by one edge");
    end else begin
      check(rst_sync == !rst_n, "domain reset follows the pin in test mode");
    end
  end

  initial begin
    forever #500 clk = !clk;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // count the edges from a release until rst falls
  task automatic release_and_count(input int offset, output int edges);
    #(offset);
    rst_n = 1'b1;
    edges = 0;
    while (rst) begin
      @(posedge clk);
      #1;
      edges++;
      if (edges > 10) begin
        break;
      end
    end
  endtask

  int edges;

  initial begin
    // from an unknown start state, the falling pin asserts the output without a clock edge
    #1;
    rst_n = 1'b0;
    #1;
    check(rst, "asserted by the falling pin before any clock edge");
    repeat (3) @(posedge clk);

    // release at several points of the cycle
    for (int offset = 1; offset < 1000; offset += 97) begin
      @(posedge clk);
      release_and_count(offset, edges);
      check(edges == 2, $sformatf("released after %0d edges, offset %0d", edges, offset));
      repeat (3) @(posedge clk);
      check(!rst, "stays released");

      // assertion between edges reaches the output at once
      #(offset % 400 + 50);
      rst_n = 1'b0;
      #1;
      check(rst, "asserted without a clock edge");
      #20;
      rst_n = 1'b1;
      #1;
      check(rst, "short pulse holds the reset");
      repeat (2) @(posedge clk);
      #1;
      check(!rst, "short pulse released after two edges");
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
    end

    // test mode follows the pin in both directions without a clock edge
    test_mode = 1'b1;
    #1;
    check(rst, "test mode, pin low");
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    check(!rst, "test mode, pin high releases at once");
    #100;
    rst_n = 1'b0;
    #1;
    check(rst, "test mode, pin low asserts at once");
    rst_n = 1'b1;
    test_mode = 1'b0;
    #1;
    check(rst, "functional mode again, the synchronizer still holds");
    repeat (2) @(posedge clk);
    #1;
    check(!rst, "functional mode released after two edges");

    $display("pnt_reset_sync_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_reset_sync_tb failed");
    end
    $finish;
  end

endmodule
