// Activity of scan shift at 25 MHz for the power of shift mode. Random data
// goes into every scan_in for +load cycles, which fills the longest chain with
// random bits, and the next +window cycles are dumped into +vcd=FILE.
`timescale 1ns/1fs

module shift_power_tb;

  // Each period comes from +PORT_period_ns. The declarations below take it
  // before any process runs, so no clock starts with a period of zero.
  function automatic real period_ns(string port);
    real value = 0.0;
    if (!$value$plusargs({port, "_period_ns=%f"}, value) || !(value > 0.0))
      $fatal(1, "SHIFT POWER BENCH FAIL: no +%s_period_ns", port);
    return value;
  endfunction

  real core_period = period_ns("clk_core");
  real fe_period = period_ns("clk_fe");
  real scan_period = period_ns("scan_clk");

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;

  wire [7:0] scan_out;
  wire sym_valid;
  wire [2:0] sym_tag;
  wire [9:0] sym_i;
  wire [9:0] sym_q;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  // Functional clocks run as in the shift constraints; pclk is not a shift clock
  initial begin
    #(0.37 * core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end
  initial begin
    #(0.61 * fe_period);
    forever #(fe_period / 2.0) clk_fe = ~clk_fe;
  end

  clock_period #(.PORT("clk_core")) u_core_period (.clk(clk_core));
  clock_period #(.PORT("clk_fe")) u_fe_period (.clk(clk_fe));
  clock_period #(.PORT("scan_clk")) u_scan_period (.clk(scan_clk));

`ifdef DEMOD8
  demod8 dut (
`else
  demod dut (
`endif
    .clk_core    (clk_core),
    .clk_fe      (clk_fe),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .fe_rst_n    (1'b1),
    .presetn     (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .occ_core_en (1'b0),
    .occ_fe_en   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fe_valid    (1'b0),
    .fe_tag      (3'd0),
    .fe_data     (24'd0),
    .sym_valid   (sym_valid),
    .sym_ready   (1'b1),
    .sym_tag     (sym_tag),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .paddr       (12'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq)
  );

  int load_cycles = 1300;
  int window_cycles = 250;
  int seed = 1;
  string vcd = "shift.vcd";
  int unknown_outputs = 0;
  int output_changes = 0;
  logic [7:0] last_out;

  // One scan_clk cycle: rise 20 ns in, fall at its end, and the tester's new
  // scan_in 20 ns after the rise
  task automatic shift_cycle();
    #(scan_period / 2.0) scan_clk = 1'b1;
    #(scan_period / 2.0) scan_clk = 1'b0;
    scan_in = 8'($urandom);
  endtask

  initial begin
    real window_start;
    string periods;
    void'($value$plusargs("load=%d", load_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vcd=%s", vcd));
    void'($urandom(seed));
    scan_in = 8'($urandom);

    repeat (load_cycles) shift_cycle();

    // Window of whole scan_clk cycles, from just after a fall to just after
    // a fall
    fork
      begin
        #0.5;
        window_start = $realtime;
        $dumpfile(vcd);
        $dumpvars(2, shift_power_tb.dut);
      end
      begin
        last_out = scan_out;
        repeat (window_cycles) begin
          shift_cycle();
          if ($isunknown(scan_out))
            unknown_outputs++;
          if (scan_out !== last_out)
            output_changes++;
          last_out = scan_out;
        end
      end
    join
    #0.5;
    $dumpflush;
    $display("window from %0.1f ns for %0.1f ns, %0d scan_clk cycles after %0d", window_start,
             $realtime - window_start, window_cycles, load_cycles);
    periods = {u_core_period.report(), ", ", u_fe_period.report(), ", ", u_scan_period.report()};
    $display("periods: %s", periods);
    if (unknown_outputs != 0 || output_changes == 0)
      $error("SHIFT POWER BENCH FAIL: scan_out unknown in %0d cycles, changed in %0d", unknown_outputs,
             output_changes);
    else if (!(u_core_period.exact() && u_fe_period.exact() && u_scan_period.exact()))
      $error("SHIFT POWER BENCH FAIL: clocks ran at %s", periods);
    else
      $display("SHIFT POWER BENCH DONE: load %0d cycles, window %0d cycles, scan_out changed in %0d", load_cycles,
               window_cycles, output_changes);
    $finish;
  end

endmodule
