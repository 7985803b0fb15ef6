// Two-flop synchronizer, one independent bit per lane of the bus
module pnt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage may go metastable and feeds only the second.
  logic [WIDTH-1:0] sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= '0;
      q <= '0;
    end else begin
      sample <= d;
      q <= sample;
    end
  end

endmodule
