// Activity bench for the idle power ratio: resets, configuration from the
// workload case, then the channels of +channels=MASK (hex, default all) fed at
// the nominal rate from their sample files, sym_ready high and APB idle.
// Activity is dumped from +start_ns for +window_ns into +vcd=FILE.
`timescale 1ns/1fs

module power_tb;

`ifdef DEMOD8
  localparam int CHANNELS = 8;
  localparam string CASE_ROOT = "tests/cases/eight/workload";
`else
  localparam int CHANNELS = 6;
  localparam string CASE_ROOT = "tests/cases/workload";
`endif
  localparam int SAMPLES = 620;
  localparam real NOMINAL_RATE = 10.72e-3;  // samples per ns per channel

  // Each period comes from +PORT_period_ns. The declarations below take it
  // before any process runs, so no clock starts with a period of zero.
  function automatic real period_ns(string port);
    real value = 0.0;
    if (!$value$plusargs({port, "_period_ns=%f"}, value) || !(value > 0.0))
      $fatal(1, "POWER BENCH FAIL: no +%s_period_ns", port);
    return value;
  endfunction

  real core_period = period_ns("clk_core");
  real fe_period = period_ns("clk_fe");
  real apb_period = period_ns("pclk");

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(0.37 * core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end
  initial begin
    #(0.61 * fe_period);
    forever #(fe_period / 2.0) clk_fe = ~clk_fe;
  end
  initial begin
    #(0.83 * apb_period);
    forever #(apb_period / 2.0) pclk = ~pclk;
  end

  clock_period #(.PORT("clk_core")) u_core_period (.clk(clk_core));
  clock_period #(.PORT("clk_fe")) u_fe_period (.clk(clk_fe));
  clock_period #(.PORT("pclk")) u_pclk_period (.clk(pclk));

  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic fe_valid = 1'b0;
  logic [2:0] fe_tag = 3'd0;
  logic [23:0] fe_data = 24'd0;
  logic sym_ready = 1'b1;
  logic [11:0] paddr = 12'd0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;

  wire sym_valid;
  wire [2:0] sym_tag;
  wire [9:0] sym_i;
  wire [9:0] sym_q;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [7:0] scan_out;

`ifdef DEMOD8
  demod8 dut (
`else
  demod dut (
`endif
    .clk_core    (clk_core),
    .clk_fe      (clk_fe),
    .pclk        (pclk),
    .scan_clk    (1'b0),
    .core_rst_n  (core_rst_n),
    .fe_rst_n    (fe_rst_n),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .occ_core_en (1'b0),
    .occ_fe_en   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .fe_valid    (fe_valid),
    .fe_tag      (fe_tag),
    .fe_data     (fe_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_tag     (sym_tag),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq)
  );

  // run options
  logic [CHANNELS-1:0] channels = '1;
  real start_ns = 20000.0;
  real window_ns = 20000.0;
  string vcd = "power.vcd";
  string case_root = CASE_ROOT;

  logic [31:0] config_words [2 + CHANNELS];
  logic [23:0] samples [CHANNELS][SAMPLES];
  bit feed_on = 1'b0;
  int sent [CHANNELS];
  real credit [CHANNELS];
  int round_robin = 0;
  int symbols = 0;
  int apb_errors = 0;

  // APB3 transfer with wait states
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = value;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1) @(posedge pclk);
    if (pslverr !== 1'b0)
      apb_errors++;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // samples at the nominal rate per enabled channel, round robin, one per clk_fe cycle at most
  always @(negedge clk_fe) begin
    fe_valid = 1'b0;
    if (feed_on) begin
      for (int k = 0; k < CHANNELS; k++)
        if (channels[k] && credit[k] < 2.0)
          credit[k] += NOMINAL_RATE * fe_period;
      for (int step = 0; step < CHANNELS; step++) begin
        int k;
        k = (round_robin + step) % CHANNELS;
        if (channels[k] && credit[k] >= 1.0) begin
          fe_valid = 1'b1;
          fe_tag = 3'(k);
          fe_data = samples[k][sent[k] % SAMPLES];
          sent[k]++;
          credit[k] -= 1.0;
          round_robin = (k + 1) % CHANNELS;
          break;
        end
      end
    end
  end

  always @(posedge clk_core)
    if (sym_valid === 1'b1 && sym_ready)
      symbols++;

  initial begin
    int handle;
    string line;
    int count;
    string counts = "";
    string periods;
    void'($value$plusargs("channels=%h", channels));
    void'($value$plusargs("start_ns=%f", start_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("cases=%s", case_root));
    $readmemh({case_root, "/config.hex"}, config_words);
    for (int k = 0; k < CHANNELS; k++) begin
      logic [23:0] buffer [SAMPLES];
      $readmemh($sformatf("%s/ch%0d_in.hex", case_root, k), buffer);
      for (int n = 0; n < SAMPLES; n++)
        samples[k][n] = buffer[n];
      sent[k] = 0;
      credit[k] = 0.0;
    end

    // resets low for 300 ns with every clock running
    #(300.0);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge pclk);

    // configuration: FE_CTRL, LOOP, CH_CFGn with ENABLE only for the chosen channels
    apb_write(12'h004, config_words[0]);
    apb_write(12'h008, config_words[1]);
    for (int k = 0; k < CHANNELS; k++)
      apb_write(12'h010 + 12'(4 * k), channels[k] ? config_words[2 + k] : (config_words[2 + k] & ~32'h1));
    $display("configured at %0.1f ns, channels %b", $realtime, channels);
    feed_on = 1'b1;

    // activity window
    if ($realtime < start_ns)
      #(start_ns - $realtime);
    $dumpfile(vcd);
    $dumpvars(2, power_tb.dut);
    $display("window from %0.1f ns for %0.1f ns", $realtime, window_ns);
    #(window_ns);
    $dumpflush;
    foreach (sent[k])
      counts = {counts, $sformatf(" %0d", sent[k])};
    periods = {u_core_period.report(), ", ", u_fe_period.report(), ", ", u_pclk_period.report()};
    $display("periods: %s", periods);
    if (!(u_core_period.exact() && u_fe_period.exact() && u_pclk_period.exact()))
      $error("POWER BENCH FAIL: clocks ran at %s", periods);
    else
      $display("POWER BENCH DONE: channels %b, samples sent%s, symbols %0d, APB errors %0d", channels, counts, symbols,
               apb_errors);
    $finish;
  end

endmodule
