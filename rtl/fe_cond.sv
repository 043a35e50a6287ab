// Input conditioner: DC removal, gain and rounding of each channel's samples.
// A sample is registered at the pins, then accepted or dropped, and an accepted
// sample reserves its ring slot and passes through the DC loop, the gain
// multiplier, rounding and the ring write register. The DC loop must close in
// one cycle for back-to-back samples of one channel, so the channel's
// accumulators and every term that does not depend on them are prepared a stage
// ahead, and the loop's own result is taken instead when the same channel
// follows. The input register and the restart flags run on the ungated clock:
// a sample never waits while the rest is stopped, and a channel that was
// inactive, even while the clock was stopped, starts from a zero accumulator.
module fe_cond #(
  parameter int N_CH = 6
) (
  input  logic                  clk_free,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tick,

  input  logic                  fe_valid,
  input  logic [2:0]            fe_tag,
  input  logic [23:0]           fe_data,
  output logic                  in_valid,
  output logic [2:0]            in_tag,

  input  logic [3:0]            dc_shift,
  input  logic [N_CH-1:0][9:0]  gain,
  input  logic [N_CH-1:0]       active,
  input  logic [N_CH-1:0]       clear_overflow,

  input  logic [N_CH-1:0]       ring_full,
  input  logic                  ring_hold,
  output logic [N_CH-1:0]       ring_alloc,
  output logic [N_CH-1:0]       ring_write,
  output logic [23:0]           ring_data,

  output logic [N_CH-1:0]       overflow,
  output logic                  busy
);

  // input register
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;

  // acceptance
  logic tag_ok;
  logic in_active;
  logic in_full;
  logic channel_on;
  logic accept;
  logic [N_CH-1:0] overflow_hit;
  logic follows;
  logic [N_CH-1:0] restart;
  logic signed [23:0] acc_i_stored;
  logic signed [23:0] acc_q_stored;
  logic [9:0] in_gain;
  logic signed [24:0] target_i;
  logic signed [24:0] target_q;
  logic [14:0] in_mask;

  // DC loop stage
  logic s1_valid;
  logic [2:0] s1_ch;
  logic signed [11:0] s1_i;
  logic signed [11:0] s1_q;
  logic [9:0] s1_gain;
  logic [3:0] s1_shift;
  logic [14:0] s1_mask;
  logic signed [24:0] s1_target_i;
  logic signed [24:0] s1_target_q;
  logic [14:0] s1_low_i;
  logic [14:0] s1_low_q;
  logic signed [23:0] s1_acc_i;
  logic signed [23:0] s1_acc_q;
  logic signed [23:0] acc_i [N_CH];
  logic signed [23:0] acc_q [N_CH];
  logic signed [23:0] acc_i_new;
  logic signed [23:0] acc_q_new;
  logic signed [12:0] d_i;
  logic signed [12:0] d_q;

  // gain stage
  logic s2_valid;
  logic [2:0] s2_ch;
  logic signed [12:0] s2_d_i;
  logic signed [12:0] s2_d_q;
  logic [9:0] s2_gain;

  // rounding stage
  logic s3_valid;
  logic [2:0] s3_ch;
  logic signed [22:0] s3_product_i;
  logic signed [22:0] s3_product_q;

  // A + ((X - A) >>> s) with X = x << 12, written as A + (X >>> s) - (A >>> s)
  // less one where the low s bits of X are below those of A. This leaves one
  // carry chain in the loop instead of two.
  function automatic logic signed [23:0] dc_update(
    input logic signed [23:0] acc,
    input logic signed [24:0] target_high,
    input logic [14:0] target_low,
    input logic [14:0] low_mask,
    input logic [3:0] shift
  );
    logic signed [24:0] acc_high;
    logic borrow;
    logic signed [24:0] sum;
    acc_high = 25'(acc) >>> shift;
    borrow = target_low < (acc[14:0] & low_mask);
    sum = 25'(acc) + target_high - acc_high - 25'(borrow);
    return sum[23:0];
  endfunction

  function automatic logic signed [11:0] round_sat(input logic signed [22:0] product);
    logic signed [14:0] rounded;
    rounded = 15'((24'(product) + 24'sd128) >>> 8);
    if (rounded > 15'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -15'sd2048) begin
      return -12'sd2048;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // Input register
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    in_tag <= fe_tag;
    in_i <= fe_data[11:0];
    in_q <= fe_data[23:12];
  end

  // Acceptance and ring slot
  always_comb begin
    in_active = 1'b0;
    in_full = 1'b0;
    in_gain = '0;
    acc_i_stored = '0;
    acc_q_stored = '0;
    for (int ch = 0; ch < N_CH; ch++) begin
      if (in_tag == 3'(ch)) begin
        in_active = active[ch];
        in_full = ring_full[ch];
        in_gain = gain[ch];
        acc_i_stored = restart[ch] ? '0 : acc_i[ch];
        acc_q_stored = restart[ch] ? '0 : acc_q[ch];
      end
    end
  end

  assign tag_ok = 4'(in_tag) < 4'(N_CH);
  assign channel_on = in_valid && tag_ok && in_active && !ring_hold;
  assign accept = channel_on && !in_full;
  assign follows = s1_valid && s1_ch == in_tag;

  always_comb begin
    for (int ch = 0; ch < N_CH; ch++) begin
      ring_alloc[ch] = accept && in_tag == 3'(ch);
      overflow_hit[ch] = channel_on && ring_full[ch] && in_tag == 3'(ch);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      overflow <= '0;
    end else begin
      s1_valid <= accept;
      overflow <= (overflow & ~clear_overflow) | overflow_hit;
    end
  end

  // A channel restarts after any time inactive, cleared by its first sample
  // taken in a cycle that the gated clock ends.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '1;
    end else begin
      restart <= ~active | (restart & ~(ring_alloc & {N_CH{tick}}));
    end
  end

  // DC loop terms that do not depend on the accumulator
  assign target_i = 25'(in_i) <<< 12;
  assign target_q = 25'(in_q) <<< 12;
  assign in_mask = ~(15'h7FFF << dc_shift);

  always_ff @(posedge clk) begin
    s1_ch <= in_tag;
    s1_i <= in_i;
    s1_q <= in_q;
    s1_gain <= in_gain;
    s1_shift <= dc_shift;
    s1_mask <= in_mask;
    s1_target_i <= target_i >>> dc_shift;
    s1_target_q <= target_q >>> dc_shift;
    s1_low_i <= target_i[14:0] & in_mask;
    s1_low_q <= target_q[14:0] & in_mask;
    s1_acc_i <= follows ? acc_i_new : acc_i_stored;
    s1_acc_q <= follows ? acc_q_new : acc_q_stored;
  end

  // DC loop
  assign d_i = 13'(s1_i) - 13'(s1_acc_i >>> 12);
  assign d_q = 13'(s1_q) - 13'(s1_acc_q >>> 12);
  assign acc_i_new = dc_update(s1_acc_i, s1_target_i, s1_low_i, s1_mask, s1_shift);
  assign acc_q_new = dc_update(s1_acc_q, s1_target_q, s1_low_q, s1_mask, s1_shift);

  // A channel's accumulators load only with its own samples, so each pair has
  // a clock that ticks only then.
  logic [N_CH-1:0] acc_clk;

  for (genvar ch = 0; ch < N_CH; ch++) begin : g_acc
    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (s1_valid && s1_ch == 3'(ch)),
      .test_enable (scan_en),
      .gclk        (acc_clk[ch])
    );

    always_ff @(posedge acc_clk[ch] or negedge rst_n) begin
      if (!rst_n) begin
        acc_i[ch] <= '0;
        acc_q[ch] <= '0;
      end else begin
        acc_i[ch] <= acc_i_new;
        acc_q[ch] <= acc_q_new;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !ring_hold;
      s3_valid <= s2_valid && !ring_hold;
    end
  end

  always_ff @(posedge clk) begin
    s2_ch <= s1_ch;
    s2_d_i <= d_i;
    s2_d_q <= d_q;
    s2_gain <= s1_gain;
  end

  // Gain
  always_ff @(posedge clk) begin
    s3_ch <= s2_ch;
    s3_product_i <= s2_d_i * $signed({1'b0, s2_gain});
    s3_product_q <= s2_d_q * $signed({1'b0, s2_gain});
  end

  // Rounding and ring write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
    end else begin
      for (int ch = 0; ch < N_CH; ch++) begin
        ring_write[ch] <= s3_valid && !ring_hold && s3_ch == 3'(ch);
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_data <= {round_sat(s3_product_q), round_sat(s3_product_i)};
  end

  assign busy = s1_valid || s2_valid || s3_valid || |ring_write;

endmodule
