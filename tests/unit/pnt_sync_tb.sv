// Unit test of pnt_sync: two-cycle delay, independent bits, synchronous reset
`timescale 1ps / 1ps
module pnt_sync_tb;

  localparam int WIDTH = 3;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] previous;
  int               passed = 0;
  int               failed = 0;

  pnt_sync #(.WIDTH(WIDTH)) dut (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q)
  );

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

  initial begin
    // reset clears both stages
    d = '1;
    repeat (3) @(posedge clk);
    #1;
    check(q == '0, "output clear in reset");

    // release, then random data with a two-edge delay
    rst = 1'b0;
    previous = '0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle >= 2) begin
        check(q == previous, $sformatf("q %b, expected %b", q, previous));
      end
      previous = d;
      d = WIDTH'($urandom);
    end

    // reset in mid-stream clears at the next edge
    d = '1;
    repeat (3) @(posedge clk);
    rst = 1'b1;
    @(posedge clk);
    #1;
    check(q == '0, "output clear one edge after reset");
    rst = 1'b0;
    @(posedge clk);
    #1;
    check(q == '0, "first stage was cleared as well");
    @(posedge clk);
    #1;
    check(q == '1, "data through two edges after reset");

    $display("pnt_sync_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_sync_tb failed");
    end
    $finish;
  end

endmodule
