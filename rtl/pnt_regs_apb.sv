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
  output logic        request_flush,
  output logic [27:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic       acknowledge_sync;
  logic       core_rst_sync;
  logic       pending;
  logic       raised;
  logic       raised_next;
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
  assign start = apb_psel && !pending && !(apb_penable && apb_pready_q);
  assign free = !raised && !acknowledge_sync;
  assign answered = raised && acknowledge_sync;

  assign raise_access = free && !flush && (pending || start) && !core_rst_sync;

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
  // old. A flush keeps the held word and data, clears the write bit and sets the flush bit,
  // and the core gives a flush no side effect. A read of a clear-on-read count would
  // otherwise clear it again.
  always_comb begin
    raised_next = raised;
    if (answered) begin
      raised_next = 1'b0;
    end else if (free && (flush || raise_access)) begin
      raised_next = 1'b1;
    end
    if (give_up && !(answered && !flush) && raised && !flush) begin
      raised_next = 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      raised <= 1'b0;
      request_write <= 1'b0;
      request_flush <= 1'b1;
      flush <= 1'b1;
      pending <= 1'b0;
      apb_pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      raised <= raised_next;
      apb_pready_q <= 1'b0;
      apb_pslverr <= 1'b0;

      if (start) begin
        pending <= 1'b1;
      end

      // handshake
      if (answered) begin
        flush <= 1'b0;
        if (!flush) begin
          pending <= 1'b0;
          apb_pready_q <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_data;
        end
      end else if (free && flush) begin
        request_write <= 1'b0;
        request_flush <= 1'b1;
      end else if (raise_access) begin
        request_write <= apb_pwrite;
        request_flush <= 1'b0;
      end

      // core in reset: the access ends now, and its raised request falls
      if (give_up && !(answered && !flush)) begin
        pending <= 1'b0;
        apb_pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
        if (raised && !flush) begin
          flush <= 1'b1;
        end
      end
    end
  end

  // request to the core
  // The core sees a copy of the raised request that the early reset clears as soon as
  // apb_rst_n falls, one edge before this side's registers are reset, so nothing that this
  // side takes or raises on that edge reaches the core. A request already raised falls at
  // once, and the core serves it only if its synchronized level is still high when it
  // serves, so an access reaches the core whole or not at all.
  always_ff @(posedge apb_clk or posedge apb_rst_early) begin
    if (apb_rst_early) begin
      request <= 1'b0;
    end else begin
      request <= !apb_rst && raised_next;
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
