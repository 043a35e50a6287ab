// Sample ring of one channel: writes on clk_fe, reads on clk_core
module ring_ram (
  input  logic        clk_write,
  input  logic        clk_read,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [23:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [23:0] rd_data
);

  logic shift_mode;
  logic [31:0] read_word;

  // Both ports stay idle while scan chains shift.
  assign shift_mode = test_mode && scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk_write),
    .A_MEN       (wr_en && !shift_mode),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       ({8'b0, wr_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0),
    .B_CLK       (clk_read),
    .B_MEN       (rd_en && !shift_mode),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'b0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'b0),
    .B_BIST_DIN  (32'b0),
    .B_BIST_BM   (32'b0)
  );

  // Read data arrives late in the cycle, so it is captured at the pins.
  always_ff @(posedge clk_read) begin
    rd_data <= read_word[23:0];
  end

endmodule
