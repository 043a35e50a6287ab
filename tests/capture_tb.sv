// Capture: each OCC gives two pulses at its functional period, none in shift
`timescale 1ns/1fs
`include "probes.svh"
module capture_tb;
  localparam int PROBES = 9;

  // Each period comes from +PORT_period_ns. The declarations below take it
  // before any process runs, so no clock starts with a period of zero.
  function automatic real period_ns(string port);
    real value = 0.0;
    if (!$value$plusargs({port, "_period_ns=%f"}, value) || !(value > 0.0))
      $fatal(1, "CAPTURE FAIL: no +%s_period_ns", port);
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
  logic [7:0] scan_out;
  logic sym_valid;
  logic [2:0] sym_tag;
  logic [9:0] sym_i;
  logic [9:0] sym_q;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  // Probes: OCC or test mux output, root gate output, one flop's clock pin
  wire [PROBES-1:0] probe = {
    `PROBE_PCLK_LEAF, `PROBE_PCLK_GATE, `PROBE_PCLK_OCC,
    `PROBE_FE_LEAF, `PROBE_FE_GATE, `PROBE_FE_OCC,
    `PROBE_CORE_LEAF, `PROBE_CORE_GATE, `PROBE_CORE_OCC};
  string names [PROBES] = '{"clk_core OCC", "clk_core gate", "clk_core flop",
                            "clk_fe OCC", "clk_fe gate", "clk_fe flop",
                            "pclk mux", "pclk gate", "pclk flop"};

  realtime pulses [PROBES][$];
  bit aligned [PROBES][$];
  realtime scan_rises [$];
  realtime core_rise;
  realtime fe_rise;
  bit counting = 0;
  int expected_pulses = 2;
  int errors = 0;

  always #(core_period / 2) clk_core = !clk_core;
  always #(fe_period / 2) clk_fe = !clk_fe;
  always #(pclk_period / 2) pclk = !pclk;

  clock_period #(.PORT("clk_core")) u_core_period (.clk(clk_core));
  clock_period #(.PORT("clk_fe")) u_fe_period (.clk(clk_fe));
  clock_period #(.PORT("pclk")) u_pclk_period (.clk(pclk));
  always @(posedge clk_core) core_rise = $realtime;
  always @(posedge clk_fe) fe_rise = $realtime;
  always @(posedge scan_clk) if (counting) scan_rises.push_back($realtime);

`ifdef DEMOD8
  demod8 dut (
`else
  demod dut (
`endif
    .clk_core, .clk_fe, .pclk, .scan_clk,
    .core_rst_n(1'b1), .fe_rst_n(1'b1), .presetn(1'b1),
    .test_mode, .scan_en, .occ_core_en, .occ_fe_en,
    .scan_in(8'd0), .scan_out,
    .fe_valid(1'b0), .fe_tag(3'd0), .fe_data(24'd0),
    .sym_valid, .sym_ready(1'b1), .sym_tag, .sym_i, .sym_q,
    .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),
    .prdata, .pready, .pslverr, .irq
  );

  // Pulses: rises from 0 to 1; an unknown probe while counting is an error
  for (genvar p = 0; p < PROBES; p++) begin : g_probe
    logic last = 0;
    always @(probe[p]) begin
      if (counting && $isunknown(probe[p])) begin
        errors++;
        $display("%s unknown at %t", names[p], $realtime);
      end
      if (counting && last === 1'b0 && probe[p] === 1'b1) begin
        pulses[p].push_back($realtime);
        aligned[p].push_back(p / 3 == 0 ? near($realtime, core_rise)
                           : p / 3 == 1 ? near($realtime, fe_rise) : 1'b1);
      end
      last = probe[p];
    end
  end

  task automatic start_phase();
    for (int p = 0; p < PROBES; p++) begin
      pulses[p].delete();
      aligned[p].delete();
    end
    scan_rises.delete();
    counting = 1;
  endtask

  task automatic shift(int cycles);
    repeat (cycles) begin
      #(scan_period / 2) scan_clk = 1;
      #(scan_period / 2) scan_clk = 0;
    end
  endtask

  function automatic bit near(realtime a, realtime b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  // Shift: every probe pulses with scan_clk and only then
  function automatic void check_shift(string phase);
    for (int p = 0; p < PROBES; p++) begin
      int wrong = 0;
      for (int i = 0; i < pulses[p].size(); i++)
        if (i >= scan_rises.size() || !near(pulses[p][i], scan_rises[i])) wrong++;
      if (pulses[p].size() != scan_rises.size() || wrong != 0) begin
        errors++;
        $display("%s: %s gave %0d pulses for %0d scan_clk rises, %0d off scan_clk",
                 phase, names[p], pulses[p].size(), scan_rises.size(), wrong);
      end
    end
    $display("%s: %0d pulses on every probe, each at a scan_clk rise", phase, scan_rises.size());
  endfunction

  // Capture: the enabled domain gives the expected pulses at its period, others none
  function automatic void check_capture(string phase, int domain, real period);
    for (int p = 0; p < PROBES; p++) begin
      int wanted = (p / 3 == domain) ? expected_pulses : 0;
      string spacing = "";
      if (pulses[p].size() != wanted) begin
        errors++;
        $display("%s: %s gave %0d pulses, %0d expected", phase, names[p], pulses[p].size(), wanted);
      end
      for (int i = 0; i < aligned[p].size(); i++)
        if (!aligned[p][i]) begin
          errors++;
          $display("%s: %s pulse %0d off its functional clock's rise", phase, names[p], i);
        end
      for (int i = 1; i < pulses[p].size(); i++) begin
        spacing = {spacing, $sformatf(" %.3f", pulses[p][i] - pulses[p][i - 1])};
        if (!near(pulses[p][i] - pulses[p][i - 1], period)) begin
          errors++;
          $display("%s: %s pulses %0d and %0d %.3f ns apart, %.3f expected",
                   phase, names[p], i - 1, i, pulses[p][i] - pulses[p][i - 1], period);
        end
      end
      if (p / 3 == domain)
        $display("%s: %s %0d pulses, spacing%s ns", phase, names[p], pulses[p].size(),
                 spacing == "" ? " none" : spacing);
    end
  endfunction

  // Capture window: scan_clk low, scan_en down long enough for many functional cycles
  task automatic capture(string phase, int domain, real period);
    #50;
    start_phase();
    scan_en = 0;
    #300;
    scan_en = 1;
    #50;
    counting = 0;
    check_capture(phase, domain, period);
  endtask

  initial begin
    void'($value$plusargs("pulses=%d", expected_pulses));
    #200;
    start_phase();
    shift(20);
    counting = 0;
    check_shift("shift 1");
    occ_core_en = 1;
    capture("capture clk_core", 0, core_period);
    occ_core_en = 0;
    start_phase();
    shift(20);
    counting = 0;
    check_shift("shift 2");
    occ_fe_en = 1;
    capture("capture clk_fe", 1, fe_period);
    occ_fe_en = 0;
    start_phase();
    shift(5);
    counting = 0;
    check_shift("shift 3");
    $display("periods: %s, %s, %s", u_core_period.report(), u_fe_period.report(), u_pclk_period.report());
    if (!(u_core_period.exact() && u_fe_period.exact() && u_pclk_period.exact()))
      errors++;
    if (errors == 0)
      $display("CAPTURE PASS");
    else
      $error("CAPTURE FAIL: %0d errors", errors);
    $finish;
  end
endmodule
