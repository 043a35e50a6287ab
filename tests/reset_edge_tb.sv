// Core reset at points all over the clk_core period: the output FIFO's inputs move only on clock edges
`timescale 1ns/1fs

module reset_edge_tb;

`ifdef DEMOD8
  localparam int CHANNELS = 8;
  localparam int SLOT_CYCLES = 3;
`else
  localparam int CHANNELS = 6;
  localparam int SLOT_CYCLES = 4;
`endif
  localparam int VISIT_SYMBOLS = 64;
  localparam int FRESH_SAMPLES = 160;
  localparam real RESET_NS = 200.0;
  localparam int APB_TIMEOUT = 2000;
  localparam real WATCHDOG_US = 2000.0;
  localparam int POINTS = 48;
  localparam int CHANNEL = 5;

  // Within this time of a clock edge a change counts as made by the edge, in a simulation without delays
  localparam real EDGE_TOLERANCE_NS = 0.001;

  localparam logic [11:0] CH_CFG_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h040;
  localparam logic [31:0] CHANNEL_ON = 32'h0100_0001;

  string bad_input = "";
  int max_errors = 12;

  // clocks
  function automatic real period_from(string port, real fallback);
    real value = fallback;
    void'($value$plusargs({port, "_period_ns=%f"}, value));
    return value;
  endfunction

  function automatic real core_period_from();
    real value = 0.0;
    if (!$value$plusargs("period_ns=%f", value))
      void'($value$plusargs("clk_core_period_ns=%f", value));
    return value;
  endfunction

  real core_period = core_period_from();
  real fe_period = period_from("clk_fe", 9.765);
  real apb_period = period_from("pclk", 20.0);

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic pclk = 1'b0;
  realtime core_rise = 0.0;

  initial begin
    if (core_period > 0.0) begin
      #(0.37 * core_period);
      forever begin
        core_rise = $realtime;
        clk_core = 1'b1;
        #(core_period / 2.0);
        clk_core = 1'b0;
        #(core_period / 2.0);
      end
    end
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

  // ports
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
    .clk_core, .clk_fe, .pclk, .scan_clk(1'b0),
    .core_rst_n, .fe_rst_n, .presetn,
    .test_mode(1'b0), .scan_en(1'b0), .occ_core_en(1'b0), .occ_fe_en(1'b0),
    .scan_in(8'd0), .scan_out,
    .fe_valid, .fe_tag, .fe_data,
    .sym_valid, .sym_ready, .sym_tag, .sym_i, .sym_q,
    .paddr, .psel, .penable, .pwrite, .pwdata,
    .prdata, .pready, .pslverr, .irq
  );

  // errors
  int errors = 0;
  int edge_errors = 0;
  int edge_count [string];
  int port_errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= max_errors)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int edge_total(string name);
    return edge_count.exists(name) ? edge_count[name] : 0;
  endfunction

  task automatic finish_run();
    $display("FIFO inputs off a clock edge: %0d (push %0d, push_tag %0d, push_i %0d, push_q %0d, tick %0d), port errors: %0d",
             edge_errors, edge_total("push"), edge_total("push_tag"), edge_total("push_i"), edge_total("push_q"),
             edge_total("tick"), port_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $error("BENCH FAIL: reset edge");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
    finish_run();
  end

  // FIFO inputs against the free clock that the FIFO runs on
  bit checking = 1'b0;
  realtime fifo_edge = 0.0;
  realtime reset_fall = 0.0;

  always @(posedge dut.u_out_fifo.clk)
    if (bad_input != "edge")
      fifo_edge = $realtime;

  always @(negedge dut.u_out_fifo.clk)
    if (bad_input == "edge")
      fifo_edge = $realtime;

  function automatic void edge_check(string name);
    if (checking && $realtime - fifo_edge > EDGE_TOLERANCE_NS) begin
      edge_errors++;
      edge_count[name] = edge_count.exists(name) ? edge_count[name] + 1 : 1;
      fail($sformatf("FIFO input %s changed %0.3f ns after a clk_core edge (core_rst_n fell %0.3f ns before)", name,
                     $realtime - fifo_edge, $realtime - reset_fall));
    end
  endfunction

  always @(dut.u_out_fifo.push) edge_check("push");
  always @(dut.u_out_fifo.push_tag) edge_check("push_tag");
  always @(dut.u_out_fifo.push_i) edge_check("push_i");
  always @(dut.u_out_fifo.push_q) edge_check("push_q");
  always @(dut.u_out_fifo.tick) edge_check("tick");

  // sym_valid moves on clk_core edges only, and is low from the third edge after core_rst_n falls
  always @(sym_valid)
    if (checking && $realtime - core_rise > EDGE_TOLERANCE_NS) begin
      port_errors++;
      fail($sformatf("sym_valid changed %0.3f ns after a clk_core edge", $realtime - core_rise));
    end

  always begin
    @(negedge core_rst_n);
    repeat (3) @(posedge clk_core);
    #(0.01);
    while (!core_rst_n) begin
      if (checking && sym_valid !== 1'b0) begin
        port_errors++;
        fail("sym_valid high three clk_core edges after core_rst_n fell");
      end
      @(posedge clk_core);
      #(0.01);
    end
  end

  // samples
  int feed_index = 0;
  int feed_limit = 0;

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    return value ^ (value >> 16);
  endfunction

  always begin
    @(negedge clk_fe);
    fe_valid = 1'b0;
    fe_tag = 3'($urandom);
    fe_data = 24'($urandom);
    if (feed_index < feed_limit) begin
      logic [31:0] hash;
      hash = mix(32'(feed_index) ^ 32'h5EED_0000);
      fe_valid = 1'b1;
      fe_tag = 3'(CHANNEL);
      fe_data = {12'(-90 + int'(hash[19:10]) - 512), 12'(150 + int'(hash[9:0]) - 512)};
      feed_index++;
    end
  end

  task automatic feed_fresh();
    feed_limit = 0;
    feed_index = 0;
    feed_limit = FRESH_SAMPLES;
  endtask

  // Symbols of the channel, each against the next symbol of its fresh visit, so that a symbol cut by the reset
  // shows as a wrong value or tag
  logic [19:0] reference [VISIT_SYMBOLS];
  bit recording = 1'b0;
  int expected = 0;
  int transfers = 0;

  always begin
    @(negedge clk_core);
    #(core_period / 2.0 - 0.01);
    if (sym_valid === 1'b1 && sym_ready) begin
      transfers++;
      if (sym_tag !== 3'(CHANNEL) || $isunknown({sym_i, sym_q})) begin
        port_errors++;
        fail($sformatf("symbol with tag %b i %b q %b, only channel %0d runs", sym_tag, sym_i, sym_q, CHANNEL));
      end else if (expected >= VISIT_SYMBOLS) begin
        port_errors++;
        fail($sformatf("symbol %0d of a visit of %0d", expected, VISIT_SYMBOLS));
      end else if (recording) begin
        reference[expected] = {sym_q, sym_i};
        expected++;
      end else begin
        if ({sym_q, sym_i} !== reference[expected]) begin
          port_errors++;
          fail($sformatf("symbol %0d: i %0d q %0d, expected i %0d q %0d", expected, $signed(sym_i), $signed(sym_q),
                         $signed(reference[expected][9:0]), $signed(reference[expected][19:10])));
        end
        expected++;
      end
    end
  end

  // APB
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #(apb_period / 2.0 - 0.02);
      if (pready === 1'b1)
        break;
      if (++waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h gets no pready", write ? "write" : "read", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = prdata;
    @(posedge pclk);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wait_active();
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + 30000.0;
    forever begin
      apb_transfer(1'b0, STATUS_ADDR, 32'h0, status);
      if (status[CHANNEL] && status[8 + CHANNEL])
        break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS %h: channel %0d never active", status, CHANNEL));
        break;
      end
    end
  endtask

  task automatic wait_symbols(int count);
    realtime deadline;
    deadline = $realtime + 40000.0;
    while (expected < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("%0d symbols of the visit, waiting for %0d", expected, count));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  initial begin
    void'($value$plusargs("bad=%s", bad_input));
    void'($value$plusargs("max_errors=%d", max_errors));
    $display("reset edge, periods clk_core %0.3f clk_fe %0.3f pclk %0.3f ns%s", core_period, fe_period, apb_period,
             bad_input != "" ? {", bad input ", bad_input} : "");
    if (!(core_period > 0.0)) begin
      fail("no clk_core period: give +period_ns or +clk_core_period_ns");
      finish_run();
    end
    if (bad_input != "" && bad_input != "edge" && bad_input != "reference")
      fail($sformatf("no bad input %s", bad_input));

    #(RESET_NS + 50.0);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    begin
      logic [31:0] unused;
      apb_transfer(1'b1, CH_CFG_ADDR + 12'(4 * CHANNEL), CHANNEL_ON, unused);
    end
    wait_active();
    checking = 1'b1;

    // the first visit after reset is the reference
    recording = 1'b1;
    expected = 0;
    feed_fresh();
    wait_symbols(VISIT_SYMBOLS);
    recording = 1'b0;
    if (bad_input == "reference")
      reference[3] ^= 20'h1;
    #(500.0);

    // the channel starts each point from its initial context with an empty ring, after a reset with nothing running
    reset_fall = $realtime;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_active();

    // Each point drops core_rst_n at its own offset from a clk_core edge, in a cycle of its own within the slot,
    // during a visit of its own length. Every fourth point first holds sym_ready low until the FIFO stops the core,
    // which closes its clock gate. The last two points are 0.05 ns after and 0.17 ns before an edge.
    for (int point = 0; point < POINTS + 2; point++) begin
      real offset;
      int symbol;
      offset = point < POINTS ? core_period * (real'((point * 7) % 24) + 0.5) / 24.0
             : point == POINTS ? 0.05 : core_period - 0.17;
      symbol = 4 + (point * 11) % 52;
      expected = 0;
      feed_fresh();
      wait_symbols(symbol);
      if (point % 4 == 3) begin
        @(negedge clk_core);
        sym_ready = 1'b0;
        repeat (40 * SLOT_CYCLES) @(posedge clk_core);
      end
      repeat (point % SLOT_CYCLES) @(posedge clk_core);
      #(offset);
      reset_fall = $realtime;
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      @(negedge clk_core);
      sym_ready = 1'b1;
      feed_limit = 0;
      wait_active();
      #(300.0);
    end

    if (transfers < VISIT_SYMBOLS * 2)
      fail($sformatf("only %0d symbols transferred", transfers));
    if (!clock_exact(u_core_period.shortest, u_core_period.longest, u_core_period.rises, core_period)
        || !clock_exact(u_fe_period.shortest, u_fe_period.longest, u_fe_period.rises, fe_period)
        || !clock_exact(u_pclk_period.shortest, u_pclk_period.longest, u_pclk_period.rises, apb_period))
      fail("clocks off their periods");
    $display("%0d core resets, %0d symbols transferred, simulated %0.1f us", POINTS + 2, transfers, $realtime / 1000.0);
    finish_run();
  end

  function automatic bit clock_exact(realtime shortest, realtime longest, int rises, real period);
    return rises >= 2 && shortest > period - 0.5e-6 && longest < period + 0.5e-6;
  endfunction

endmodule
