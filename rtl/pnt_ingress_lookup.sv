// Tone-plan position, range edges and pilot marking of one bin
module pnt_ingress_lookup
  import pnt_pkg::*;
#(
  parameter int GROUP  = 4,
  parameter int GROUPS = PILOTS / GROUP
) (
  input  logic [RANGES-1:0][11:0] start,
  input  logic [RANGES-1:0][11:0] stop,
  input  logic [RANGES-1:0][11:0] delta,
  input  logic [RANGES-1:0]       range_on,
  input  logic [PILOTS-1:0][11:0] pilot_bin,
  input  logic [GROUPS-1:0]       group_on,
  input  logic [GROUPS-1:0]       group_full,
  input  logic [GROUP-1:0]        tail_on,
  input  logic [11:0]             last_bin,
  input  logic [11:0]             bin,
  output logic                    in_plan,
  output logic [11:0]             pos,
  output logic                    first,
  output logic                    last,
  output logic                    range_start,
  output logic [11:0]             next_bin,
  output logic                    pilot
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
  assign first = bin == start[0];
  assign last = bin == last_bin;

  // position and the bin after this one
  always_comb begin
    hit_delta = '0;
    hit_next_start = '0;
    for (int r = 0; r < RANGES; r++) begin
      hit_delta = hit_delta | ({12{hit[r]}} & delta[r]);
    end
    for (int r = 0; r + 1 < RANGES; r++) begin
      hit_next_start = hit_next_start | ({12{hit[r]}} & start[r+1]);
    end
  end

  assign pos = bin + hit_delta;
  assign next_bin = range_stop ? hit_next_start : bin + 12'd1;

  // Pilots in two levels. Because the table ascends, a bin can only equal a pilot of the last
  // group whose first pilot is not above it: an equal pilot of an earlier group is also in
  // that group or equals its first pilot. Only that group's members are compared, all of them
  // in a full group and the first NP mod GROUP in the last, partly used one.
  logic [GROUPS:0]        reached;
  logic [GROUPS-1:0]      chosen;
  logic [GROUP-1:0][11:0] member;
  logic                   chosen_full;
  logic [GROUP-1:0]       pilot_hit;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      reached[g] = group_on[g] && bin >= pilot_bin[GROUP * g];
    end
    reached[GROUPS] = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen[g] = reached[g] && !reached[g+1];
    end
  end

  always_comb begin
    member = '0;
    chosen_full = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < GROUP; j++) begin
        member[j] = member[j] | ({12{chosen[g]}} & pilot_bin[GROUP * g + j]);
      end
      chosen_full = chosen_full | (chosen[g] && group_full[g]);
    end
    for (int j = 0; j < GROUP; j++) begin
      pilot_hit[j] = (chosen_full || tail_on[j]) && bin == member[j];
    end
  end

  // a bin outside the plan is dropped, so its pilot mark does not matter
  assign pilot = |(pilot_hit & {GROUP{|chosen}});

endmodule
