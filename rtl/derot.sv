// Carrier NCO and complex derotation of the interpolator outputs.
// The phase is looked up one cycle before each output arrives and steps by F
// after every lookup. A carrier update lands as the new F with its kick added
// to the phase, at the same edge as the step that follows the lookup of
// y[2n-1], so y[2n] is the first output it turns.
module derot #(
  parameter int N_MULT = 12
) (
  input  logic                clk,
  input  logic [19:0]         stage,
  input  logic                derot_swap,
  input  logic [39:0]         shadow,
  output logic [39:0]         working,
  input  logic signed [11:0]  y_i,
  input  logic signed [11:0]  y_q,
  input  logic                carrier_update,
  input  logic signed [19:0]  freq_next,
  input  logic [19:0]         kick,
  input  logic                kick_round,
  output logic signed [19:0]  freq,
  output logic signed [11:0]  z_i,
  output logic signed [11:0]  z_q
);

  logic [19:0] theta;

  assign working = {freq, theta};

  // Phase lookup
  logic               lookup;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic signed [11:0] sine_reg;
  logic signed [11:0] cosine_reg;

  assign lookup = stage[7] || stage[9];

  if (N_MULT == 12) begin : g_octant
    sine_cosine_table u_table (
      .phase  (theta[19:10]),
      .sine   (sine),
      .cosine (cosine)
    );
  end else begin : g_quarter
    sine_table u_sine (
      .phase (theta[19:10]),
      .value (sine)
    );

    sine_table u_cosine (
      .phase (theta[19:10] + 10'd256),
      .value (cosine)
    );
  end

  always_ff @(posedge clk) begin
    sine_reg <= sine;
    cosine_reg <= cosine;
  end

  // NCO
  always_ff @(posedge clk) begin
    if (derot_swap) begin
      {freq, theta} <= shadow;
    end else begin
      theta <= theta + (lookup ? freq : 20'd0) + (carrier_update ? kick : 20'd0) + 20'(carrier_update && kick_round);
      if (carrier_update) begin
        freq <= freq_next;
      end
    end
  end

  // Rotation
  logic signed [23:0] i_cos;
  logic signed [23:0] q_sin;
  logic signed [23:0] q_cos;
  logic signed [23:0] i_sin;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;

  always_ff @(posedge clk) begin
    i_cos <= y_i * cosine_reg;
    q_sin <= y_q * sine_reg;
    q_cos <= y_q * cosine_reg;
    i_sin <= y_i * sine_reg;
  end

  assign sum_i = 25'(i_cos) + 25'(q_sin) + 25'sd1024;
  assign sum_q = 25'(q_cos) - 25'(i_sin) + 25'sd1024;
  assign round_i = 14'(sum_i >>> 11);
  assign round_q = 14'(sum_q >>> 11);
  assign z_i = round_i > 14'sd2047 ? 12'sd2047 : round_i < -14'sd2048 ? -12'sd2048 : 12'(round_i);
  assign z_q = round_q > 14'sd2047 ? 12'sd2047 : round_q < -14'sd2048 ? -12'sd2048 : 12'(round_q);

endmodule
