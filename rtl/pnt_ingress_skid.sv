// Transfer queue of the ingress; entry 0 is the head that the framing reads
module pnt_ingress_skid #(
  parameter int WIDTH = 95,
  parameter int DEPTH = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         push,
  input  logic                         load,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  input  logic                         replace,
  input  logic [WIDTH-1:0]             replace_data,
  output logic [WIDTH-1:0]             head,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       kept;

  assign head = entry[0];
  assign kept = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_BITS'(push);
    end
  end

  // Entries move towards the head on a pop, and the arriving data land behind the kept ones.
  // The data are loaded whenever a push is possible, so the link's valid stays off the enables.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] behind;

    if (k + 1 < DEPTH) begin : g_inner
      assign behind = entry[k+1];
    end else begin : g_tail
      assign behind = entry[k];
    end

    always_ff @(posedge clk) begin
      if (load && kept == COUNT_BITS'(k)) begin
        entry[k] <= push_data;
      end else if (pop) begin
        entry[k] <= behind;
      end else if (replace && k == 0) begin
        entry[k] <= replace_data;
      end
    end
  end

  // the ready rule in the ingress keeps two entries free for the transfers in flight
  assert property (@(posedge clk) disable iff (rst) push |-> kept < COUNT_BITS'(DEPTH));

endmodule
