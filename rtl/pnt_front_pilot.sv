// Pilot marking of one bin against the ascending pilot table
module pnt_front_pilot
  import pnt_pkg::*;
#(
  parameter int GROUP  = 4,
  parameter int GROUPS = PILOTS / GROUP
) (
  input  logic [PILOTS-1:0][11:0] pilot_bin,
  input  logic [GROUPS-1:0]       group_on,
  input  logic [GROUPS-1:0]       group_full,
  input  logic [GROUP-1:0]        tail_on,
  input  logic [11:0]             bin,
  output logic                    pilot
);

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

  assign pilot = |(pilot_hit & {GROUP{|chosen}});

endmodule
