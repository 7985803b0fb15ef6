// Tone-plan position and range edges of one bin
module pnt_ingress_lookup
  import pnt_pkg::*;
(
  input  logic [RANGES-1:0][11:0] start,
  input  logic [RANGES-1:0][11:0] stop,
  input  logic [RANGES-1:0][11:0] delta,
  input  logic [RANGES-1:0][11:0] start_after,
  input  logic [RANGES-1:0]       range_on,
  input  logic [11:0]             first_bin,
  input  logic [11:0]             last_bin,
  input  logic [11:0]             bin,
  output logic                    in_plan,
  output logic [11:0]             pos,
  output logic                    first,
  output logic                    last,
  output logic                    range_start,
  output logic [11:0]             next_bin
);

  logic [RANGES-1:0] hit;
  logic [RANGES-1:0] at_start;
  logic [RANGES-1:0] at_stop;
  logic [11:0]       hit_delta;
  logic [11:0]       hit_next_start;
  logic              range_stop;

  // range match, one-hot because the ranges ascend
  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      hit[r] = range_on[r] && bin >= start[r] && bin <= stop[r];
      at_start[r] = bin == start[r];
      at_stop[r] = bin == stop[r];
    end
  end

  assign in_plan = |hit;
  assign range_start = |(hit & at_start);
  assign range_stop = |(hit & at_stop);
  assign first = bin == first_bin;
  assign last = bin == last_bin;

  // position and the bin after this one
  always_comb begin
    hit_delta = '0;
    hit_next_start = '0;
    for (int r = 0; r < RANGES; r++) begin
      hit_delta = hit_delta | ({12{hit[r]}} & delta[r]);
    end
    for (int r = 0; r < RANGES; r++) begin
      hit_next_start = hit_next_start | ({12{hit[r]}} & start_after[r]);
    end
  end

  assign pos = bin + hit_delta;
  assign next_bin = range_stop ? hit_next_start : bin + 12'd1;

endmodule
