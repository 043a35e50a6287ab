// Decision-feedback taps, slicer and soft-symbol quantizer.
// Taps b2..b8 are multiplied with the older decisions in the product cycles
// of the FFE, two at a time with four-cycle slots and three, two and two with
// three-cycle slots, and subtracted from the rounded FFE output. The b1 term
// of the decision just before is the one-cycle loop: its odd multiples are
// ready in registers, so the slicer cycle holds an 8:1 mux, a negation, a
// three-input add and the slicer. Decisions are kept as 5-bit a, which is odd
// but for the zero history of the initial context.
module dfe #(
  parameter int N_MULT = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [19:0]         stage,
  input  logic                back_swap,
  input  logic                qam256,
  input  logic [319:0]        taps_shadow,
  input  logic [79:0]         decisions_shadow,
  output logic [319:0]        taps_context,
  output logic [79:0]         decisions_context,
  input  logic signed [31:0]  acc_i,
  input  logic signed [31:0]  acc_q,
  output logic [N_MULT/4-2:0][39:0] update_taps,
  output logic [N_MULT/4-2:0][9:0]  update_decisions,
  input  logic [N_MULT/4-2:0][39:0] update_next,
  output logic [9:0]          decision,
  output logic                error_i_positive,
  output logic                error_q_positive,
  output logic signed [15:0]  slicer_i,
  output logic signed [15:0]  slicer_q,
  output logic                sym_push,
  output logic [9:0]          soft_i,
  output logic [9:0]          soft_q
);

  // Multiplier units of the feedback sum, one fewer than the FFE's, and the
  // product cycles, which are as many as the slot's
  localparam int UNITS = N_MULT / 4 - 1;
  localparam int SLOT = 48 / N_MULT;
  localparam int GROUPS = SLOT;
  // Stages of the first product, of the b1 multiples and of the history shift
  localparam int FIRST = 13 - GROUPS;
  localparam int MULTIPLE_STAGE = N_MULT == 16 ? 13 : 12;
  localparam int HISTORY_STAGE = N_MULT == 16 ? 13 : 12;

  if (N_MULT != 12 && N_MULT != 16) begin : g_n_mult_check
    $error("dfe: N_MULT is %0d, but only 12 and 16 are supported", N_MULT);
  end

  // Taps b1..b8 {Q, I} of 20 bits, used by their upper 16, decision a(n-1)
  // and the history a(n-2)..a(n-10)
  // The history takes a(n-1) in stage HISTORY_STAGE of symbol n rather than
  // when it is made, so symbol n finds the same history whether or not
  // symbol n-1 was in the same visit.
  logic [7:0][39:0] taps;
  logic [8:0][9:0] history;

  assign taps_context = taps;
  assign decisions_context = {history[6:0], decision};

  // Feedback sum of b2..b8
  logic [1:0] cycle;
  logic [1:0] cycle_next;
  logic [UNITS-1:0][39:0] tap_operand;
  logic [UNITS-1:0][9:0]  decision_operand;

  always_comb begin
    cycle_next = 2'd0;
    for (int c = GROUPS - 1; c > 0; c--) begin
      if (stage[FIRST + c - 1]) begin
        cycle_next = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle_next;
  end

  if (N_MULT == 12) begin : g_four_cycles
    always_comb begin
      case (cycle)
        2'd0: begin
          tap_operand = {taps[2], taps[1]};
          decision_operand = {history[1], history[0]};
        end
        2'd1: begin
          tap_operand = {taps[4], taps[3]};
          decision_operand = {history[3], history[2]};
        end
        2'd2: begin
          tap_operand = {taps[6], taps[5]};
          decision_operand = {history[5], history[4]};
        end
        default: begin
          tap_operand = {40'd0, taps[7]};
          decision_operand = {10'd0, history[6]};
        end
      endcase
    end
  end else begin : g_three_cycles
    // a(n-1) is made at the end of stage 12, so the history takes it in stage
    // 13, and the shift of symbol n-1 comes after this symbol's first product
    // cycle. In that cycle a(n-2) is still in the decision register, unless
    // the symbol is the first of its visit, whose history already holds it.
    // The third unit works in stage 10 alone, and a zero decision clears its
    // products in the other two.
    logic follows;

    always_ff @(posedge clk) begin
      follows <= stage[12];
    end

    always_comb begin
      case (cycle)
        2'd0: begin
          tap_operand = {taps[3], taps[2], taps[1]};
          decision_operand = follows ? {history[1], history[0], decision} : history[2:0];
        end
        2'd1: begin
          tap_operand = {taps[3], taps[5], taps[4]};
          decision_operand = {10'd0, history[4], history[3]};
        end
        default: begin
          tap_operand = {taps[3], taps[7], taps[6]};
          decision_operand = {10'd0, history[6], history[5]};
        end
      endcase
    end
  end

  logic signed [20:0] product_ii [UNITS];
  logic signed [20:0] product_qq [UNITS];
  logic signed [20:0] product_iq [UNITS];
  logic signed [20:0] product_qi [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic signed [4:0]  a_i;
    logic signed [4:0]  a_q;

    assign b_i = tap_operand[u][19:4];
    assign b_q = tap_operand[u][39:24];
    assign a_i = decision_operand[u][4:0];
    assign a_q = decision_operand[u][9:5];

    always_ff @(posedge clk) begin
      product_ii[u] <= b_i * a_i;
      product_qq[u] <= b_q * a_q;
      product_iq[u] <= b_i * a_q;
      product_qi[u] <= b_q * a_i;
    end
  end

  logic signed [23:0] feedback_i;
  logic signed [23:0] feedback_q;

  if (N_MULT == 12) begin : g_start_row
    // The running sum, or zero in the first product cycle, enters the adder
    // tree as one more row, so each rail has one tree.
    logic signed [23:0] feedback_next_i;
    logic signed [23:0] feedback_next_q;

    always_comb begin
      feedback_next_i = stage[FIRST + 1] ? 24'sd0 : feedback_i;
      feedback_next_q = stage[FIRST + 1] ? 24'sd0 : feedback_q;
      for (int u = 0; u < UNITS; u++) begin
        feedback_next_i = feedback_next_i + 24'(product_ii[u]) - 24'(product_qq[u]);
        feedback_next_q = feedback_next_q + 24'(product_iq[u]) + 24'(product_qi[u]);
      end
    end

    always_ff @(posedge clk) begin
      if (|stage[13:FIRST + 1]) begin
        feedback_i <= feedback_next_i;
        feedback_q <= feedback_next_q;
      end
    end
  end else begin : g_sum_apart
    logic signed [23:0] first_i;
    logic signed [23:0] first_q;
    logic signed [23:0] more_i;
    logic signed [23:0] more_q;

    always_comb begin
      first_i = '0;
      first_q = '0;
      more_i = feedback_i;
      more_q = feedback_q;
      for (int u = 0; u < UNITS; u++) begin
        first_i = first_i + 24'(product_ii[u]) - 24'(product_qq[u]);
        first_q = first_q + 24'(product_iq[u]) + 24'(product_qi[u]);
        more_i = more_i + 24'(product_ii[u]) - 24'(product_qq[u]);
        more_q = more_q + 24'(product_iq[u]) + 24'(product_qi[u]);
      end
    end

    always_ff @(posedge clk) begin
      if (stage[FIRST + 1]) begin
        feedback_i <= first_i;
        feedback_q <= first_q;
      end else if (|stage[13:FIRST + 2]) begin
        feedback_i <= more_i;
        feedback_q <= more_q;
      end
    end
  end

  // Odd multiples of b1
  logic signed [15:0] b1_i;
  logic signed [15:0] b1_q;
  logic signed [7:0][19:0] multiple_i;
  logic signed [7:0][19:0] multiple_q;

  assign b1_i = taps[0][19:4];
  assign b1_q = taps[0][39:24];

  logic multiple_clk;

  clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (stage[MULTIPLE_STAGE]),
    .test_enable (scan_en),
    .gclk        (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    for (int k = 0; k < 8; k++) begin
      multiple_i[k] <= 20'(b1_i) * 20'(2 * k + 1);
      multiple_q[k] <= 20'(b1_q) * 20'(2 * k + 1);
    end
  end

  // Rounded FFE output less the later taps
  logic signed [20:0] ffe_i;
  logic signed [20:0] ffe_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [25:0] partial_i;
  logic signed [25:0] partial_q;

  assign ffe_i = 21'(acc_i >>> 11);
  assign ffe_q = 21'(acc_q >>> 11);
  assign y_i = ffe_i > 21'sd32767 ? 16'sd32767 : ffe_i < -21'sd32768 ? -16'sd32768 : 16'(ffe_i);
  assign y_q = ffe_q > 21'sd32767 ? 16'sd32767 : ffe_q < -21'sd32768 ? -16'sd32768 : 16'(ffe_q);

  always_ff @(posedge clk) begin
    if (stage[14]) begin
      partial_i <= (qam256 ? 26'(y_i) <<< 5 : 26'(y_i) <<< 4) - 26'(feedback_i);
      partial_q <= (qam256 ? 26'(y_q) <<< 5 : 26'(y_q) <<< 4) - 26'(feedback_q);
    end
  end

  // Slicer
  // The loop keeps a(n-1) as its sign and the one-hot index u of |a| = 2u + 1,
  // all zero for the zero history. Each b1 term is then an AND-OR choice of a
  // multiple, inverted when it is to be negated, with the ones of the two's
  // complements as carries into the sum. The decision needs only S >>> 14,
  // whatever G is, and the error is positive when bit 13 of S is set unless
  // the level was clamped.
  logic [1:0]      last_negative;
  logic [1:0][7:0] last_select;

  function automatic logic [19:0] pick(
    input logic [7:0][19:0] multiple,
    input logic [7:0]       select
  );
    logic [19:0] chosen;
    chosen = '0;
    for (int k = 0; k < 8; k++) begin
      chosen = chosen | (multiple[k] & {20{select[k]}});
    end
    return chosen;
  endfunction

  function automatic logic [7:0] one_hot(input logic [2:0] index);
    return 8'b1 << index;
  endfunction

  // {error positive, a, negative, select}
  function automatic logic [14:0] slice(
    input logic signed [25:0] sum,
    input logic               wide
  );
    logic       clamped;
    logic       negative;
    logic [3:0] level;
    logic [2:0] index;
    logic       positive;
    clamped = wide ? !(&sum[25:17] || !(|sum[25:17])) : !(&sum[25:16] || !(|sum[25:16]));
    if (clamped) begin
      negative = sum[25];
      index = wide ? 3'd7 : 3'd3;
      level = wide ? {sum[25], {3{!sum[25]}}} : {sum[25], sum[25], {2{!sum[25]}}};
      positive = !sum[25];
    end else begin
      negative = wide ? sum[17] : sum[16];
      index = wide ? sum[16:14] ^ {3{sum[17]}} : {1'b0, sum[15:14] ^ {2{sum[16]}}};
      level = wide ? sum[17:14] : {sum[16], sum[16:14]};
      positive = sum[13];
    end
    return {positive, level, 1'b1, negative, one_hot(index)};
  endfunction

  logic [19:0] term_ii;
  logic [19:0] term_qq;
  logic [19:0] term_iq;
  logic [19:0] term_qi;
  logic signed [25:0] slicer_sum_i;
  logic signed [25:0] slicer_sum_q;
  logic [14:0] sliced_i;
  logic [14:0] sliced_q;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  // S_I = P_I - b1I aI + b1Q aQ, S_Q = P_Q - b1I aQ - b1Q aI
  assign term_ii = pick(multiple_i, last_select[0]) ^ {20{!last_negative[0]}};
  assign term_qq = pick(multiple_q, last_select[1]) ^ {20{last_negative[1]}};
  assign term_iq = pick(multiple_i, last_select[1]) ^ {20{!last_negative[1]}};
  assign term_qi = pick(multiple_q, last_select[0]) ^ {20{!last_negative[0]}};
  assign slicer_sum_i = partial_i + 26'($signed(term_ii)) + 26'($signed(term_qq))
                      + 26'(!last_negative[0]) + 26'(last_negative[1]);
  assign slicer_sum_q = partial_q + 26'($signed(term_iq)) + 26'($signed(term_qi))
                      + 26'(!last_negative[1]) + 26'(!last_negative[0]);
  assign sliced_i = slice(slicer_sum_i, qam256);
  assign sliced_q = slice(slicer_sum_q, qam256);

  // Slicer input and soft symbol
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic signed [17:0] coarse_i;
  logic signed [17:0] coarse_q;

  assign scaled_i = qam256 ? 22'(sum_i >>> 5) : 22'(sum_i >>> 4);
  assign scaled_q = qam256 ? 22'(sum_q >>> 5) : 22'(sum_q >>> 4);
  assign slicer_i = scaled_i > 22'sd32767 ? 16'sd32767 : scaled_i < -22'sd32768 ? -16'sd32768 : 16'(scaled_i);
  assign slicer_q = scaled_q > 22'sd32767 ? 16'sd32767 : scaled_q < -22'sd32768 ? -16'sd32768 : 16'(scaled_q);

  // sat(s >>> (G - 5), 10) equals sat(S >>> 8, 10) for both grids
  assign coarse_i = 18'(sum_i >>> 8);
  assign coarse_q = 18'(sum_q >>> 8);

  always_ff @(posedge clk) begin
    if (stage[15]) begin
      sum_i <= slicer_sum_i;
      sum_q <= slicer_sum_q;
    end
    if (stage[16]) begin
      soft_i <= coarse_i > 18'sd511 ? 10'h1FF : coarse_i < -18'sd512 ? 10'h200 : 10'(coarse_i);
      soft_q <= coarse_q > 18'sd511 ? 10'h1FF : coarse_q < -18'sd512 ? 10'h200 : 10'(coarse_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_push <= 1'b0;
    end else begin
      sym_push <= stage[16];
    end
  end

  // Tap update operands
  // A group a cycle from stage UPDATE on, in the order b2 .. b8, b1: pairs
  // from stage 16 with four-cycle slots, and three, three and two taps from
  // stage 17 with three, because symbol n+2 takes the b1 multiples in
  // symbol n's stage 19. From stage 17 on, the history has moved on by a(n)
  // if symbol n+1 exists.
  localparam int UPDATE = N_MULT == 16 ? 17 : 16;

  logic [1:0] update_cycle;
  logic       update_follower;
  logic       update_write;

  always_ff @(posedge clk) begin
    update_cycle <= 2'd0;
    for (int k = GROUPS - 1; k > 0; k--) begin
      if (stage[UPDATE + k - 1]) begin
        update_cycle <= 2'(k);
      end
    end
    update_follower <= |stage[UPDATE + GROUPS - 2 - SLOT:UPDATE - 1 - SLOT];
    update_write <= |stage[UPDATE + GROUPS - 2:UPDATE - 1];
  end

  if (N_MULT == 12) begin : g_four_updates
    always_comb begin
      case (update_cycle)
        2'd0: begin
          update_taps = {taps[2], taps[1]};
          update_decisions = {history[2], history[1]};
        end
        2'd1: begin
          update_taps = {taps[4], taps[3]};
          update_decisions = update_follower ? {history[5], history[4]} : {history[4], history[3]};
        end
        2'd2: begin
          update_taps = {taps[6], taps[5]};
          update_decisions = update_follower ? {history[7], history[6]} : {history[6], history[5]};
        end
        default: begin
          update_taps = {taps[0], taps[7]};
          update_decisions = update_follower ? {history[1], history[8]} : {history[0], history[7]};
        end
      endcase
    end
  end else begin : g_three_updates
    always_comb begin
      case (update_cycle)
        2'd0: begin
          update_taps = {taps[3], taps[2], taps[1]};
          update_decisions = update_follower ? history[4:2] : history[3:1];
        end
        2'd1: begin
          update_taps = {taps[6], taps[5], taps[4]};
          update_decisions = update_follower ? history[7:5] : history[6:4];
        end
        default: begin
          update_taps = {taps[6], taps[0], taps[7]};
          update_decisions = update_follower ? {10'd0, history[1], history[8]} : {10'd0, history[0], history[7]};
        end
      endcase
    end
  end

  // Context registers
  // The taps load a group at a time once a symbol and the history once a
  // symbol, so each group and the history have a clock that ticks only then.
  // Behind a gate the condition that opened it picks the input.
  logic              history_clk;
  logic [GROUPS-1:0] pair_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (back_swap || stage[HISTORY_STAGE]),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (back_swap) begin
      history[6:0] <= decisions_shadow[79:10];
    end else begin
      history <= {history[7:0], decision};
    end
  end

  // Group k takes b(Uk+2) onwards, U taps but for the last, of which b9 is
  // b1. With two units the groups are pairs.
  for (genvar k = 0; k < GROUPS; k++) begin : g_pair
    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (back_swap || (update_write && update_cycle == 2'(k))),
      .test_enable (scan_en),
      .gclk        (pair_clk[k])
    );

    for (genvar e = 0; e < UNITS && UNITS * k + e < 8; e++) begin : g_tap
      localparam int TAP = (UNITS * k + e + 1) % 8;

      always_ff @(posedge pair_clk[k]) begin
        if (back_swap) begin
          taps[TAP] <= taps_shadow[40 * TAP +: 40];
        end else begin
          taps[TAP] <= update_next[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_swap) begin
      decision <= decisions_shadow[9:0];
      for (int r = 0; r < 2; r++) begin
        last_negative[r] <= decisions_shadow[5*r+4];
        last_select[r] <= decisions_shadow[5*r] ? one_hot(decisions_shadow[5*r+1 +: 3] ^ {3{decisions_shadow[5*r+4]}}) : 8'd0;
      end
    end else begin
      if (stage[15]) begin
        decision <= {sliced_q[13:9], sliced_i[13:9]};
        last_negative <= {sliced_q[8], sliced_i[8]};
        last_select <= {sliced_q[7:0], sliced_i[7:0]};
        error_i_positive <= sliced_i[14];
        error_q_positive <= sliced_q[14];
      end
    end
  end

endmodule
