// Four-state reset of a netlist: every register starts unknown, and once both resets have
// acted no control output may be unknown, at rest or during an APB read.
`timescale 1ns/1ps

module reset_x_tb;

  import reset_x_netlist::*;

  localparam realtime CORE_HALF = 0.347;
  localparam realtime BUS_HALF = 2.5;
  localparam realtime RESET_END = 40.0;
  localparam realtime CHECK_FROM = 20.0;
  localparam int TIMEOUT = 100;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;

  wire det_ready;
  wire [LANES-1:0] dm_valid;
  wire apb_pready;
  wire apb_pslverr;

  always #CORE_HALF clk = !clk;

  initial begin
    #1.1;
    forever #BUS_HALF apb_clk = !apb_clk;
  end

  pnt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .det_valid   ('0),
    .det_ready   (det_ready),
    .det_i       ('0),
    .det_q       ('0),
    .det_weight  ('0),
    .det_stream  ('0),
    .det_bin     ('0),
    .dm_valid    (dm_valid),
    .dm_ready    (1'b1),
    .dm_i        (),
    .dm_q        (),
    .dm_weight   (),
    .dm_stream   (),
    .dm_bin      (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // unknown outputs, counted from the middle of the reset
  int core_samples = 0;
  int bus_samples = 0;
  int unknown_ready = 0;
  int unknown_valid = 0;
  int unknown_pready = 0;
  int unknown_pslverr = 0;

  always @(negedge clk) begin
    if ($realtime >= CHECK_FROM) begin
      core_samples++;
      if ($isunknown(det_ready)) unknown_ready++;
      if ($isunknown(dm_valid)) unknown_valid++;
    end
  end

  always @(negedge apb_clk) begin
    if ($realtime >= CHECK_FROM) begin
      bus_samples++;
      if ($isunknown(apb_pready)) unknown_pready++;
      if ($isunknown(apb_pslverr)) unknown_pslverr++;
    end
  end

  initial begin
    int waited;
    int failures;

    // Both resets assert at 0 and end between clock edges.
    #(RESET_END) rst_n = 1'b1;
    #0.2 apb_rst_n = 1'b1;

    // a STATUS read after ten APB cycles
    repeat (10) @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b1;
    apb_paddr = 12'h004;
    @(posedge apb_clk);
    #0.5 apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (10) @(posedge apb_clk);

    failures = unknown_ready + unknown_valid + unknown_pready + unknown_pslverr;
    $display("core cycles %0d: det_ready unknown in %0d, dm_valid unknown in %0d",
             core_samples, unknown_ready, unknown_valid);
    $display("APB cycles %0d: apb_pready unknown in %0d, apb_pslverr unknown in %0d",
             bus_samples, unknown_pready, unknown_pslverr);
    $display("STATUS read answered after %0d APB cycles", waited);
    if (waited >= TIMEOUT) begin
      failures++;
      $error("no apb_pready within %0d cycles", TIMEOUT);
    end

    if (failures) begin
      $error("control outputs unknown after reset");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
