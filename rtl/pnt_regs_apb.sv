// APB slave of the register file, in the apb_clk domain. Each access is handed to the core
// over a four-phase request and acknowledge, with the word address and write data held while
// the request is high, and apb_pready stays low until the core's acknowledge arrives. The core's
// reset state comes in through a synchronizer, so an access that meets a core in reset ends
// with pslverr and read data 0. After a request is dropped without its answer, a token that
// the core echoes only while it holds no request tells when the handshake is clear again.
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
  output logic        token,
  input  logic        acknowledge,
  input  logic        token_echo,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic       acknowledge_sync;
  logic       echo_sync;
  logic       core_rst_sync;
  logic       pending;
  logic       raised;
  logic       raised_next;
  logic       resync;
  logic       settled;
  logic       turn;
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

  // The echo synchronizer has no reset, so right after an APB reset it shows what the core
  // last echoed and not a reset value that could pass for an echo of the token.
  pnt_sync u_echo_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (token_echo),
    .q   (echo_sync)
  );

  pnt_sync u_core_rst_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // token
  // The core copies the token to its echo only in a cycle in which it holds no request and
  // sees the request low, and after its own reset. After an APB reset, or once the core has
  // been seen in reset, the handshake is not trusted until the token has been turned and its
  // echo has come back. An echo of the turned token was taken after the turn, so no
  // acknowledge of an earlier request can still be on its way, and the core is out of reset.
  // After an APB reset the token starts from 0, and it is turned only once the echo shows 0,
  // so that the echo it then waits for cannot be an old one.
  assign settled = echo_sync == token;
  assign turn = resync && settled && !raised && !core_rst_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      token <= 1'b0;
      resync <= 1'b1;
    end else begin
      if (turn) begin
        token <= !token;
      end
      resync <= core_rst_sync || (resync && !turn);
    end
  end

  // access control
  // An access is normally taken in its setup phase. One still in its access phase when this
  // side leaves reset is taken as well, because APB holds address and data until pready.
  assign start = apb_psel && !pending && !(apb_penable && apb_pready_q);
  assign free = !raised && !acknowledge_sync && !resync && settled;
  assign answered = raised && acknowledge_sync;

  assign raise_access = free && (pending || start) && !core_rst_sync;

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

  // A request given up falls at once. The core either served it before it saw the request
  // fall or drops it whole, and the token keeps its late acknowledge from being taken for the
  // next request's.
  always_comb begin
    raised_next = raised;
    if (answered || give_up) begin
      raised_next = 1'b0;
    end else if (raise_access) begin
      raised_next = 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      raised <= 1'b0;
      request_write <= 1'b0;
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
        pending <= 1'b0;
        apb_pready_q <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end else if (give_up) begin
        pending <= 1'b0;
        apb_pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end

      if (raise_access) begin
        request_write <= apb_pwrite;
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
