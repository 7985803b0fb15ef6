// Reset synchronizer: asserts with the raw reset, releases on the second clock edge
module pnt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // These two are the only flip-flops of the design with an asynchronous reset.
  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // In test mode the pin drives the domain reset directly, so scan controls it.
  assign rst = test_mode ? !rst_n : !release_stage[1];

endmodule
