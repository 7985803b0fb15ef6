// Unit test of pnt_sram: writes, and reads that return their word in the next cycle
`timescale 1ps / 1ps
module pnt_sram_tb;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data;

  pnt_sram dut (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  initial begin
    forever #347 clk = !clk;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  logic [255:0] memory[256];
  bit           reading;
  logic [255:0] expected;

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32 * part +: 32] = $urandom;
    end
    return value;
  endfunction

  initial begin
    // fill
    for (int word = 0; word < 256; word++) begin
      @(posedge clk);
      #1;
      enable = 1'b1;
      write = 1'b1;
      address = 8'(word);
      write_data = random_word();
      memory[word] = write_data;
    end

    // random reads, writes and idle cycles
    reading = 1'b0;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge clk);
      #1;
      if (reading) begin
        check(read_data === expected, $sformatf("read data %h, expected %h", read_data, expected));
      end
      reading = 1'b0;
      enable = $urandom_range(3) != 0;
      write = $urandom_range(1) == 1;
      address = 8'($urandom);
      write_data = random_word();
      if (enable && write) begin
        memory[address] = write_data;
      end else if (enable) begin
        reading = 1'b1;
        expected = memory[address];
      end
    end

    $display("pnt_sram_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pnt_sram_tb failed");
    end
    $finish;
  end

endmodule
