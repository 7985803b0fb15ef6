// Output slots to the demapper, one per lane, and the registered copies of its ready.
// A lane moves only in cycles whose registered ready is high, which lags dm_ready by
// one cycle, so each slot has a skid entry for the one tone that a lane can still
// deliver after the demapper has stopped taking. A clipped tone that leaves a slot is
// registered as an event with its stream, for the saturation counts of the register file.
module pnt_egress #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   dm_ready,
  output logic [LANES-1:0]       ready_lane,
  output logic                   ready_drain,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][13:0] lane_i,
  input  logic [LANES-1:0][13:0] lane_q,
  input  logic [LANES-1:0][3:0]  lane_weight,
  input  logic [LANES-1:0][2:0]  lane_stream,
  input  logic [LANES-1:0][11:0] lane_bin,
  input  logic [LANES-1:0]       lane_clip,

  output logic [LANES-1:0]       dm_valid,
  output logic [LANES-1:0][13:0] dm_i,
  output logic [LANES-1:0][13:0] dm_q,
  output logic [LANES-1:0][3:0]  dm_weight,
  output logic [LANES-1:0][2:0]  dm_stream,
  output logic [LANES-1:0][11:0] dm_bin,
  output logic [LANES-1:0]       clip_event,
  output logic [LANES-1:0][2:0]  clip_stream,
  output logic                   busy
);

  logic [LANES-1:0]       open;
  logic [LANES-1:0]       arrive;
  logic [LANES-1:0]       skid_valid;
  logic [LANES-1:0][13:0] skid_i;
  logic [LANES-1:0][13:0] skid_q;
  logic [LANES-1:0][3:0]  skid_weight;
  logic [LANES-1:0][2:0]  skid_stream;
  logic [LANES-1:0][11:0] skid_bin;
  logic [LANES-1:0]       skid_clip;
  logic [LANES-1:0]       dm_clip;

  // ready copies
  // Each lane and the drain get a register of their own, because each one drives
  // the clock gate enables of a distant group and they must not be merged.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_lane  <= '0;
      ready_drain <= 1'b0;
    end else begin
      ready_lane  <= {LANES{dm_ready}};
      ready_drain <= dm_ready;
    end
  end

  // slots
  // A slot is open when it is empty or its tone leaves this cycle. A lane tone
  // arrives in every cycle in which the lane moves, and goes to the skid entry
  // when the slot is not open.
  assign open   = ~dm_valid | {LANES{dm_ready}};
  assign arrive = ready_lane & lane_valid;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        dm_valid[l]   <= 1'b0;
        skid_valid[l] <= 1'b0;
      end else if (skid_valid[l]) begin
        if (open[l]) begin
          dm_valid[l]   <= 1'b1;
          skid_valid[l] <= 1'b0;
        end
      end else if (open[l]) begin
        dm_valid[l] <= arrive[l];
      end else if (arrive[l]) begin
        skid_valid[l] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (open[l] && skid_valid[l]) begin
        dm_i[l]      <= skid_i[l];
        dm_q[l]      <= skid_q[l];
        dm_weight[l] <= skid_weight[l];
        dm_stream[l] <= skid_stream[l];
        dm_bin[l]    <= skid_bin[l];
        dm_clip[l]   <= skid_clip[l];
      end else if (open[l] && arrive[l]) begin
        dm_i[l]      <= lane_i[l];
        dm_q[l]      <= lane_q[l];
        dm_weight[l] <= lane_weight[l];
        dm_stream[l] <= lane_stream[l];
        dm_bin[l]    <= lane_bin[l];
        dm_clip[l]   <= lane_clip[l];
      end

      if (!open[l] && arrive[l]) begin
        skid_i[l]      <= lane_i[l];
        skid_q[l]      <= lane_q[l];
        skid_weight[l] <= lane_weight[l];
        skid_stream[l] <= lane_stream[l];
        skid_bin[l]    <= lane_bin[l];
        skid_clip[l]   <= lane_clip[l];
      end
    end
  end

  // clip events
  // A tone counts when it is transferred, with dm_ready at the port in the same cycle. The
  // event is registered here and added a cycle later, so no adder hangs on dm_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      clip_event <= '0;
    end else begin
      clip_event <= dm_valid & dm_clip & {LANES{dm_ready}};
    end
  end

  always_ff @(posedge clk) begin
    clip_stream <= dm_stream;
  end

  assign busy = (|dm_valid) | (|skid_valid);

endmodule
