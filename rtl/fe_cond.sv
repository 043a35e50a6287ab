// Input conditioner: DC removal, gain and rounding of each channel's samples.
// A sample is registered at the pins, accepted or dropped in the next stage,
// where an accepted sample also reserves its ring slot, and then passes
// through the DC loop, the gain multiplier and the ring write register. The DC
// accumulators are updated in one stage, so back-to-back samples of one
// channel see each other's updates. A channel's accumulators are held at zero
// while the channel is not active, so that it restarts from its initial state.
module fe_cond #(
  parameter int N_CH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fe_valid,
  input  logic [2:0]            fe_tag,
  input  logic [23:0]           fe_data,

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
  logic in_valid;
  logic [2:0] in_tag;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;

  // acceptance
  logic tag_ok;
  logic in_active;
  logic in_full;
  logic channel_on;
  logic accept;
  logic [N_CH-1:0] overflow_hit;

  // DC loop stage
  logic s1_valid;
  logic [2:0] s1_ch;
  logic signed [11:0] s1_i;
  logic signed [11:0] s1_q;
  logic signed [23:0] acc_i [N_CH];
  logic signed [23:0] acc_q [N_CH];
  logic signed [23:0] acc_i_old;
  logic signed [23:0] acc_q_old;
  logic signed [23:0] acc_i_new;
  logic signed [23:0] acc_q_new;
  logic signed [12:0] d_i;
  logic signed [12:0] d_q;
  logic [9:0] s1_gain;

  // gain stage
  logic s2_valid;
  logic [2:0] s2_ch;
  logic signed [12:0] s2_d_i;
  logic signed [12:0] s2_d_q;
  logic [9:0] s2_gain;
  logic signed [11:0] out_i;
  logic signed [11:0] out_q;

  function automatic logic signed [23:0] dc_update(
    input logic signed [23:0] acc,
    input logic signed [11:0] x,
    input logic [3:0] shift
  );
    logic signed [24:0] target;
    logic signed [24:0] step;
    logic signed [24:0] sum;
    target = 25'(x) <<< 12;
    step = (target - 25'(acc)) >>> shift;
    sum = 25'(acc) + step;
    // Only a shift of 0 reaches bit 24, where the sum is x << 12 again.
    return sum[23:0];
  endfunction

  function automatic logic signed [11:0] scale(
    input logic signed [12:0] d,
    input logic [9:0] g
  );
    logic signed [23:0] product;
    logic signed [15:0] rounded;
    product = d * $signed({1'b0, g});
    rounded = 16'((product + 24'sd128) >>> 8);
    if (rounded > 16'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -16'sd2048) begin
      return -12'sd2048;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= fe_tag;
    in_i <= fe_data[11:0];
    in_q <= fe_data[23:12];
  end

  // Acceptance and ring slot
  always_comb begin
    in_active = 1'b0;
    in_full = 1'b0;
    for (int ch = 0; ch < N_CH; ch++) begin
      if (in_tag == 3'(ch)) begin
        in_active = active[ch];
        in_full = ring_full[ch];
      end
    end
  end

  assign tag_ok = in_tag < 3'(N_CH);
  assign channel_on = in_valid && tag_ok && in_active && !ring_hold;
  assign accept = channel_on && !in_full;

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

  always_ff @(posedge clk) begin
    s1_ch <= in_tag;
    s1_i <= in_i;
    s1_q <= in_q;
  end

  // DC loop
  always_comb begin
    acc_i_old = '0;
    acc_q_old = '0;
    s1_gain = '0;
    for (int ch = 0; ch < N_CH; ch++) begin
      if (s1_ch == 3'(ch)) begin
        acc_i_old = acc_i[ch];
        acc_q_old = acc_q[ch];
        s1_gain = gain[ch];
      end
    end
  end

  assign d_i = 13'(s1_i) - 13'(acc_i_old >>> 12);
  assign d_q = 13'(s1_q) - 13'(acc_q_old >>> 12);
  assign acc_i_new = dc_update(acc_i_old, s1_i, dc_shift);
  assign acc_q_new = dc_update(acc_q_old, s1_q, dc_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < N_CH; ch++) begin
        acc_i[ch] <= '0;
        acc_q[ch] <= '0;
      end
    end else begin
      for (int ch = 0; ch < N_CH; ch++) begin
        if (!active[ch]) begin
          acc_i[ch] <= '0;
          acc_q[ch] <= '0;
        end else if (s1_valid && s1_ch == 3'(ch)) begin
          acc_i[ch] <= acc_i_new;
          acc_q[ch] <= acc_q_new;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !ring_hold;
    end
  end

  always_ff @(posedge clk) begin
    s2_ch <= s1_ch;
    s2_d_i <= d_i;
    s2_d_q <= d_q;
    s2_gain <= s1_gain;
  end

  // Gain and rounding
  assign out_i = scale(s2_d_i, s2_gain);
  assign out_q = scale(s2_d_q, s2_gain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
    end else begin
      for (int ch = 0; ch < N_CH; ch++) begin
        ring_write[ch] <= s2_valid && !ring_hold && s2_ch == 3'(ch);
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_data <= {out_q, out_i};
  end

  assign busy = s1_valid || s2_valid || |ring_write;

endmodule
