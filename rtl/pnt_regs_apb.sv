// APB slave of the register file, in the apb_clk domain. Each access is handed to the core
// over a four-phase request and acknowledge, with the word address and write data held while
// the request is high, and apb_pready stays low until the core's acknowledge arrives. The core's
// reset state comes in through a synchronizer, so an access that meets a core in reset ends at
// once with pslverr and read data 0.
module pnt_regs_apb (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_rst_early,
  input  logic        core_rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready_q,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [27:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic       acknowledge_sync;
  logic       core_rst_sync;
  logic       pending;
  logic       flush;
  logic       start;
  logic       free;
  logic       answered;
  logic       raise_access;
  logic [1:0] reset_cycles;
  logic       give_up;

  // crossings
  pnt_sync u_acknowledge_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  pnt_sync u_core_rst_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // access control
  // An access is normally taken in its setup phase. One still in its access phase when this
  // side leaves reset is taken as well, because APB holds address and data until pready.
  // The early reset asserts as soon as apb_rst_n falls, one edge before the registers are
  // reset, and closes the side in that edge too: no access is taken and no request is raised
  // while apb_rst_n is low, so the core never acts on what the bus held when the reset came.
  assign start = apb_psel && !pending && !(apb_penable && apb_pready_q) && !apb_rst_early;
  assign free = !request && !acknowledge_sync;
  assign answered = request && acknowledge_sync;

  assign raise_access = free && !flush && (pending || start) && !core_rst_sync && !apb_rst_early;

  // The core's reset is seen two cycles late. An access gives up only after the synchronized
  // reset has stayed high for three cycles of it, so one that starts in the first cycle after
  // the reset ends waits for the synchronizer to clear and is served.
  assign give_up = pending && core_rst_sync && (reset_cycles == 2'd2);

  always_ff @(posedge apb_clk) begin
    if (apb_rst || !pending || !core_rst_sync) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  // After a reset of this side, or when an access is given up because the core went into
  // reset, the core may not have seen the request fall and can still answer the old one. The
  // next handshake is then a flush, answered to nobody, after which the core holds nothing
  // old. A flush keeps the held word and data and clears only the write bit, so a core that
  // captures it in mid-change sees either the old write or a read, and reads have no side
  // effects.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request <= 1'b0;
      request_write <= 1'b0;
      flush <= 1'b1;
      pending <= 1'b0;
      apb_pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready_q <= 1'b0;
      apb_pslverr <= 1'b0;

      if (start) begin
        pending <= 1'b1;
      end

      // handshake
      if (answered) begin
        request <= 1'b0;
        flush <= 1'b0;
        if (!flush) begin
          pending <= 1'b0;
          apb_pready_q <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_data;
        end
      end else if (free && flush && !apb_rst_early) begin
        request <= 1'b1;
        request_write <= 1'b0;
      end else if (raise_access) begin
        request <= 1'b1;
        request_write <= apb_pwrite;
      end

      // core in reset: the access ends now, and its raised request falls
      if (give_up && !(answered && !flush)) begin
        pending <= 1'b0;
        apb_pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
        if (request && !flush) begin
          request <= 1'b0;
          flush <= 1'b1;
        end
      end
    end
  end

  // word and data, held while the request is high
  always_ff @(posedge apb_clk) begin
    if (raise_access) begin
      request_word <= apb_paddr[11:2];
      request_data <= apb_pwdata[27:0];
    end
  end

endmodule
