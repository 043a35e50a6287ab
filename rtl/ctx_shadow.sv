// Shadow copy of one channel context, a chain of 128-bit words.
// Write-back shifts the chain out of word 0, prefetch shifts the SRAM words
// (or the initial context) in at the top, and each pipeline section swaps its
// fields with the working registers on its own strobe. The taps half has 13
// words and the state half 9, so state words 9 to 12 are written to the SRAM
// but never read back.
module ctx_shadow (
  input  logic         clk,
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

  assign fill_taps = from_ram ? rdata_taps : (word == 4'd3 ? 64'h0000_0000_0200_0000 : 64'd0);
  assign fill_state = from_ram ? rdata_state : 64'd0;

  always_ff @(posedge clk) begin
    if (shift) begin
      taps <= {fill_taps, taps[831:64]};
    end else if (back_swap) begin
      taps[TAPS_TOP:0] <= work_taps;
    end

    if (shift_state) begin
      state <= {fill_state, state[575:64]};
    end else begin
      if (front_swap) begin
        state[FRONT_TOP:0] <= work_state[FRONT_TOP:0];
      end
      if (derot_swap) begin
        state[DEROT_TOP:FRONT_TOP+1] <= work_state[DEROT_TOP:FRONT_TOP+1];
      end
      if (back_swap) begin
        state[BACK_TOP:DEROT_TOP+1] <= work_state[BACK_TOP:DEROT_TOP+1];
      end
    end
  end

endmodule
