// Feedforward equalizer: 12 complex taps on the T/2 delay line.
// N_MULT/4 complex taps go through the multipliers in each cycle of a slot,
// oldest samples first, so that z[2n+1] is needed only in the last cycle, and
// the registered products are summed in the next cycle. The sum is complete
// in stage 14 with four-cycle slots (N_MULT = 12) and with three (16). The
// sign-error update of a tap group is written back after the symbols within
// the tap loop latency have used that group and before the next one does.
module ffe #(
  parameter int N_MULT = 12
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [19:0]              stage,
  input  logic                     back_swap,
  input  logic [479:0]             taps_shadow,
  input  logic [239:0]             line_shadow,
  output logic [479:0]             taps_context,
  output logic [239:0]             line_context,
  input  logic signed [11:0]       z_i,
  input  logic signed [11:0]       z_q,
  output logic signed [31:0]       acc_i,
  output logic signed [31:0]       acc_q,
  output logic [N_MULT/4-1:0][39:0] update_taps,
  output logic [N_MULT/4-1:0][23:0] update_samples,
  input  logic [N_MULT/4-1:0][39:0] update_next
);

  localparam int UNITS = N_MULT / 4;
  localparam int SLOT = 48 / N_MULT;
  localparam int TAPS = 12;
  localparam int GROUPS = TAPS / UNITS;
  localparam int LINE = 14;
  localparam int SAVED = 10;
  // The last product cycle is stage 12 in both schedules. z[2n] and z[2n+1]
  // are on z in stages 9 and 11.
  localparam int FIRST = 13 - GROUPS;
  localparam int EVEN_STAGE = 9;
  localparam int ODD_STAGE = 11;

  if (N_MULT != 12 && N_MULT != 16) begin : g_n_mult_check
    $error("ffe: N_MULT is %0d, but only 12 and 16 are supported", N_MULT);
  end

  // First tap of the group in product cycle c, and the line entry of its
  // sample: z[2n+1-i] is at line[i-2] until z[2n] enters, then one further
  // up for each of the symbol's two samples that has entered.
  function automatic int tap_base(input int c);
    return TAPS - UNITS * (c + 1);
  endfunction

  function automatic int line_base(input int c);
    return tap_base(c) - 2 + int'(FIRST + c > EVEN_STAGE) + int'(FIRST + c > ODD_STAGE);
  endfunction

  // Samples of symbol n + m that have entered the line by stage s of symbol n
  function automatic int entered(input int m, input int s);
    return int'(EVEN_STAGE + SLOT * m < s) + int'(ODD_STAGE + SLOT * m < s);
  endfunction

  // Line entry of the first sample of group k when it is picked in stage 15 + k
  function automatic logic [3:0] group_base(input int k, input logic next, input logic second);
    return 4'(tap_base(k)) + (next ? 4'(entered(1, 15 + k)) : 4'd0) + (second ? 4'(entered(2, 15 + k)) : 4'd0);
  endfunction

  // Taps {Q, I} of 20 bits, of which the products take the upper 16, and the
  // delay line {Q, I}, newest sample first
  logic [TAPS-1:0][39:0] taps;
  logic [LINE-1:0][23:0] line;

  assign taps_context = taps;
  assign line_context = line[SAVED-1:0];

  // Operand selection
  // Product cycles are stages 9 to 12 with four-cycle slots and 10 to 12 with
  // three. In cycle c unit g takes tap tap_base(c) + g.
  logic [1:0] cycle;
  logic [1:0] cycle_next;
  logic [UNITS-1:0][39:0] tap_operand;
  logic [UNITS-1:0][23:0] sample_operand;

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

  always_comb begin
    for (int g = 0; g < UNITS; g++) begin
      tap_operand[g] = taps[g];
      sample_operand[g] = line[g];
      for (int c = 0; c < GROUPS - 1; c++) begin
        if (cycle == 2'(c)) begin
          tap_operand[g] = taps[tap_base(c) + g];
          sample_operand[g] = line[line_base(c) + g];
        end
      end
    end
  end

  // Products
  logic signed [27:0] product_ii [UNITS];
  logic signed [27:0] product_qq [UNITS];
  logic signed [27:0] product_iq [UNITS];
  logic signed [27:0] product_qi [UNITS];

  for (genvar g = 0; g < UNITS; g++) begin : g_unit
    logic signed [15:0] c_i;
    logic signed [15:0] c_q;
    logic signed [11:0] s_i;
    logic signed [11:0] s_q;

    assign c_i = tap_operand[g][19:4];
    assign c_q = tap_operand[g][39:24];
    assign s_i = sample_operand[g][11:0];
    assign s_q = sample_operand[g][23:12];

    always_ff @(posedge clk) begin
      product_ii[g] <= c_i * s_i;
      product_qq[g] <= c_q * s_q;
      product_iq[g] <= c_i * s_q;
      product_qi[g] <= c_q * s_i;
    end
  end

  // Accumulation, with the rounding constant of rnd(acc, 11) as start value
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  if (N_MULT == 12) begin : g_start_row
    // The start value or the running sum enters the adder tree as one more
    // row, so each rail ends in one carry chain.
    always_comb begin
      sum_i = stage[FIRST + 1] ? 32'sd1024 : acc_i;
      sum_q = stage[FIRST + 1] ? 32'sd1024 : acc_q;
      for (int g = 0; g < UNITS; g++) begin
        sum_i = sum_i + 32'(product_ii[g]) - 32'(product_qq[g]);
        sum_q = sum_q + 32'(product_iq[g]) + 32'(product_qi[g]);
      end
    end

    always_ff @(posedge clk) begin
      if (|stage[13:FIRST + 1]) begin
        acc_i <= sum_i;
        acc_q <= sum_q;
      end
    end
  end else begin : g_sum_whole
    // Sixteen products a cycle: the start value or the running sum enters the
    // adder tree as one more row, so the nine rows of a rail share one carry
    // chain instead of ending in a second adder. The start is registered here
    // to keep the scheduler's widely loaded stage bit off that path.
    logic sum_start;

    always_ff @(posedge clk) begin
      sum_start <= stage[FIRST];
    end

    always_comb begin
      sum_i = sum_start ? 32'sd1024 : acc_i;
      sum_q = sum_start ? 32'sd1024 : acc_q;
      for (int g = 0; g < UNITS; g++) begin
        sum_i = sum_i + 32'(product_ii[g]) - 32'(product_qq[g]);
        sum_q = sum_q + 32'(product_iq[g]) + 32'(product_qi[g]);
      end
    end

    always_ff @(posedge clk) begin
      if (|stage[13:FIRST + 1]) begin
        acc_i <= sum_i;
        acc_q <= sum_q;
      end
    end
  end

  // Tap update operands
  // Group k of symbol n is updated in stage 16 + k from the samples that the
  // symbol used. They are picked from the line a cycle earlier, into
  // registers. By then the line has moved on by the samples of symbols n + 1
  // and n + 2 that have entered, where those symbols exist, and at the end of
  // a visit they never come. The selects themselves are worked out one more
  // cycle ahead, when symbol n + 1 sits in one of the GROUPS stages from
  // FOLLOWER on and symbol n + 2 in one of those from SECOND_FOLLOWER on.
  localparam int FOLLOWER = 14 - SLOT;
  localparam int SECOND_FOLLOWER = 14 - 2 * SLOT;

  logic [1:0] update_group;
  logic       update_write;
  logic [3:0] pick_base;
  logic [3:0] pick_next;
  logic [1:0] pick_group;
  logic       follower;
  logic       second_follower;

  assign follower = |stage[FOLLOWER + GROUPS - 1:FOLLOWER];
  assign second_follower = |stage[SECOND_FOLLOWER + GROUPS - 1:SECOND_FOLLOWER];

  always_comb begin
    pick_group = 2'd0;
    for (int k = GROUPS - 1; k > 0; k--) begin
      if (stage[14 + k]) begin
        pick_group = 2'(k);
      end
    end
  end

  always_comb begin
    pick_next = group_base(GROUPS - 1, follower, second_follower);
    for (int k = 0; k < GROUPS - 1; k++) begin
      if (pick_group == 2'(k)) begin
        pick_next = group_base(k, follower, second_follower);
      end
    end
  end

  always_ff @(posedge clk) begin
    update_group <= 2'd0;
    for (int k = GROUPS - 1; k > 0; k--) begin
      if (stage[15 + k]) begin
        update_group <= 2'(k);
      end
    end
    update_write <= |stage[15 + GROUPS - 1:15];
    pick_base <= pick_next;
    for (int g = 0; g < UNITS; g++) begin
      update_samples[g] <= line[int'(pick_base) + g];
    end
  end

  always_comb begin
    for (int g = 0; g < UNITS; g++) begin
      update_taps[g] = taps[g];
      for (int k = 0; k < GROUPS - 1; k++) begin
        if (update_group == 2'(k)) begin
          update_taps[g] = taps[tap_base(k) + g];
        end
      end
    end
  end

  // Registers
  // A tap group loads once a symbol and the delay line twice, so each has a
  // clock of its own that ticks only in the cycles in which it loads.
  logic              line_clk;
  logic [GROUPS-1:0] group_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (back_swap || stage[EVEN_STAGE] || stage[ODD_STAGE]),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  // The gate's own condition picks the input, so only the four newest
  // entries, which a swap leaves alone, keep a path that holds them.
  always_ff @(posedge line_clk) begin
    if (back_swap) begin
      line[SAVED-1:0] <= line_shadow;
    end else begin
      line <= {line[LINE-2:0], z_q, z_i};
    end
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (back_swap || (update_write && update_group == 2'(k))),
      .test_enable (scan_en),
      .gclk        (group_clk[k])
    );

    for (genvar g = 0; g < UNITS; g++) begin : g_tap
      always_ff @(posedge group_clk[k]) begin
        if (back_swap) begin
          taps[tap_base(k) + g] <= taps_shadow[40 * (tap_base(k) + g) +: 40];
        end else begin
          taps[tap_base(k) + g] <= update_next[g];
        end
      end
    end
  end

endmodule
