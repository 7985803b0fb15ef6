// Scan shift through every chain of a netlist: a random stream must leave each chain after as
// many shift cycles as the chain has flops, inverted once per flop.
`timescale 1ns/1ps

module scan_flush_tb;

  import scan_flush_chains::*;

  localparam int CHAINS = 16;
  localparam int COMPARED = 64;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + COMPARED;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks shift together; functional inputs are held at 0.
  pnt dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_clk     (clk),
    .apb_rst_n   (1'b1),
    .det_valid   ('0),
    .det_ready   (),
    .det_i       ('0),
    .det_q       ('0),
    .det_weight  ('0),
    .det_stream  ('0),
    .det_bin     ('0),
    .dm_valid    (),
    .dm_ready    (1'b0),
    .dm_i        (),
    .dm_q        (),
    .dm_weight   (),
    .dm_stream   (),
    .dm_bin      (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  initial begin
    int failures;

    // shift at 100 MHz; seen holds scan_out after that many rising edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      logic invert;
      wrong = 0;
      unknown = 0;
      invert = 1'(LENGTH[chain] % 2);
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ invert)) begin
          wrong++;
        end
      end
      $display("chain %2d: %5d flops, %4d bits compared, %4d wrong, %4d unknown",
               chain, LENGTH[chain], CYCLES - LENGTH[chain], wrong, unknown);
      if (wrong || unknown) begin
        failures++;
      end
    end

    if (failures) begin
      $error("%0d of %0d chains do not shift", failures, CHAINS);
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
