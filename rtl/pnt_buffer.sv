// Symbol buffer: two SRAMs per stream with their channel registers and the read select.
// Writes (slot_phase = 0) and reads (mostly slot_phase = 1) are registered beside the macros,
// so both reach a macro one cycle after they are issued. A read issued in a write slot keeps
// off the macro that the writer may write, so the two never meet at a macro. The macros
// take their write word straight from wr_data, which the writer holds for that cycle. Each
// group of two streams serves at most one read per cycle, captured in the group's register in
// the cycle after the macro read and then picked by the lane that asked, which gives RD_LAT = 4.
module pnt_buffer
  import pnt_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [STREAMS-1:0]                 wr_en,
  input  logic [STREAMS-1:0][8:0]            wr_word,
  input  logic [STREAMS-1:0][WORD_BITS-1:0]  wr_data,

  input  logic [LANES-1:0]                   rd_en,
  input  logic [LANES-1:0][2:0]              rd_stream,
  input  logic [LANES-1:0][8:0]              rd_word,
  output logic [LANES-1:0]                   rd_valid,
  output logic [LANES-1:0][WORD_BITS-1:0]    rd_data,

  output logic                               busy
);

  localparam int GROUPS = STREAMS / 2;

  // read requests on their way to the lanes
  logic [LANES-1:0]                          macro_valid;
  logic [LANES-1:0][1:0]                     macro_group;
  logic [LANES-1:0]                          capture_valid;
  logic [LANES-1:0][1:0]                     capture_group;
  logic [LANES-1:0]                          select_valid;
  logic [LANES-1:0][1:0]                     select_group;

  logic [STREAMS-1:0][1:0][WORD_BITS-1:0]    macro_data;
  logic [STREAMS-1:0][1:0]                   macro_read;
  logic [GROUPS-1:0][WORD_BITS-1:0]          group_word;
  logic [LANES-1:0][WORD_BITS-1:0]           lane_word;
  logic                                      busy_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= '0;
      capture_valid <= '0;
      select_valid <= '0;
      rd_valid <= '0;
    end else begin
      macro_valid <= rd_en;
      capture_valid <= macro_valid;
      select_valid <= capture_valid;
      rd_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      macro_group[lane] <= rd_stream[lane][2:1];
    end
    capture_group <= macro_group;
    select_group <= capture_group;
  end

  // channel registers and macros of each stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [1:0]             write_hit;
    logic [1:0][LANES-1:0]  read_hit;
    logic [1:0][7:0]        read_address;
    logic [1:0]             enable;
    logic [1:0]             write;
    logic [1:0][7:0]        address;

    always_comb begin
      for (int side = 0; side < 2; side++) begin
        write_hit[side] = wr_en[s] && wr_word[s][0] == 1'(side);
        read_address[side] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          read_hit[side][lane] = rd_en[lane] && rd_stream[lane] == 3'(s) && rd_word[lane][0] == 1'(side);
          read_address[side] = read_address[side] | ({8{read_hit[side][lane]}} & rd_word[lane][8:1]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable <= '0;
        write <= '0;
        macro_read[s] <= '0;
      end else begin
        for (int side = 0; side < 2; side++) begin
          enable[side] <= write_hit[side] || read_hit[side] != '0;
          write[side] <= write_hit[side];
          macro_read[s][side] <= enable[side] && !write[side];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int side = 0; side < 2; side++) begin
        address[side] <= write_hit[side] ? wr_word[s][8:1] : read_address[side];
      end
    end

    // The write word comes straight from the writer, which holds it in the cycle after
    // wr_en, when the macro takes it.
    pnt_sram u_sram_a (
      .clk        (clk),
      .enable     (enable[0]),
      .write      (write[0]),
      .address    (address[0]),
      .write_data (wr_data[s]),
      .read_data  (macro_data[s][0])
    );

    pnt_sram u_sram_b (
      .clk        (clk),
      .enable     (enable[1]),
      .write      (write[1]),
      .address    (address[1]),
      .write_data (wr_data[s]),
      .read_data  (macro_data[s][1])
    );

    // access hazards at the macro
    always_ff @(posedge clk) begin
      if (!rst) begin
        for (int side = 0; side < 2; side++) begin
          assert (!(write_hit[side] && read_hit[side] != '0));
        end
      end
    end
  end

  // group registers, in the channel of each group of two streams
  // Unread macros show X, so every macro is masked by its own read flag and a group that
  // served no read takes zero.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [LANES-1:0]     group_hit;
    logic [WORD_BITS-1:0] word_next;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_hit[lane] = rd_en[lane] && rd_stream[lane][2:1] == 2'(g);
      end
      word_next = '0;
      for (int macro = 0; macro < 4; macro++) begin
        word_next = word_next | (macro_data[2 * g + macro / 2][macro % 2] & {WORD_BITS{macro_read[2 * g + macro / 2][macro % 2]}});
      end
    end

    always_ff @(posedge clk) begin
      group_word[g] <= word_next;
    end

    // one read per group
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($onehot0(group_hit));
      end
    end
  end

  // lane select
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        lane_word[lane] = lane_word[lane] | (group_word[g] & {WORD_BITS{select_valid[lane] && select_group[lane] == 2'(g)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= lane_word;
  end

  // busy while a write or a read is between the ports and the macros or lanes
  assign busy_next = wr_en != '0 || rd_en != '0 || macro_valid != '0 || capture_valid != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
