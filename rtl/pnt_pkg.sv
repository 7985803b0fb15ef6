package pnt_pkg;

  // sizes
  localparam int STREAMS    = 8;
  localparam int SLOTS      = 2;
  localparam int RANGES     = 16;
  localparam int PILOTS     = 64;
  localparam int RING_WORDS = 512;
  localparam int WORD_BITS  = 256;
  localparam int TONE_BITS  = 32;
  localparam int RD_LAT     = 4;
  localparam int N_MIN      = 2048;
  localparam int N_MAX      = 4000;

  // accumulator widths
  localparam int ACC_S = 38;
  localparam int ACC_M = 31;
  localparam int ACC_P = 29;
  localparam int ACC_E = 31;
  localparam int ACC_W = 16;

  // tone from the ingress to the front end and the writer
  typedef struct packed {
    logic        valid;
    logic [2:0]  stream;
    logic [11:0] pos;
    logic [11:0] bin;
    logic        par;
    logic        last;
    logic        adj_prev;
    logic        restart;
    logic        unrotated;
    logic [3:0]  weight;
    logic [13:0] q;
    logic [13:0] i;
  } tone_t;

  // statistics of one symbol, handed to the tracker
  typedef struct packed {
    logic [2:0]              stream;
    logic                    par;
    logic                    restart;
    logic signed [ACC_S-1:0] si;
    logic signed [ACC_S-1:0] sq;
    logic [ACC_P-1:0]        p;
    logic [ACC_E-1:0]        e;
    logic [ACC_W-1:0]        w;
    logic signed [ACC_M-1:0] mmi;
    logic signed [ACC_M-1:0] mmq;
    logic [ACC_P-1:0]        lm;
    logic signed [ACC_M-1:0] mpi;
    logic signed [ACC_M-1:0] mpq;
    logic [ACC_P-1:0]        lp;
  } stats_t;

  // static configuration, written only while idle
  typedef struct packed {
    logic                        enable;
    logic [4:0]                  nr;
    logic [RANGES-1:0][11:0]     start;
    logic [RANGES-1:0][11:0]     stop;
    logic [RANGES:0][12:0]       offset;
    logic [12:0]                 n;
    logic [8:0]                  wps;
    logic [6:0]                  np;
    logic [PILOTS-1:0][11:0]     pilot;
    logic [5:0]                  pilot_amp;
    logic [3:0]                  wmin;
    logic [6:0]                  dmax;
    logic [2:0]                  noise_shift;
    logic [15:0]                 q_phi;
    logic [15:0]                 q_omega;
    logic [15:0]                 q_tap;
  } cfg_t;

  // error flags, in the bit order of the ERRORS register
  localparam int EV_OUTSIDE  = 0;
  localparam int EV_UNFRAMED = 1;
  localparam int EV_MISSING  = 2;
  localparam int EV_REPEAT   = 3;
  localparam int EV_PARTIAL  = 4;

  // readback fields
  localparam logic [2:0] RB_PHASE     = 3'd0;
  localparam logic [2:0] RB_RATE      = 3'd1;
  localparam logic [2:0] RB_TAP_MINUS = 3'd2;
  localparam logic [2:0] RB_TAP_PLUS  = 3'd3;
  localparam logic [2:0] RB_NOISE     = 3'd4;
  localparam logic [2:0] RB_SYMBOLS   = 3'd5;

endpackage
