// Sign-error LMS of the FFE and DFE taps, carrier phase detector and loop filter.
// Each cycle one FFE group and one DFE group are updated from the error signs
// that the slicer left in stage 15: three FFE taps and two DFE taps in stages
// 16 to 19 with four-cycle slots, and four FFE taps in stages 16 to 18 and
// three or two DFE taps in stages 17 to 19 with three. The phase error is
// formed in stage 16 and the loop filter's new F and kick go to the NCO in
// stage 17 or 18, after the derotator's lookup of y[2m+1] for some symbol m.
module lms #(
  parameter int N_MULT = 12
) (
  input  logic                      clk,
  input  logic [19:0]               stage,
  input  logic [3:0]                mu_f,
  input  logic [1:0]                mu_d,
  input  logic [3:0]                kp_c,
  input  logic [3:0]                ki_c,
  input  logic                      error_i_positive,
  input  logic                      error_q_positive,
  input  logic [N_MULT/4-1:0][39:0] ffe_taps,
  input  logic [N_MULT/4-1:0][23:0] ffe_samples,
  output logic [N_MULT/4-1:0][39:0] ffe_next,
  input  logic [N_MULT/4-2:0][39:0] dfe_taps,
  input  logic [N_MULT/4-2:0][9:0]  dfe_decisions,
  output logic [N_MULT/4-2:0][39:0] dfe_next,
  input  logic signed [15:0]        slicer_i,
  input  logic signed [15:0]        slicer_q,
  input  logic [9:0]                decision,
  input  logic signed [19:0]        freq,
  output logic                      carrier_update,
  output logic signed [19:0]        freq_next,
  output logic [19:0]               kick,
  output logic                      kick_round
);

  localparam int UNITS = N_MULT / 4;
  localparam int DFE_UNITS = N_MULT / 4 - 1;
  localparam int CARRIER_STAGE = N_MULT == 16 ? 18 : 17;

  if (N_MULT != 12 && N_MULT != 16) begin : g_n_mult_check
    $error("lms: N_MULT is %0d, but only 12 and 16 are supported", N_MULT);
  end

  function automatic logic signed [19:0] saturate20(input logic signed [21:0] value);
    return value > 22'sh7FFFF ? 20'sh7FFFF : value < -22'sh80000 ? -20'sh80000 : 20'(value);
  endfunction

  // Half of the step's LSB for rnd(x, s), none for s = 0
  function automatic logic [15:0] half(input logic [3:0] shift);
    return shift == 4'd0 ? 16'd0 : 16'd1 << (shift - 4'd1);
  endfunction

  // FFE taps: c -= rnd(g * z, MU_F)
  // rnd(x, s) = (x >>> s) + x[s - 1] for s > 0, so the rounding bit goes in as
  // the carry of the subtract from the tap. This keeps the decode of mu_f and
  // one adder off the update path.
  for (genvar g = 0; g < UNITS; g++) begin : g_ffe
    logic signed [19:0] c_i;
    logic signed [19:0] c_q;
    logic signed [11:0] z_i;
    logic signed [11:0] z_q;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [16:0] step_i;
    logic signed [16:0] step_q;
    logic               round_i;
    logic               round_q;

    assign c_i = ffe_taps[g][19:0];
    assign c_q = ffe_taps[g][39:20];
    assign z_i = ffe_samples[g][11:0];
    assign z_q = ffe_samples[g][23:12];

    assign sum_i = (error_i_positive ? 17'(z_i) : -17'(z_i)) + (error_q_positive ? 17'(z_q) : -17'(z_q));
    assign sum_q = (error_q_positive ? 17'(z_i) : -17'(z_i)) - (error_i_positive ? 17'(z_q) : -17'(z_q));
    assign step_i = sum_i >>> mu_f;
    assign step_q = sum_q >>> mu_f;
    assign round_i = mu_f != 4'd0 && sum_i[mu_f - 4'd1];
    assign round_q = mu_f != 4'd0 && sum_q[mu_f - 4'd1];

    // c - step - round as c + ~step + !round
    assign ffe_next[g] = {saturate20(22'(c_q) + ~22'(step_q) + 22'(!round_q)),
                          saturate20(22'(c_i) + ~22'(step_i) + 22'(!round_i))};
  end

  // DFE taps: b += (g * a) << MU_D
  // With three-cycle slots the last DFE group is written in stage 19, after
  // the next symbol's slicer has replaced the error signs, so the DFE updates
  // take a copy made in stage 16.
  logic dfe_error_i_positive;
  logic dfe_error_q_positive;

  if (N_MULT == 16) begin : g_error_copy
    always_ff @(posedge clk) begin
      if (stage[16]) begin
        dfe_error_i_positive <= error_i_positive;
        dfe_error_q_positive <= error_q_positive;
      end
    end
  end else begin : g_error
    assign dfe_error_i_positive = error_i_positive;
    assign dfe_error_q_positive = error_q_positive;
  end

  for (genvar j = 0; j < DFE_UNITS; j++) begin : g_dfe
    logic signed [19:0] b_i;
    logic signed [19:0] b_q;
    logic signed [4:0]  a_i;
    logic signed [4:0]  a_q;
    logic signed [9:0]  term_i;
    logic signed [9:0]  term_q;

    assign b_i = dfe_taps[j][19:0];
    assign b_q = dfe_taps[j][39:20];
    assign a_i = dfe_decisions[j][4:0];
    assign a_q = dfe_decisions[j][9:5];

    assign term_i = ((dfe_error_i_positive ? 10'(a_i) : -10'(a_i)) + (dfe_error_q_positive ? 10'(a_q) : -10'(a_q))) <<< mu_d;
    assign term_q = ((dfe_error_q_positive ? 10'(a_i) : -10'(a_i)) - (dfe_error_i_positive ? 10'(a_q) : -10'(a_q))) <<< mu_d;
    assign dfe_next[j] = {saturate20(22'(b_q) + 22'(term_q)), saturate20(22'(b_i) + 22'(term_i))};
  end

  // Phase detector
  logic signed [4:0]  a_i;
  logic signed [4:0]  a_q;
  logic signed [21:0] phase_error;

  assign a_i = decision[4:0];
  assign a_q = decision[9:5];

  always_ff @(posedge clk) begin
    if (stage[16]) begin
      phase_error <= 22'(slicer_q) * 22'(a_i) - 22'(slicer_i) * 22'(a_q);
    end
  end

  // Loop filter: F = sat(F + rnd(pe, KI_C), 20), kick = rnd(pe, KP_C)
  logic signed [22:0] freq_sum;

  if (N_MULT == 12) begin : g_carrier_carry
    // Both rounding bits go in as carries, the integral's into the F add and
    // the kick's into the derotator's phase add, which leaves kick unrounded.
    logic signed [21:0] integral_step;
    logic               integral_round;
    logic signed [21:0] kick_step;

    assign integral_step = phase_error >>> ki_c;
    assign integral_round = ki_c != 4'd0 && phase_error[ki_c - 4'd1];
    assign kick_step = phase_error >>> kp_c;
    assign kick_round = kp_c != 4'd0 && phase_error[kp_c - 4'd1];
    assign freq_sum = 23'(freq) + 23'(integral_step) + 23'(integral_round);
    assign kick = 20'(kick_step);
  end else begin : g_carrier_half
    logic signed [22:0] integral_sum;
    logic signed [22:0] integral_step;
    logic signed [22:0] kick_sum;
    logic signed [22:0] kick_step;

    assign integral_sum = 23'(phase_error) + 23'($signed({1'b0, half(ki_c)}));
    assign integral_step = integral_sum >>> ki_c;
    assign kick_sum = 23'(phase_error) + 23'($signed({1'b0, half(kp_c)}));
    assign kick_step = kick_sum >>> kp_c;
    assign freq_sum = 23'(freq) + integral_step;
    assign kick = 20'(kick_step);
    assign kick_round = 1'b0;
  end

  assign freq_next = freq_sum > 23'sh7FFFF ? 20'sh7FFFF : freq_sum < -23'sh80000 ? -20'sh80000 : 20'(freq_sum);
  assign carrier_update = stage[CARRIER_STAGE];

endmodule
