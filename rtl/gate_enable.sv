// Root clock gate enable, one register on the ungated branch
module gate_enable #(
  parameter int N_WAKE = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [N_WAKE-1:0] wake,
  input  logic              stall,
  output logic              enable
);

  // Reset opens the gate so that the branch behind it sees the reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= |wake && !stall;
    end
  end

endmodule
