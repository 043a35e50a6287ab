// Capture behind one new clock gate per domain: no pulse with its enable low, two with it high
`timescale 1ns/1fs
`include "gates.svh"
module gated_capture_tb;
  localparam real TIME_LIMIT = 1_000_000.0;
  localparam int PROBES = 6;

  // Each period comes from +PORT_period_ns. The declarations below take it
  // before any process runs, so no clock starts with a period of zero.
  function automatic real period_ns(string port);
    real value = 0.0;
    if (!$value$plusargs({port, "_period_ns=%f"}, value) || !(value > 0.0))
      $fatal(1, "GATED CAPTURE FAIL: no +%s_period_ns", port);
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
  logic test_mode = 1;
  logic scan_en = 1;
  logic occ_core_en = 0;
  logic occ_fe_en = 0;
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

  // Probes per domain: root gate output, new gate output, one flop's clock pin behind it
  wire [PROBES-1:0] probe = {`FE_LEAF, `FE_GATE, `FE_ROOT, `CORE_LEAF, `CORE_GATE, `CORE_ROOT};
  wire [1:0] enable = {`FE_ENABLE, `CORE_ENABLE};
  string domains [2] = '{"clk_core", "clk_fe"};
  string gates [2] = '{`CORE_NAME, `FE_NAME};
  string flops [2] = '{`CORE_LEAF_NAME, `FE_LEAF_NAME};
  string names [PROBES] = '{"clk_core root gate", "clk_core new gate", "clk_core flop",
                            "clk_fe root gate", "clk_fe new gate", "clk_fe flop"};

  logic [7:0] pattern [`CYCLES];
  int pulses [PROBES];
  int unknown [PROBES];
  logic [1:0] held;
  bit counting = 0;
  int errors [2] = '{0, 0};

  always #(core_period / 2) clk_core = !clk_core;
  always #(fe_period / 2) clk_fe = !clk_fe;
  always #(pclk_period / 2) pclk = !pclk;

  clock_period #(.PORT("clk_core")) u_core_period (.clk(clk_core));
  clock_period #(.PORT("clk_fe")) u_fe_period (.clk(clk_fe));
  clock_period #(.PORT("pclk")) u_pclk_period (.clk(pclk));

  // Inputs held at the values that the state search of the gate check takes
`ifdef DEMOD8
  demod8 dut (
`else
  demod dut (
`endif
    .clk_core, .clk_fe, .pclk, .scan_clk,
    .core_rst_n(1'b1), .fe_rst_n(1'b1), .presetn(1'b1),
    .test_mode, .scan_en, .occ_core_en, .occ_fe_en,
    .scan_in, .scan_out,
    .fe_valid(1'b0), .fe_tag(3'd0), .fe_data(24'd0),
    .sym_valid, .sym_ready(1'b1), .sym_tag, .sym_i, .sym_q,
    .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),
    .prdata, .pready, .pslverr, .irq
  );

  // Pulses: rises from 0 to 1; an unknown probe while counting is an error
  for (genvar p = 0; p < PROBES; p++) begin : g_probe
    logic last = 0;
    always @(probe[p]) begin
      if (counting && $isunknown(probe[p])) unknown[p]++;
      if (counting && last === 1'b0 && probe[p] === 1'b1) pulses[p]++;
      last = probe[p];
    end
  end

  // Enable between the two pulses, after the first has ended
  always @(negedge probe[0]) if (counting && pulses[0] == 1) held[0] = enable[0];
  always @(negedge probe[3]) if (counting && pulses[3] == 1) held[1] = enable[1];

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "GATED CAPTURE FAIL: time-out at %t", $realtime);
  end

  // Load: full-length shift of the pattern, new scan_in at each fall
  task automatic load(int domain, int level);
    string path = $sformatf("%s/load_%s_%0d.mem", `LOADS, domain == 0 ? "core" : "fe", level);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      errors[domain]++;
      $display("%s: no load file %s", domains[domain], path);
      return;
    end
    $fclose(handle);
    for (int t = 0; t < `CYCLES; t++) pattern[t] = 'x;
    $readmemb(path, pattern);
    scan_en = 1;
    for (int t = 0; t < `CYCLES; t++) begin
      scan_in = pattern[t];
      #(scan_period / 2) scan_clk = 1;
      #(scan_period / 2) scan_clk = 0;
    end
    scan_in = '0;
  endtask

  function automatic void expect_pulses(int domain, int level, int p, int wanted);
    if (pulses[p] != wanted || unknown[p] != 0) begin
      errors[domain]++;
      $display("%s enable %0d: %s gave %0d pulses and %0d unknown values, %0d pulses expected",
               domains[domain], level, names[p], pulses[p], unknown[p], wanted);
    end
  endfunction

  // Capture: scan_en low long enough for the OCC's two pulses, the other OCC off
  task automatic capture(int domain, int level);
    logic opening;
    occ_core_en = domain == 0;
    occ_fe_en = domain == 1;
    #50;
    for (int p = 0; p < PROBES; p++) begin
      pulses[p] = 0;
      unknown[p] = 0;
    end
    held = 'x;
    opening = enable[domain];
    counting = 1;
    scan_en = 0;
    #300;
    scan_en = 1;
    #50;
    counting = 0;
    occ_core_en = 0;
    occ_fe_en = 0;
    for (int d = 0; d < 2; d++) begin
      expect_pulses(domain, level, 3 * d, d == domain ? 2 : 0);
      expect_pulses(domain, level, 3 * d + 1, d == domain ? 2 * level : 0);
      expect_pulses(domain, level, 3 * d + 2, d == domain ? 2 * level : 0);
    end
    if (opening !== 1'(level) || held[domain] !== 1'(level)) begin
      errors[domain]++;
      $display("%s enable %0d: enable %b before the first pulse and %b before the second",
               domains[domain], level, opening, held[domain]);
    end
    $display("%s enable %0d: new gate %0d pulses, flop %0d, root gate %0d; enable %b, %b",
             domains[domain], level, pulses[3 * domain + 1], pulses[3 * domain + 2], pulses[3 * domain],
             opening, held[domain]);
  endtask

  initial begin
    bit periods_exact;
    #200;
    for (int domain = 0; domain < 2; domain++)
      for (int level = 0; level < 2; level++) begin
        load(domain, level);
        capture(domain, level);
      end
    for (int domain = 0; domain < 2; domain++)
      $display("%s %s (flop %s): %s", domains[domain], gates[domain], flops[domain],
               errors[domain] == 0 ? "PASS, no pulse with the enable low and two with it high"
                                   : $sformatf("FAIL, %0d errors", errors[domain]));
    periods_exact = u_core_period.exact() && u_fe_period.exact() && u_pclk_period.exact();
    $display("periods: %s, %s, %s", u_core_period.report(), u_fe_period.report(), u_pclk_period.report());
    if (errors[0] + errors[1] == 0 && periods_exact)
      $display("GATED CAPTURE PASS");
    else if (errors[0] + errors[1] == 0)
      $error("GATED CAPTURE FAIL: clocks off their periods");
    else
      $error("GATED CAPTURE FAIL: %0d errors", errors[0] + errors[1]);
    $finish;
  end
endmodule
