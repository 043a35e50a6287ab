// Four-state reset check: no control output of the engine is unknown after reset
`timescale 1ns/1fs
module four_state_tb;
  // Each period comes from +PORT_period_ns. The declarations below take it
  // before any process runs, so no clock starts with a period of zero.
  function automatic real period_ns(string port);
    real value = 0.0;
    if (!$value$plusargs({port, "_period_ns=%f"}, value) || !(value > 0.0))
      $fatal(1, "FOUR-STATE FAIL: no +%s_period_ns", port);
    return value;
  endfunction

  real core_period = period_ns("clk_core");
  real fe_period = period_ns("clk_fe");
  real pclk_period = period_ns("pclk");

  logic clk_core = 0;
  logic clk_fe = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic fe_rst_n = 0;
  logic presetn = 0;
  logic sym_ready = 1;
  logic [7:0] scan_out;
  logic sym_valid;
  logic [2:0] sym_tag;
  logic [9:0] sym_i;
  logic [9:0] sym_q;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  bit skip_reset;
  int errors = 0;

  always #(core_period / 2) clk_core = !clk_core;
  always #(fe_period / 2) clk_fe = !clk_fe;
  always #(pclk_period / 2) pclk = !pclk;

  clock_period #(.PORT("clk_core")) u_core_period (.clk(clk_core));
  clock_period #(.PORT("clk_fe")) u_fe_period (.clk(clk_fe));
  clock_period #(.PORT("pclk")) u_pclk_period (.clk(pclk));

`ifdef DEMOD8
  demod8 dut (
`else
  demod dut (
`endif
    .clk_core, .clk_fe, .pclk, .scan_clk,
    .core_rst_n, .fe_rst_n, .presetn,
    .test_mode(1'b0), .scan_en(1'b0), .occ_core_en(1'b0), .occ_fe_en(1'b0),
    .scan_in(8'd0), .scan_out,
    .fe_valid(1'b0), .fe_tag(3'd0), .fe_data(24'd0),
    .sym_valid, .sym_ready, .sym_tag, .sym_i, .sym_q,
    .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),
    .prdata, .pready, .pslverr, .irq
  );

  // Control outputs, sampled on each clock after the resets
  task automatic check_controls(string clock);
    if ($isunknown({sym_valid, pready, pslverr, irq, scan_out})) begin
      errors++;
      if (errors < 5)
        $display("unknown control output at %t on %s: sym_valid %b pready %b pslverr %b irq %b scan_out %b",
                 $realtime, clock, sym_valid, pready, pslverr, irq, scan_out);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      core_rst_n = 1'bx;
      fe_rst_n = 1'bx;
      presetn = 1'bx;
    end
    #200;
    core_rst_n = 1;
    fe_rst_n = 1;
    presetn = 1;
    #200;
    fork
      repeat (400) begin
        @(posedge clk_core);
        check_controls("clk_core");
      end
      repeat (150) begin
        @(posedge pclk);
        check_controls("pclk");
      end
    join
    $display("periods: %s, %s, %s", u_core_period.report(), u_fe_period.report(), u_pclk_period.report());
    if (errors == 0 && u_core_period.exact() && u_fe_period.exact() && u_pclk_period.exact())
      $display("FOUR-STATE PASS");
    else if (errors == 0)
      $error("FOUR-STATE FAIL: clocks off their periods");
    else
      $error("FOUR-STATE FAIL: %0d unknown samples", errors);
    $finish;
  end
endmodule
