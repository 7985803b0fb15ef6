// Reset synchronizer: the raw reset clears two flops at once and is released on the second
// clock edge. A third, plain flop gives the domain's logic a reset that asserts and releases on
// a clock edge, so the raw reset reaches only this chain; the early output rst_async, taken
// before that flop, gates the ports that must close in the cycle in which the reset asserts.
module pnt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_async
);

  // These two and the APB side's request register are the only flip-flops with an asynchronous
  // reset.
  logic [1:0] release_stage;
  logic       domain_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    domain_stage <= !release_stage[1];
  end

  // In test mode the pin drives the domain reset directly, so scan controls it.
  assign rst = test_mode ? !rst_n : domain_stage;
  assign rst_async = test_mode ? !rst_n : !release_stage[1];

endmodule
