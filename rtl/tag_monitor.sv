// Count of samples dropped for their tag, on the ungated clk_fe branch
module tag_monitor #(
  parameter int N_CH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic        clear,
  output logic [15:0] count,
  output logic        flag
);

  if (N_CH < 8) begin : g_count
    logic bad;

    assign bad = in_valid && 4'(in_tag) >= 4'(N_CH);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        flag <= 1'b0;
      end else begin
        if (bad) begin
          flag <= 1'b1;
        end else if (clear) begin
          flag <= 1'b0;
        end
        if (clear) begin
          count <= bad ? 16'd1 : 16'd0;
        end else if (bad && count != 16'hFFFF) begin
          count <= count + 16'd1;
        end
      end
    end
  end else begin : g_no_count
    // no tag out of range
    assign count = '0;
    assign flag = 1'b0;
  end

endmodule
