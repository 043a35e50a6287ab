// Activity of one capture for the power of capture mode. The SRAMs are filled
// and random data is shifted in for +load cycles, then scan_en falls with both
// OCC enables set: each OCC passes its two pulses and the pclk domain captures
// on two scan_clk pulses. The capture phase, two scan_clk periods and the 20
// ns before the next shift, is dumped into +vcd=FILE.
`timescale 1ns/1fs
`include "probes.svh"
`include "srams.svh"

module capture_power_tb;

  localparam int CAPTURE_CYCLES = 2;

  // Each period comes from +PORT_period_ns. The declarations below take it
  // before any process runs, so no clock starts with a period of zero.
  function automatic real period_ns(string port);
    real value = 0.0;
    if (!$value$plusargs({port, "_period_ns=%f"}, value) || !(value > 0.0))
      $fatal(1, "CAPTURE POWER BENCH FAIL: no +%s_period_ns", port);
    return value;
  endfunction

  real core_period = period_ns("clk_core");
  real fe_period = period_ns("clk_fe");
  real scan_period = period_ns("scan_clk");

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic occ_core_en = 1'b0;
  logic occ_fe_en = 1'b0;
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
    .scan_en     (scan_en),
    .occ_core_en (occ_core_en),
    .occ_fe_en   (occ_fe_en),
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

  // Pulses at the OCC outputs and the pclk test mux while counting
  wire [2:0] probe = {`PROBE_PCLK_OCC, `PROBE_FE_OCC, `PROBE_CORE_OCC};
  string names [3] = '{"clk_core", "clk_fe", "scan_clk"};
  int pulses [3] = '{0, 0, 0};
  int unknown = 0;
  bit counting = 1'b0;

  for (genvar p = 0; p < 3; p++) begin : g_probe
    logic last = 1'b0;
    always @(probe[p]) begin
      if (counting && $isunknown(probe[p]))
        unknown++;
      if (counting && last === 1'b0 && probe[p] === 1'b1)
        pulses[p]++;
      last = probe[p];
    end
  end

  int load_cycles = 1300;
  int seed = 1;
  string vcd = "capture.vcd";

  task automatic shift_cycle();
    #(scan_period / 2.0) scan_clk = 1'b1;
    #(scan_period / 2.0) scan_clk = 1'b0;
    scan_in = 8'($urandom);
  endtask

  initial begin
    real window_start;
    real window_end;
    string counts = "";
    string periods;
    void'($value$plusargs("load=%d", load_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vcd=%s", vcd));
    void'($urandom(seed));
    scan_in = 8'($urandom);

    // Random words in every SRAM, so that the capture reads no unknowns at
    // the random addresses of the loaded state
    `FILL_SRAMS

    repeat (load_cycles) shift_cycle();

    // Capture phase from just after the last shift fall to just before the
    // next shift rise, which comes two scan_clk periods and 20 ns later. The
    // tester moves scan_en and the OCC enables 1 ns into it and back 1 ns
    // after the last capture fall.
    #0.5;
    window_start = $realtime;
    $dumpfile(vcd);
    $dumpvars(2, capture_power_tb.dut);
    counting = 1'b1;
    #0.5;
    scan_en = 1'b0;
    occ_core_en = 1'b1;
    occ_fe_en = 1'b1;
    #(scan_period / 2.0 - 1.0);
    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
      scan_clk = 1'b1;
      #(scan_period / 2.0) scan_clk = 1'b0;
      if (cycle < CAPTURE_CYCLES - 1)
        #(scan_period / 2.0);
    end
    #1.0;
    scan_en = 1'b1;
    occ_core_en = 1'b0;
    occ_fe_en = 1'b0;
    #(scan_period / 2.0 - 1.5);
    window_end = $realtime;
    counting = 1'b0;
    $dumpflush;

    foreach (pulses[p])
      counts = {counts, $sformatf(" %s %0d", names[p], pulses[p])};
    $display("window from %0.1f ns for %0.1f ns after %0d shift cycles; pulses%s", window_start,
             window_end - window_start, load_cycles, counts);
    periods = {u_core_period.report(), ", ", u_fe_period.report(), ", ", u_scan_period.report()};
    $display("periods: %s", periods);
    if (unknown != 0 || pulses[0] != 2 || pulses[1] != 2 || pulses[2] != CAPTURE_CYCLES)
      $error("CAPTURE POWER BENCH FAIL: pulses%s, %0d unknown", counts, unknown);
    else if (!(u_core_period.exact() && u_fe_period.exact() && u_scan_period.exact()))
      $error("CAPTURE POWER BENCH FAIL: clocks ran at %s", periods);
    else
      $display("CAPTURE POWER BENCH DONE: pulses%s", counts);
    #(0.5);
    $finish;
  end

endmodule
