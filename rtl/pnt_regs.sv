// Register file: APB slave in the apb_clk domain, registers in the core domain
module pnt_regs
  import pnt_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_rst_early,
  input  logic        core_rst_raw,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready_q,
  output logic        apb_pslverr,

  output cfg_t        cfg,
  output logic        cfg_init,
  input  logic        busy,
  input  logic [4:0]  ev_flag,
  input  logic [1:0]  ev_drop,
  input  logic [1:0]  ev_fill,
  input  logic [LANES-1:0]      clip_event,
  input  logic [LANES-1:0][2:0] clip_stream,
  output logic [2:0]  rb_stream,
  output logic [2:0]  rb_field,
  input  logic [31:0] rb_data
);

  logic        request;
  logic [9:0]  request_word;
  logic        request_write;
  logic [27:0] request_data;
  logic        token;
  logic        acknowledge;
  logic        token_echo;
  logic [31:0] response_data;
  logic        response_error;

  pnt_regs_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_rst        (apb_rst),
    .apb_rst_early  (apb_rst_early),
    .core_rst       (core_rst_raw),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready_q   (apb_pready_q),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_data   (request_data),
    .token          (token),
    .acknowledge    (acknowledge),
    .token_echo     (token_echo),
    .response_data  (response_data),
    .response_error (response_error)
  );

  pnt_regs_core #(
    .LANES (LANES)
  ) u_core (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_data   (request_data),
    .token          (token),
    .acknowledge    (acknowledge),
    .token_echo     (token_echo),
    .response_data  (response_data),
    .response_error (response_error),
    .cfg            (cfg),
    .cfg_init       (cfg_init),
    .busy           (busy),
    .ev_flag        (ev_flag),
    .ev_drop        (ev_drop),
    .ev_fill        (ev_fill),
    .clip_event     (clip_event),
    .clip_stream    (clip_stream),
    .rb_stream      (rb_stream),
    .rb_field       (rb_field),
    .rb_data        (rb_data)
  );

endmodule
