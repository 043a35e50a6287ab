// Scan shift: each scan_out shows its scan_in delayed by the chain's length
`timescale 1ns/1fs
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int CYCLES = 1400;
  localparam int MIN_OVERLAP = 100;

  // Each period comes from +PORT_period_ns. The declarations below take it
  // before any process runs, so no clock starts with a period of zero.
  function automatic real period_ns(string port);
    real value = 0.0;
    if (!$value$plusargs({port, "_period_ns=%f"}, value) || !(value > 0.0))
      $fatal(1, "SCAN SHIFT FAIL: no +%s_period_ns", port);
    return value;
  endfunction

  real core_period = period_ns("clk_core");
  real fe_period = period_ns("clk_fe");
  real pclk_period = period_ns("pclk");
  real scan_period = period_ns("scan_clk");

  logic clk_core = 0;
  logic clk_fe = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic sym_valid;
  logic [2:0] sym_tag;
  logic [9:0] sym_i;
  logic [9:0] sym_q;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int expected [CHAINS];
  int errors = 0;

  always #(core_period / 2) clk_core = !clk_core;
  always #(fe_period / 2) clk_fe = !clk_fe;
  always #(pclk_period / 2) pclk = !pclk;

  clock_period #(.PORT("clk_core")) u_core_period (.clk(clk_core));
  clock_period #(.PORT("clk_fe")) u_fe_period (.clk(clk_fe));
  clock_period #(.PORT("pclk")) u_pclk_period (.clk(pclk));
  clock_period #(.PORT("scan_clk")) u_scan_period (.clk(scan_clk));

`ifdef DEMOD8
  demod8 dut (
`else
  demod dut (
`endif
    .clk_core, .clk_fe, .pclk, .scan_clk,
    .core_rst_n(1'b1), .fe_rst_n(1'b1), .presetn(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .occ_core_en(1'b0), .occ_fe_en(1'b0),
    .scan_in, .scan_out,
    .fe_valid(1'b0), .fe_tag(3'd0), .fe_data(24'd0),
    .sym_valid, .sym_ready(1'b1), .sym_tag, .sym_i, .sym_q,
    .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),
    .prdata, .pready, .pslverr, .irq
  );

  // Pattern: one xorshift generator per chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Length: the one delay at which the output follows the input, plain or inverted
  function automatic void find_length(int k);
    int delays = 0;
    int length = -1;
    bit inverted = 0;
    for (int delay = 1; delay <= CYCLES - MIN_OVERLAP; delay++) begin
      bit plain = 1;
      bit flipped = 1;
      for (int t = delay; t < CYCLES && (plain || flipped); t++) begin
        if (seen[k][t] !== sent[k][t - delay]) plain = 0;
        if (seen[k][t] !== !sent[k][t - delay]) flipped = 0;
      end
      if (plain || flipped) begin
        delays++;
        length = delay;
        inverted = flipped;
      end
    end
    if (delays != 1) begin
      errors++;
      $display("chain %0d: scan_out[%0d] follows scan_in[%0d] at %0d delays, not one",
               k, k, k, delays);
    end else if (length != expected[k]) begin
      errors++;
      $display("chain %0d: %0d flops, %0d expected", k, length, expected[k]);
    end else begin
      $display("chain %0d: %0d flops%s", k, length, inverted ? ", inverted" : "");
    end
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e3779b9 * (k + 1);
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k]))
        expected[k] = 0;
    end
    #200;
    // Shift: data changes at the fall, scan_out read just before the rise
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = next_state(state[k]);
        scan_in[k] = state[k][0];
        sent[k][t] = state[k][0];
      end
      #(scan_period / 2 - 1);
      for (int k = 0; k < CHAINS; k++)
        seen[k][t] = scan_out[k];
      #1 scan_clk = 1;
      #(scan_period / 2) scan_clk = 0;
    end
    for (int k = 0; k < CHAINS; k++)
      find_length(k);
    $display("periods: %s, %s, %s, %s", u_core_period.report(), u_fe_period.report(), u_pclk_period.report(),
             u_scan_period.report());
    if (errors == 0 && u_core_period.exact() && u_fe_period.exact() && u_pclk_period.exact() && u_scan_period.exact())
      $display("SCAN SHIFT PASS");
    else if (errors == 0)
      $error("SCAN SHIFT FAIL: clocks off their periods");
    else
      $error("SCAN SHIFT FAIL: %0d chains", errors);
    $finish;
  end
endmodule
