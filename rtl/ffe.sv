// Feedforward equalizer: 12 complex taps on the T/2 delay line.
// Three complex taps go through the 12 multipliers in each of the four cycles
// of a slot, oldest samples first, so that z[2n+1] is needed only in the last
// cycle, and the registered products are summed in the next cycle. The
// sign-error update of a tap group is written back after the next symbol has
// used that group and before the one after does.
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
  localparam int TAPS = 12;
  localparam int LINE = 14;
  localparam int SAVED = 10;

  // Taps {Q, I} of 20 bits, of which the products take the upper 16, and the
  // delay line {Q, I}, newest sample first
  logic [TAPS-1:0][39:0] taps;
  logic [LINE-1:0][23:0] line;

  assign taps_context = taps;
  assign line_context = line[SAVED-1:0];

  // Operand selection
  // In cycle k of the slot unit g takes tap 9 - 3k + g. z[2n] enters the line
  // after cycle 0 and z[2n+1] after cycle 2, so the tap's sample z[2n+1-i]
  // sits at line[i-2], line[i-1], line[i-1] and line[i] in the four cycles.
  logic [1:0] cycle;
  logic [UNITS-1:0][39:0] tap_operand;
  logic [UNITS-1:0][23:0] sample_operand;

  always_ff @(posedge clk) begin
    cycle <= stage[9] ? 2'd1 : stage[10] ? 2'd2 : stage[11] ? 2'd3 : 2'd0;
  end

  always_comb begin
    for (int g = 0; g < UNITS; g++) begin
      case (cycle)
        2'd0: begin
          tap_operand[g] = taps[9 + g];
          sample_operand[g] = line[7 + g];
        end
        2'd1: begin
          tap_operand[g] = taps[6 + g];
          sample_operand[g] = line[5 + g];
        end
        2'd2: begin
          tap_operand[g] = taps[3 + g];
          sample_operand[g] = line[2 + g];
        end
        default: begin
          tap_operand[g] = taps[g];
          sample_operand[g] = line[g];
        end
      endcase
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

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int g = 0; g < UNITS; g++) begin
      sum_i = sum_i + 32'(product_ii[g]) - 32'(product_qq[g]);
      sum_q = sum_q + 32'(product_iq[g]) + 32'(product_qi[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      acc_i <= 32'sd1024 + sum_i;
      acc_q <= 32'sd1024 + sum_q;
    end else if (stage[11] || stage[12] || stage[13]) begin
      acc_i <= acc_i + sum_i;
      acc_q <= acc_q + sum_q;
    end
  end

  // Tap update operands
  // Group k of symbol n is updated in stage 16 + k from the samples that the
  // symbol used. They are picked from the line a cycle earlier, into
  // registers. By then the line has moved on by z[2n+2] if symbol n+1 exists,
  // and later by z[2n+3] and z[2n+4], which at the end of a visit never come.
  // The selects themselves are worked out one more cycle ahead.
  logic [1:0] update_group;
  logic       update_write;
  logic [3:0] pick_base;
  logic [1:0] pick_group;
  logic       follower;
  logic       second_follower;

  assign pick_group = stage[15] ? 2'd1 : stage[16] ? 2'd2 : stage[17] ? 2'd3 : 2'd0;
  assign follower = |stage[13:10];
  assign second_follower = |stage[9:6];

  always_ff @(posedge clk) begin
    update_group <= stage[16] ? 2'd1 : stage[17] ? 2'd2 : stage[18] ? 2'd3 : 2'd0;
    update_write <= |stage[18:15];
    case (pick_group)
      2'd0: pick_base <= follower ? 4'd10 : 4'd9;
      2'd1: pick_base <= follower ? 4'd8 : 4'd6;
      2'd2: pick_base <= follower ? 4'd5 : 4'd3;
      default: pick_base <= (follower ? 4'd2 : 4'd0) + (second_follower ? 4'd1 : 4'd0);
    endcase
    for (int g = 0; g < UNITS; g++) begin
      update_samples[g] <= line[int'(pick_base) + g];
    end
  end

  always_comb begin
    for (int g = 0; g < UNITS; g++) begin
      update_taps[g] = taps[9 - 3 * int'(update_group) + g];
    end
  end

  // Registers
  // A tap group loads once a symbol and the delay line twice, so each has a
  // clock of its own that ticks only in the cycles in which it loads.
  logic       line_clk;
  logic [3:0] group_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (back_swap || stage[9] || stage[11]),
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

  for (genvar k = 0; k < 4; k++) begin : g_group
    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (back_swap || (update_write && update_group == 2'(k))),
      .test_enable (scan_en),
      .gclk        (group_clk[k])
    );

    for (genvar g = 0; g < UNITS; g++) begin : g_tap
      always_ff @(posedge group_clk[k]) begin
        if (back_swap) begin
          taps[9 - 3 * k + g] <= taps_shadow[40 * (9 - 3 * k + g) +: 40];
        end else begin
          taps[9 - 3 * k + g] <= update_next[g];
        end
      end
    end
  end

endmodule
