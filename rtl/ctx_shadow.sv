// Shadow copy of one channel context, a chain of 128-bit words.
// Write-back shifts the chain out of word 0, prefetch shifts the SRAM words
// (or the initial context) in at the top, and each pipeline section swaps its
// fields with the working registers on its own strobe. The taps half has 13
// words and the state half 9, so state words 9 to 12 are written to the SRAM
// but never read back. The chain loads in about a tenth of the cycles, so
// each part is clocked only in the cycles in which it loads.
module ctx_shadow (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic         shift_state,
  input  logic         from_ram,
  input  logic [3:0]   word,
  input  logic [63:0]  rdata_taps,
  input  logic [63:0]  rdata_state,
  input  logic         front_swap,
  input  logic         derot_swap,
  input  logic         back_swap,
  input  logic [799:0] work_taps,
  input  logic [552:0] work_state,
  output logic [831:0] taps,
  output logic [575:0] state
);

  localparam int TAPS_TOP = 799;
  localparam int FRONT_TOP = 192;
  localparam int DEROT_TOP = 232;
  localparam int BACK_TOP = 552;

  // Initial context: every field zero but cI[5] = 2^17, in taps word 3
  logic [63:0] fill_taps;
  logic [63:0] fill_state;
  logic [575:0] state_shifted;

  assign fill_taps = from_ram ? rdata_taps : (word == 4'd3 ? 64'h0000_0000_0200_0000 : 64'd0);
  assign fill_state = from_ram ? rdata_state : 64'd0;
  assign state_shifted = {fill_state, state[575:64]};

  // Gated clocks, one for each part that loads on its own strobe
  logic taps_clk;
  logic front_clk;
  logic derot_clk;
  logic back_clk;
  logic unread_clk;

  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (shift || back_swap),
    .test_enable (scan_en),
    .gclk        (taps_clk)
  );

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (shift_state || front_swap),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  clock_gate u_derot_gate (
    .clk         (clk),
    .enable      (shift_state || derot_swap),
    .test_enable (scan_en),
    .gclk        (derot_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (shift_state || back_swap),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  clock_gate u_unread_gate (
    .clk         (clk),
    .enable      (shift_state),
    .test_enable (scan_en),
    .gclk        (unread_clk)
  );

  // Behind each gate the load condition that opened it picks the input, so
  // the registers need no path that holds their value.
  always_ff @(posedge taps_clk) begin
    if (shift) begin
      taps <= {fill_taps, taps[831:64]};
    end else begin
      taps[TAPS_TOP:0] <= work_taps;
    end
  end

  // State, by section
  always_ff @(posedge front_clk) begin
    if (shift_state) begin
      state[FRONT_TOP:0] <= state_shifted[FRONT_TOP:0];
    end else begin
      state[FRONT_TOP:0] <= work_state[FRONT_TOP:0];
    end
  end

  always_ff @(posedge derot_clk) begin
    if (shift_state) begin
      state[DEROT_TOP:FRONT_TOP+1] <= state_shifted[DEROT_TOP:FRONT_TOP+1];
    end else begin
      state[DEROT_TOP:FRONT_TOP+1] <= work_state[DEROT_TOP:FRONT_TOP+1];
    end
  end

  always_ff @(posedge back_clk) begin
    if (shift_state) begin
      state[BACK_TOP:DEROT_TOP+1] <= state_shifted[BACK_TOP:DEROT_TOP+1];
    end else begin
      state[BACK_TOP:DEROT_TOP+1] <= work_state[BACK_TOP:DEROT_TOP+1];
    end
  end

  always_ff @(posedge unread_clk) begin
    state[575:BACK_TOP+1] <= state_shifted[575:BACK_TOP+1];
  end

endmodule
