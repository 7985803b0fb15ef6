// Measurement products of one tone and its pair: the products in one stage, their sums and the weights in the next
module pnt_front_product (
  input  logic               clk,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic signed [6:0]  k_i,
  input  logic signed [6:0]  k_q,
  input  logic signed [7:0]  ec_i,
  input  logic signed [7:0]  ec_q,
  input  logic signed [6:0]  neighbour_k_i,
  input  logic signed [6:0]  neighbour_k_q,
  input  logic signed [7:0]  neighbour_ec_i,
  input  logic signed [7:0]  neighbour_ec_q,
  input  logic [3:0]         w_used,
  input  logic [3:0]         w_pair,
  input  logic [3:0]         w_pair_neighbour,
  output logic signed [24:0] si,
  output logic signed [24:0] sq,
  output logic [16:0]        p,
  output logic [18:0]        e,
  output logic [3:0]         w,
  output logic signed [18:0] mmi,
  output logic signed [18:0] mmq,
  output logic [16:0]        lm,
  output logic signed [18:0] mpi,
  output logic signed [18:0] mpq,
  output logic [16:0]        lp
);

  // stage 1: y conj(k), ec conj(k[p-1]), ec[p-1] conj(k) and the energies
  logic signed [20:0] real_real;
  logic signed [20:0] imag_imag;
  logic signed [20:0] imag_real;
  logic signed [20:0] real_imag;
  logic signed [14:0] minus_re;
  logic signed [14:0] minus_im;
  logic signed [14:0] plus_re;
  logic signed [14:0] plus_im;
  logic [12:0]        k_energy;
  logic [12:0]        neighbour_energy;
  logic [14:0]        ec_energy;
  logic [3:0]         w_used_held;
  logic [3:0]         w_pair_held;
  logic [3:0]         w_pair_neighbour_held;

  always_ff @(posedge clk) begin
    real_real <= 21'(y_i * k_i);
    imag_imag <= 21'(y_q * k_q);
    imag_real <= 21'(y_q * k_i);
    real_imag <= 21'(y_i * k_q);
    minus_re <= 15'(ec_i * neighbour_k_i) + 15'(ec_q * neighbour_k_q);
    minus_im <= 15'(ec_q * neighbour_k_i) - 15'(ec_i * neighbour_k_q);
    plus_re <= 15'(neighbour_ec_i * k_i) + 15'(neighbour_ec_q * k_q);
    plus_im <= 15'(neighbour_ec_q * k_i) - 15'(neighbour_ec_i * k_q);
    k_energy <= 13'(k_i * k_i) + 13'(k_q * k_q);
    neighbour_energy <= 13'(neighbour_k_i * neighbour_k_i) + 13'(neighbour_k_q * neighbour_k_q);
    ec_energy <= 15'(ec_i * ec_i) + 15'(ec_q * ec_q);
    w_used_held <= w_used;
    w_pair_held <= w_pair;
    w_pair_neighbour_held <= w_pair_neighbour;
  end

  // stage 2: weights, and the sums of y conj(k), which move here to balance the stages
  logic signed [20:0] correlation_re;
  logic signed [20:0] correlation_im;
  logic signed [4:0]  weight_used;
  logic signed [4:0]  weight_pair;
  logic signed [4:0]  weight_pair_neighbour;

  assign weight_used = $signed({1'b0, w_used_held});
  assign weight_pair = $signed({1'b0, w_pair_held});
  assign weight_pair_neighbour = $signed({1'b0, w_pair_neighbour_held});
  assign correlation_re = real_real + imag_imag;
  assign correlation_im = imag_real - real_imag;

  always_ff @(posedge clk) begin
    si <= 25'(correlation_re * weight_used);
    sq <= 25'(correlation_im * weight_used);
    p <= 17'(k_energy * w_used_held);
    e <= 19'(ec_energy * w_used_held);
    w <= w_used_held;
    mmi <= 19'(minus_re * weight_pair);
    mmq <= 19'(minus_im * weight_pair);
    lm <= 17'(neighbour_energy * w_pair_held);
    mpi <= 19'(plus_re * weight_pair_neighbour);
    mpq <= 19'(plus_im * weight_pair_neighbour);
    lp <= 17'(k_energy * w_pair_neighbour_held);
  end

endmodule
