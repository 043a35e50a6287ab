// On-chip clock controller for one functional clock.
// In functional mode the clock passes through the pulse gate, which is held
// open, and in shift mode the output mux selects scan_clk. In capture mode the
// gate opens for exactly two functional cycles once the fall of scan_en has
// been synchronized, and stays shut until scan_en rises again.
module occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_en,
  output logic clk_out
);

  logic scan_en_sync;
  logic [1:0] pulse_count;
  logic pulse_enable;
  logic func_mode;
  logic shift_mode;
  logic pulse_clk;

  // Control flops on the raw clock, kept off the scan chains
  sync_2ff u_scan_en_sync (
    .clk (clk_func),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  always_ff @(posedge clk_func) begin
    if (!test_mode || scan_en_sync) begin
      pulse_count <= 2'd0;
      pulse_enable <= 1'b0;
    end else if (capture_en && pulse_count != 2'd2) begin
      pulse_count <= pulse_count + 2'd1;
      pulse_enable <= 1'b1;
    end else begin
      pulse_enable <= 1'b0;
    end
  end

  // Pulse gate and scan clock selection
  assign func_mode = !test_mode;
  assign shift_mode = test_mode && scan_en;

  clock_gate u_pulse_gate (
    .clk         (clk_func),
    .enable      (pulse_enable),
    .test_enable (func_mode),
    .gclk        (pulse_clk)
  );

  clock_mux u_scan_mux (
    .clk0    (pulse_clk),
    .clk1    (scan_clk),
    .select  (shift_mode),
    .clk_out (clk_out)
  );

endmodule
