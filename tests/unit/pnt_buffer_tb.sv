// Unit test of pnt_buffer: random writes and lane reads against a reference memory
`timescale 1ps / 1ps
module pnt_buffer_tb;
  import pnt_pkg::*;

  parameter int LANES = 3;

  logic                               clk = 1'b0;
  logic                               rst = 1'b1;
  logic                               slot_phase = 1'b0;
  logic [STREAMS-1:0]                 wr_en = '0;
  logic [STREAMS-1:0][8:0]            wr_word = '0;
  logic [STREAMS-1:0][WORD_BITS-1:0]  wr_data = '0;
  logic [LANES-1:0]                   rd_en = '0;
  logic [LANES-1:0][2:0]              rd_stream = '0;
  logic [LANES-1:0][8:0]              rd_word = '0;
  logic [LANES-1:0]                   rd_valid;
  logic [LANES-1:0][WORD_BITS-1:0]    rd_data;
  logic                               busy;

  pnt_buffer #(.LANES(LANES)) dut (
    .clk       (clk),
    .rst       (rst),
    .wr_en     (wr_en),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_stream (rd_stream),
    .rd_word   (rd_word),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .busy      (busy)
  );

  initial begin
    forever #347 clk = !clk;
  end

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // reference memory and the reads in flight, by issue cycle modulo 8
  logic [WORD_BITS-1:0] memory[STREAMS][RING_WORDS];
  bit                   issued[LANES][8];
  logic [WORD_BITS-1:0] expected[LANES][8];
  int                   last_written[STREAMS];
  int                   last_read;
  int                   last_write;
  int                   reads = 0;
  int                   writes = 0;

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] value;
    for (int part = 0; part < WORD_BITS / 32; part++) begin
      value[32 * part +: 32] = $urandom;
    end
    return value;
  endfunction

  // the current cycle, at the falling edge
  task automatic monitor();
    for (int lane = 0; lane < LANES; lane++) begin
      if (cycle >= RD_LAT && issued[lane][(cycle - RD_LAT) % 8]) begin
        check(rd_valid[lane] === 1'b1, $sformatf("lane %0d read of cycle %0d not delivered", lane, cycle - RD_LAT));
        check(rd_data[lane] === expected[lane][(cycle - RD_LAT) % 8], $sformatf("lane %0d read of cycle %0d data %h, expected %h", lane, cycle - RD_LAT, rd_data[lane], expected[lane][(cycle - RD_LAT) % 8]));
        issued[lane][(cycle - RD_LAT) % 8] = 1'b0;
      end else begin
        check(rd_valid[lane] === 1'b0, $sformatf("lane %0d data without a read", lane));
      end
    end
    if (cycle - last_write == 1 || (cycle - last_read >= 1 && cycle - last_read <= RD_LAT - 1)) begin
      check(busy === 1'b1, "busy while an access is in flight");
    end
  endtask

  // writes in slot_phase 0, reads in slot_phase 1, at most one read per group of two streams
  // The write word is held in the cycle after wr_en, as the writer does, and is noise in every
  // other cycle.
  task automatic drive(int write_percent, int read_percent, int recent_percent);
    bit [STREAMS/2-1:0] taken;
    logic [STREAMS-1:0] held;
    int stream;
    int word;
    held = wr_en;
    wr_en <= '0;
    rd_en <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      issued[lane][cycle % 8] = 1'b0;
    end
    if (!slot_phase) begin
      for (int s = 0; s < STREAMS; s++) begin
        if ($urandom_range(99) < write_percent) begin
          word = $urandom_range(RING_WORDS - 1);
          wr_en[s] <= 1'b1;
          wr_word[s] <= 9'(word);
          wr_data[s] <= random_word();
          last_written[s] = word;
          last_write = cycle;
          writes++;
        end else begin
          wr_word[s] <= 9'($urandom);
          wr_data[s] <= random_word();
        end
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        wr_word[s] <= 9'($urandom);
        if (!held[s]) begin
          wr_data[s] <= random_word();
        end
      end
      taken = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        rd_stream[lane] <= 3'($urandom);
        rd_word[lane] <= 9'($urandom);
        if ($urandom_range(99) < read_percent) begin
          stream = $urandom_range(STREAMS - 1);
          word = ($urandom_range(99) < recent_percent) ? last_written[stream] : $urandom_range(RING_WORDS - 1);
          if (!taken[stream / 2]) begin
            taken[stream / 2] = 1'b1;
            rd_en[lane] <= 1'b1;
            rd_stream[lane] <= 3'(stream);
            rd_word[lane] <= 9'(word);
            issued[lane][cycle % 8] = 1'b1;
            expected[lane][cycle % 8] = memory[stream][word];
            last_read = cycle;
            reads++;
          end
        end
      end
    end
  endtask

  // the written words take effect at the edge, after the reads of this cycle saw the old ones
  task automatic commit();
    for (int s = 0; s < STREAMS; s++) begin
      if (wr_en[s]) begin
        memory[s][wr_word[s]] = wr_data[s];
      end
    end
  endtask

  task automatic step(int write_percent, int read_percent, int recent_percent);
    @(negedge clk);
    monitor();
    @(posedge clk);
    #1;
    commit();
    cycle++;
    slot_phase <= rst ? 1'b0 : !slot_phase;
    drive(write_percent, read_percent, recent_percent);
  endtask

  initial begin
    int rounds;
    int filled;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 200000;
    end
    last_read = -100;
    last_write = -100;
    repeat (4) step(0, 0, 0);
    rst <= 1'b0;
    step(0, 0, 0);

    // fill every word once, one word per stream in each write slot
    filled = 0;
    while (filled < RING_WORDS) begin
      @(negedge clk);
      monitor();
      @(posedge clk);
      #1;
      commit();
      cycle++;
      slot_phase <= !slot_phase;
      wr_en <= '0;
      if (!slot_phase) begin
        for (int s = 0; s < STREAMS; s++) begin
          wr_en[s] <= 1'b1;
          wr_word[s] <= 9'(filled);
          wr_data[s] <= random_word();
        end
        filled++;
      end
    end

    // random traffic, from idle to every slot used
    for (int round = 0; round < rounds; round++) begin
      case ((round / 5000) % 4)
        0: step(50, 50, 30);
        1: step(100, 100, 50);
        2: step(10, 20, 0);
        default: step(80, 100, 90);
      endcase
    end
    repeat (8) step(0, 0, 0);
    check(busy === 1'b0, "idle at the end");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        check(!issued[lane][slot], $sformatf("lane %0d has reads left", lane));
      end
    end

    $display("pnt_buffer_tb: %0d lanes, %0d cycles, %0d writes, %0d reads", LANES, cycle, writes, reads);
    $display("pnt_buffer_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_buffer_tb failed");
    end
    $finish;
  end

endmodule
