// Context store of all channels, one 64-bit word per access
module ctx_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic shift_mode;
  logic [63:0] read_word;

  assign shift_mode = test_mode && scan_en;

  // A_REN is tied high: a write then also returns the written word.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en && !shift_mode),
    .A_WEN       (we),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

  always_ff @(posedge clk) begin
    rdata <= read_word;
  end

endmodule
