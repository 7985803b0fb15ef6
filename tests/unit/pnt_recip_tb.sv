// Unit testbench of pnt_recip: every mantissa, every leading-one position, random values.
module pnt_recip_tb;
  import pnt_tracker_ref::*;

  localparam int WIDTH = pnt_pkg::ACC_P;
  localparam int DEPTH = 6;

  logic             clk;
  logic [WIDTH-1:0] value;
  logic [5:0]       lead_out;
  logic             nonzero;
  logic [16:6]      recip_top;
  logic [16:2]      recip_upper;
  logic [16:0]      recip;

  pnt_recip #(.WIDTH(WIDTH)) dut (
    .clk(clk),
    .value(value),
    .lead(lead_out),
    .nonzero(nonzero),
    .recip_top(recip_top),
    .recip_upper(recip_upper),
    .recip(recip)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // values in flight: history[k] was presented k cycles before the last edge
  logic [WIDTH-1:0] history[DEPTH];
  int               presented;
  int               checked;
  int               errors;

  task automatic check_outputs();
    longint expected;
    expected = longint'(history[0]);
    if (nonzero !== (expected != 0)) begin
      $error("nonzero %0b for %0h", nonzero, expected);
      errors++;
    end
    if (expected != 0 && lead_out !== 6'(lead(expected))) begin
      $error("lead %0d for %0h, expected %0d", lead_out, expected, lead(expected));
      errors++;
    end
    if (presented >= DEPTH - 2) begin
      expected = longint'(history[DEPTH-3]);
      if (expected != 0 && recip_top !== 11'(reciprocal(expected) >> 6)) begin
        $error("top %0h for %0h, expected %0h", recip_top, expected, reciprocal(expected) >> 6);
        errors++;
      end
    end
    if (presented >= DEPTH - 1) begin
      expected = longint'(history[DEPTH-2]);
      if (expected != 0 && recip_upper !== 15'(reciprocal(expected) >> 2)) begin
        $error("upper %0h for %0h, expected %0h", recip_upper, expected, reciprocal(expected) >> 2);
        errors++;
      end
    end
    if (presented >= DEPTH) begin
      expected = longint'(history[DEPTH-1]);
      if (expected != 0) begin
        checked++;
        if (recip !== 17'(reciprocal(expected))) begin
          $error("recip %0h for %0h, expected %0h", recip, expected, reciprocal(expected));
          errors++;
        end
      end
    end
  endtask

  task automatic present(input logic [WIDTH-1:0] next);
    value = next;
    @(posedge clk);
    #1;
    for (int stage = DEPTH - 1; stage > 0; stage--) begin
      history[stage] = history[stage-1];
    end
    history[0] = next;
    presented++;
    check_outputs();
  endtask

  initial begin
    logic [WIDTH-1:0] next;
    int               shift;
    presented = 0;
    checked = 0;
    errors = 0;
    value = '0;
    @(posedge clk);

    // every mantissa, placed at a random position
    for (int m = 1 << 15; m < (1 << 16); m++) begin
      shift = $urandom_range(WIDTH - 16, 0);
      next = WIDTH'(m) << shift;
      if (shift > 0 && m[0]) begin
        next = next | WIDTH'($urandom_range((1 << shift) - 1, 0));
      end
      present(next);
    end

    // every leading-one position, with small values shifted left
    for (int position = 0; position < WIDTH; position++) begin
      for (int trial = 0; trial < 64; trial++) begin
        next = WIDTH'(1) << position;
        next = next | (WIDTH'({$urandom, $urandom}) & (next - 1));
        present(next);
      end
      present(WIDTH'(1) << position);
    end

    // zero and random values
    present('0);
    for (int trial = 0; trial < 20000; trial++) begin
      present(WIDTH'({$urandom, $urandom}) >> $urandom_range(WIDTH - 1, 0));
    end
    for (int flush = 0; flush < DEPTH; flush++) begin
      present('0);
    end

    $display("pnt_recip_tb: %0d reciprocals checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 50000) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "pnt_recip_tb failed");
    end
    $finish;
  end

endmodule
