// Unit test of pnt_ingress_skid: order, replacement of the head and the overflow assertion
`timescale 1ps / 1ps
module pnt_ingress_skid_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 3;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             push = 1'b0;
  logic             load = 1'b0;
  logic [WIDTH-1:0] push_data = '0;
  logic             pop = 1'b0;
  logic             replace = 1'b0;
  logic [WIDTH-1:0] replace_data = '0;
  logic [WIDTH-1:0] head;
  logic [1:0]       count;

  pnt_ingress_skid #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) dut (.*);

  always #500 clk = ~clk;

  int               errors = 0;
  int               moves = 0;
  logic [WIDTH-1:0] model[$];
  bit               overflow;

  always @(posedge clk) begin
    if (!rst) begin
      if (count != model.size()) begin
        errors++;
        $display("FAIL: count %0d, expected %0d", count, model.size());
      end else if (model.size() > 0 && head !== model[0]) begin
        errors++;
        $display("FAIL: head %h, expected %h", head, model[0]);
      end

      // the model moves with the inputs of this cycle
      if (pop) void'(model.pop_front());
      else if (replace) model[0] = replace_data;
      if (push) model.push_back(push_data);
      moves++;

      // next inputs: a pop or a replacement needs a head, a push needs room after the pop
      pop <= 1'b0;
      replace <= 1'b0;
      push <= 1'b0;
      load <= $urandom_range(0, 1);
      push_data <= WIDTH'($urandom);
      replace_data <= WIDTH'($urandom);
      if (model.size() > 0 && $urandom_range(0, 2) == 0) pop <= 1'b1;
      else if (model.size() > 0 && $urandom_range(0, 3) == 0) replace <= 1'b1;
      if (overflow || $urandom_range(0, 1) == 1) begin
        if (overflow || model.size() < DEPTH || (model.size() == DEPTH && pop)) begin
          push <= 1'b1;
          load <= 1'b1;
        end
      end
    end
  end

  initial begin
    overflow = $test$plusargs("overflow");
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (20000) @(posedge clk);
    $display("%0d cycles", moves);
    if (errors != 0) $fatal(1, "pnt_ingress_skid_tb failed with %0d errors", errors);
    $display("UNIT PASS pnt_ingress_skid");
    $finish;
  end

endmodule
