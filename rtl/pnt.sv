module pnt #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  input  logic [1:0]           det_valid,
  output logic                 det_ready,
  input  logic [2*14-1:0]      det_i,
  input  logic [2*14-1:0]      det_q,
  input  logic [2*4-1:0]       det_weight,
  input  logic [2*3-1:0]       det_stream,
  input  logic [2*12-1:0]      det_bin,

  output logic [LANES-1:0]     dm_valid,
  input  logic                 dm_ready,
  output logic [LANES*14-1:0]  dm_i,
  output logic [LANES*14-1:0]  dm_q,
  output logic [LANES*4-1:0]   dm_weight,
  output logic [LANES*3-1:0]   dm_stream,
  output logic [LANES*12-1:0]  dm_bin,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);
endmodule
