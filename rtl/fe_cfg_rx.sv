// Front-end copy of the configuration, and the answer to count requests.
// The copy is taken like the core's, from held data qualified by a synchronized
// update toggle, and carries the CLEAR bits as one-cycle pulses. A count request
// is a toggle too: the count is copied to a held register and the toggle is
// returned once the copy is stable. The acknowledge of a configuration leaves
// only once every sample accepted under the old one has reached the Gray write
// pointer, so a flush that the next write starts in the core finds it there.
module fe_cfg_rx #(
  parameter int N_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tick,

  input  logic                 update,
  input  logic [3:0]           dc_shift_in,
  input  logic [N_CH-1:0]      enable_in,
  input  logic [N_CH-1:0][9:0] gain_in,
  input  logic [N_CH:0]        clear_in,
  output logic                 taken,
  output logic                 request,

  input  logic                 count_request,
  input  logic [15:0]          count,
  output logic                 count_answer,
  output logic [15:0]          count_held,

  input  logic                 ring_hold,
  output logic [3:0]           dc_shift,
  output logic [N_CH-1:0][9:0] gain,
  output logic [N_CH-1:0]      active,
  output logic [N_CH-1:0]      clear_overflow,
  output logic                 clear_bad_tag,
  output logic                 pending,
  output logic                 count_pending,
  output logic                 any_enabled
);

  logic update_seen;
  logic update_pending;
  logic taken_now;
  logic [2:0] drain;
  logic count_request_seen;
  logic valid;
  logic [N_CH-1:0] enable;

  // Configuration
  sync_2ff u_update_sync (
    .clk (clk),
    .d   (update),
    .q   (update_seen)
  );

  assign update_pending = update_seen != taken_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_now <= 1'b0;
      request <= 1'b1;
      valid <= 1'b0;
      dc_shift <= '0;
      enable <= '0;
      gain <= '0;
      clear_overflow <= '0;
      clear_bad_tag <= 1'b0;
      active <= '0;
    end else begin
      if (update_pending) begin
        taken_now <= update_seen;
        request <= 1'b0;
        valid <= 1'b1;
        dc_shift <= dc_shift_in;
        enable <= enable_in;
        gain <= gain_in;
      end
      clear_overflow <= update_pending ? clear_in[N_CH-1:0] : '0;
      clear_bad_tag <= update_pending && clear_in[N_CH];
      active <= enable & {N_CH{valid && !ring_hold}};
    end
  end

  assign any_enabled = |(enable & {N_CH{valid}});

  // Acknowledge
  // The last sample accepted before the take is registered on the first
  // ticking edge after it, written four ticks later, and its pointer turns
  // Gray on the next free edge, which also sends the acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      taken <= 1'b0;
    end else begin
      if (update_pending) begin
        drain <= 3'd5;
      end else if (drain != 3'd0 && tick) begin
        drain <= drain - 3'd1;
      end
      if (drain == 3'd0 && !update_pending) begin
        taken <= taken_now;
      end
    end
  end

  // The gate stays open until the acknowledge has left.
  assign pending = update_pending || drain != 3'd0 || taken != taken_now;

  // Count requests
  sync_2ff u_count_sync (
    .clk (clk),
    .d   (count_request),
    .q   (count_request_seen)
  );

  if (N_CH < 8) begin : g_count
    assign count_pending = count_request_seen != count_answer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_answer <= 1'b0;
        count_held <= '0;
      end else if (count_pending) begin
        count_answer <= count_request_seen;
        count_held <= count;
      end
    end
  end else begin : g_no_count
    // The register file answers count reads itself at eight channels.
    assign count_pending = 1'b0;
    assign count_answer = 1'b0;
    assign count_held = '0;
  end

endmodule
