// Ring reads, cubic interpolator, Gardner detector and timing loop.
// At the symbol start we step the fraction twice by the timing step W and read
// the one to three new samples that the two outputs need, one a cycle. Each
// output's window is completed from the read data as it arrives and goes
// through the Horner steps, y[2n] two cycles ahead of y[2n+1]. The Gardner
// detector and loop filter turn y[2n] into the next W in stage 11, so the
// first symbol to use it is n + 3 at N_MULT = 12 and n + 4 at 16.
module interp #(
  parameter int N_MULT = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [19:0]                 stage,
  input  logic                        front_swap,
  input  logic [2:0]                  channel,
  input  logic [3:0]                  kp_t,
  input  logic [3:0]                  ki_t,
  input  logic                        ring_lost,
  input  logic [N_MULT/2-1:0][8:0]    ring_fill,
  input  logic [N_MULT/2-1:0][23:0]   ring_rd_data,
  input  logic [192:0]                shadow,
  output logic [192:0]                working,
  output logic                        ring_rd_en,
  output logic                        read_fault,
  output logic signed [11:0]          y_i,
  output logic signed [11:0]          y_q
);

  localparam int SLOT = 48 / N_MULT;

  // Only 12 and 16 have a schedule. The missing module also stops a
  // simulator that takes $error as a warning.
  if (N_MULT != 12 && N_MULT != 16) begin : g_unsupported
    $error("interp: N_MULT must be 12 or 16");
    n_mult_is_12_or_16 u_stop ();
  end

  // Context
  logic [15:0]        frac;
  logic [3:0][23:0]   window;
  logic [23:0]        y_even;
  logic [23:0]        y_odd;
  logic signed [23:0] acc;
  logic signed [8:0]  step;

  assign working = {step, acc, y_odd, y_even, window, frac};

  // Fraction steps
  // The first symbol after a swap steps from the shadow's fraction and W.
  logic [15:0]       frac_now;
  logic signed [8:0] step_now;
  logic [17:0]       sum_even;
  logic [17:0]       sum_odd;
  logic [1:0]        adv_even;
  logic [1:0]        adv_odd;

  assign frac_now = front_swap ? shadow[15:0] : frac;
  assign step_now = front_swap ? shadow[192:184] : step;
  assign sum_even = {2'b00, frac_now} + 18'h10000 + 18'(step_now);
  assign adv_even = sum_even[17:16];
  assign sum_odd = {2'b00, sum_even[15:0]} + 18'h10000 + 18'(step_now);
  assign adv_odd = sum_odd[17:16];

  logic [1:0] adv_even_start;
  logic [1:0] adv_odd_start;
  logic [9:0] mu_even_start;
  logic [9:0] mu_odd_start;
  logic [1:0] adv_even_late;
  logic [1:0] adv_odd_late;
  logic [9:0] mu_odd_late;
  logic [1:0] adv_even_now;
  logic [9:0] mu_even_now;

  // Ring reads
  // A read that would pass the write pointer is dropped; readiness rules that
  // out in a visit, and it protects the pointer when the front end resets.
  // A read after the ring was cleared or emptied under the visit is dropped
  // too, so that it consumes none of the new samples. A symbol that lost a
  // read is taken out of the pipeline by the scheduler in stage 5. Only the
  // symbol's own read cycles count, which at 16 excludes the fourth: it is
  // the next symbol's first read.
  logic [2:0] reads_left;
  logic [2:0] reads_total;
  logic [8:0] fill;
  logic       read_allowed;
  logic       read_wanted;
  logic       read_issued;
  logic [3:0] read_faults;

  assign reads_total = 3'(adv_even) + 3'(adv_odd);
  assign fill = ring_fill[channel];
  assign read_allowed = fill > 9'(ring_rd_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
      read_wanted <= 1'b0;
      read_issued <= 1'b0;
      read_faults <= '0;
    end else begin
      if (stage[0]) begin
        reads_left <= reads_total == 3'd0 ? 3'd0 : reads_total - 3'd1;
        read_wanted <= reads_total != 3'd0;
        read_issued <= reads_total != 3'd0 && read_allowed;
      end else if (reads_left != 3'd0) begin
        reads_left <= reads_left - 3'd1;
        read_wanted <= 1'b1;
        read_issued <= read_allowed;
      end else begin
        read_wanted <= 1'b0;
        read_issued <= 1'b0;
      end
      read_faults <= {read_faults[2:0], read_wanted && !ring_rd_en};
    end
  end

  assign ring_rd_en = read_issued && !ring_lost;
  assign read_fault = stage[5] && read_faults[3 -: SLOT] != '0;

  // Read data capture
  // The late copies are taken as the next symbol starts, which at 16 is
  // before the even window is formed, so that window then reads them.
  logic [23:0] bus;
  logic [23:0] data0;
  logic [23:0] data1;
  logic [23:0] data2;

  assign bus = ring_rd_data[channel];

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      adv_even_start <= adv_even;
      adv_odd_start <= adv_odd;
      mu_even_start <= sum_even[15:6];
      mu_odd_start <= sum_odd[15:6];
    end
    if (stage[SLOT]) begin
      adv_even_late <= adv_even_start;
      adv_odd_late <= adv_odd_start;
      mu_odd_late <= mu_odd_start;
    end
    if (stage[3]) begin
      data0 <= bus;
    end
    if (stage[4]) begin
      data1 <= bus;
    end
    if (stage[5]) begin
      data2 <= bus;
    end
  end

  if (N_MULT == 12) begin : g_even_start
    assign adv_even_now = adv_even_start;
    assign mu_even_now = mu_even_start;
  end else begin : g_even_late
    logic [9:0] mu_even_late;

    always_ff @(posedge clk) begin
      if (stage[SLOT]) begin
        mu_even_late <= mu_even_start;
      end
    end

    assign adv_even_now = adv_even_late;
    assign mu_even_now = mu_even_late;
  end

  // Windows
  // The even output takes up to two samples, the second still on the read
  // bus. The odd output takes up to two more, after those of the even one.
  logic [3:0][23:0] window_even;
  logic [3:0][23:0] window_odd;
  logic [23:0]      next_a;
  logic [23:0]      next_b;

  always_comb begin
    case (adv_even_now)
      2'd0: window_even = window;
      2'd1: window_even = {data0, window[3], window[2], window[1]};
      default: window_even = {bus, data0, window[3], window[2]};
    endcase

    case (adv_even_late)
      2'd0: begin
        next_a = data0;
        next_b = data1;
      end
      2'd1: begin
        next_a = data1;
        next_b = data2;
      end
      default: begin
        next_a = data2;
        next_b = bus;
      end
    endcase

    case (adv_odd_late)
      2'd0: window_odd = window;
      2'd1: window_odd = {next_a, window[3], window[2], window[1]};
      default: window_odd = {next_b, next_a, window[3], window[2]};
    endcase
  end

  // Horner pipeline and Gardner products
  // At 12 one multiplier per rail takes step 1 of an output in one cycle and
  // step 2 in the next, and a second one step 3. At 16 the outputs come every
  // one or two cycles, so steps 1 and 2 each have their own. One more
  // multiplier forms the two halves of the Gardner term, y[2n-1] y[2n-2] as
  // soon as y[2n-1] is in y_odd (stage 6, or 7 at 16) and y[2n-1] y[2n] in
  // stage 8.
  logic [3:0][23:0] window_in;
  logic [9:0]       mu_in;
  logic [9:0]       mu_coef;
  logic [9:0]       mu_first;
  logic [9:0]       mu_second;
  logic             first_step;
  logic             gardner_early;
  logic signed [11:0] y_next [2];
  logic signed [23:0] gardner_next [2];
  logic signed [23:0] gardner_early_i;
  logic signed [23:0] gardner_early_q;
  logic signed [23:0] gardner_late_i;
  logic signed [23:0] gardner_late_q;

  assign window_in = stage[6] ? window_odd : window_even;
  assign mu_in = stage[6] ? mu_odd_late : mu_even_now;

  always_ff @(posedge clk) begin
    mu_coef <= mu_in;
    mu_first <= mu_coef;
    mu_second <= mu_first;
    gardner_early <= stage[9 - SLOT];
  end

  if (N_MULT == 12) begin : g_step_select
    always_ff @(posedge clk) begin
      first_step <= stage[4] || stage[6];
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [11:0] w0;
    logic signed [11:0] w1;
    logic signed [11:0] w2;
    logic signed [11:0] w3;
    logic signed [14:0] c3;
    logic signed [15:0] c2;
    logic signed [12:0] c1;
    logic signed [14:0] c3_reg;
    logic signed [15:0] c2_reg;
    logic signed [12:0] c1_reg;
    logic signed [12:0] c1_first;
    logic signed [11:0] w1_reg;
    logic signed [11:0] w1_first;
    logic signed [11:0] w1_second;
    logic signed [16:0] horner;
    logic signed [27:0] outer_product;
    logic signed [11:0] gardner_factor;
    logic signed [16:0] h3;
    logic signed [15:0] rounded;

    assign w0 = window_in[0][12*rail +: 12];
    assign w1 = window_in[1][12*rail +: 12];
    assign w2 = window_in[2][12*rail +: 12];
    assign w3 = window_in[3][12*rail +: 12];

    // Coefficients, twice the cubic's
    assign c3 = 15'(w3) - 15'(w0) + 15'(3) * (15'(w1) - 15'(w2));
    assign c2 = 16'(2) * 16'(w0) - 16'(5) * 16'(w1) + 16'(4) * 16'(w2) - 16'(w3);
    assign c1 = 13'(w2) - 13'(w0);

    always_ff @(posedge clk) begin
      c3_reg <= c3;
      c2_reg <= c2;
      c1_reg <= c1;
      c1_first <= c1_reg;
      w1_reg <= w1;
      w1_first <= w1_reg;
      w1_second <= w1_first;
    end

    // Steps 1 and 2
    if (N_MULT == 12) begin : g_shared
      logic signed [16:0] inner;
      logic signed [16:0] inner_addend;
      logic signed [10:0] inner_mu;
      logic signed [27:0] inner_product;

      assign inner = first_step ? 17'(c3_reg) : horner;
      assign inner_mu = $signed({1'b0, first_step ? mu_coef : mu_first});
      assign inner_addend = first_step ? 17'(c2_reg) : 17'(c1_first);
      assign inner_product = inner * inner_mu;

      always_ff @(posedge clk) begin
        horner <= 17'(inner_product >>> 10) + inner_addend;
      end
    end else begin : g_split
      logic signed [27:0] first_product;
      logic signed [16:0] horner_first;
      logic signed [27:0] second_product;

      assign first_product = 17'(c3_reg) * $signed({1'b0, mu_coef});
      assign second_product = horner_first * $signed({1'b0, mu_first});

      always_ff @(posedge clk) begin
        horner_first <= 17'(first_product >>> 10) + 17'(c2_reg);
        horner <= 17'(second_product >>> 10) + 17'(c1_first);
      end
    end

    // Step 3
    assign outer_product = horner * $signed({1'b0, mu_second});

    // The rounding constant rides on the low bit of 2 w1
    assign h3 = 17'(outer_product >>> 10) + 17'($signed({w1_second, 1'b1}));
    assign rounded = 16'(h3 >>> 1);
    assign y_next[rail] = rounded > 16'sd2047 ? 12'sd2047 : rounded < -16'sd2048 ? -12'sd2048 : 12'(rounded);

    // Gardner term halves
    assign gardner_factor = gardner_early ? $signed(y_even[12*rail +: 12]) : (rail == 0 ? y_i : y_q);
    assign gardner_next[rail] = $signed(y_odd[12*rail +: 12]) * gardner_factor;
  end

  always_ff @(posedge clk) begin
    y_i <= y_next[0];
    y_q <= y_next[1];
    if (gardner_early) begin
      gardner_early_i <= gardner_next[0];
      gardner_early_q <= gardner_next[1];
    end
    gardner_late_i <= gardner_next[0];
    gardner_late_q <= gardner_next[1];
  end

  // Gardner detector
  logic signed [25:0] error_t;
  logic signed [15:0] error_s;
  logic signed [15:0] error_s_reg;
  logic signed [30:0] error_scaled;
  logic signed [31:0] acc_sum;
  logic signed [23:0] acc_next;
  logic signed [8:0]  acc_shifted;
  logic signed [15:0] error_shifted;
  logic signed [24:0] step_sum;
  logic signed [8:0]  step_next;

  assign error_t = 26'(gardner_early_i) - 26'(gardner_late_i) + 26'(gardner_early_q) - 26'(gardner_late_q);
  assign error_s = 16'(error_t >>> 10);

  // Timing loop filter
  // The integrator holds the timing frequency with 15 fraction bits, and KI_T
  // scales the error before it is summed, so a new KI_T leaves the frequency
  // in place. The shift sits between two carry chains, so the integrator takes
  // the registered error in stage 10 and W follows from it in stage 11, the
  // last cycle before symbol n + 3 starts and before a swap.
  assign error_scaled = 31'(error_s_reg) <<< (4'd15 - ki_t);
  assign acc_sum = 32'(acc) + 32'(error_scaled);
  assign acc_next = acc_sum > 32'sh7FFFFF ? 24'sh7FFFFF : acc_sum < -32'sh800000 ? -24'sh800000 : 24'(acc_sum);
  assign acc_shifted = 9'(acc >>> 15);
  assign error_shifted = error_s_reg >>> kp_t;
  assign step_sum = 25'(acc_shifted) + 25'(error_shifted);
  assign step_next = step_sum > 25'sd160 ? 9'sd160 : step_sum < -25'sd160 ? -9'sd160 : 9'(step_sum);

  // Context registers
  always_ff @(posedge clk) begin
    if (stage[0]) begin
      frac <= sum_odd[15:0];
    end else if (front_swap) begin
      frac <= shadow[15:0];
    end

    if (front_swap) begin
      {step, acc, y_odd, y_even, window} <= shadow[192:16];
    end else begin
      if (stage[4]) begin
        window <= window_even;
      end
      if (stage[6]) begin
        window <= window_odd;
      end
      if (stage[8]) begin
        y_even <= {y_q, y_i};
      end
      if (stage[9]) begin
        error_s_reg <= error_s;
      end
      if (stage[9]) begin
        y_odd <= {y_next[1], y_next[0]};
      end
      if (stage[10]) begin
        acc <= acc_next;
      end
      if (stage[11]) begin
        step <= step_next;
      end
    end
  end

endmodule
