// Restarts, resets and stops of channels, checked against a fresh first visit
`timescale 1ns/1fs

module restart_tb;

`ifdef DEMOD8
  localparam int CHANNELS = 8;
  localparam int SLOT_CYCLES = 3;
  localparam int START_GAP = 13;
`else
  localparam int CHANNELS = 6;
  localparam int SLOT_CYCLES = 4;
  localparam int START_GAP = 12;
`endif
  localparam int VISIT_SYMBOLS = 64;
  localparam int READY_FILL = 133;
  localparam real NOMINAL_RATE = 10.72e-3;
  localparam real RESET_NS = 200.0;
  localparam int APB_TIMEOUT = 2000;
  localparam real WATCHDOG_US = 3000.0;

  // A fresh visit is fed this many samples, so that it starts and never runs short, and no second visit follows
  localparam int FRESH_SAMPLES = 160;

  // Symbols of the old visit that may still leave once a disable write has ended: those under way (a symbol is
  // pushed into the output FIFO about 14 cycles after it starts, five at three cycles a slot), those that start
  // while the disable crosses to the core, and one more. A stopped core adds the up to seven that the FIFO holds.
  localparam int RUNNING_LEFTOVER = 10;
  localparam int STOPPED_LEFTOVER = 18;

  // register map
  localparam logic [11:0] FE_CTRL_ADDR = 12'h004;
  localparam logic [11:0] CH_CFG_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h040;
  localparam logic [31:0] CH_CFG_RESET = 32'h0100_0000;
  localparam logic [31:0] ENABLE_BIT = 32'h0000_0001;

  typedef bit [CHANNELS-1:0] channel_mask_t;

  // run options
  string test_name = "";
  string bad_input = "";
  int seed = 1;
  int max_errors = 8;
  int quick_restarts = 800;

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

  initial begin
    if (core_period > 0.0) begin
      #(0.37 * core_period);
      forever begin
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
  logic sym_ready = 1'b0;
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

  // errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= max_errors)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors, first: %s", test_name, errors, first_error);
      $error("BENCH FAIL: test %s", test_name);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, WATCHDOG_US));
    finish_run();
  end

  // samples
  typedef enum int {FEED_OFF, FEED_SEQUENCE, FEED_LEVEL} feed_kind_t;
  localparam int SEQUENCE_FRESH = 1;
  localparam int SEQUENCE_FILLER = 2;

  feed_kind_t feed_kind [CHANNELS];
  int feed_sequence [CHANNELS];
  int feed_index [CHANNELS];
  int feed_limit [CHANNELS];
  logic [23:0] feed_level [CHANNELS];
  real feed_rate [CHANNELS];
  real feed_credit [CHANNELS];
  int filler_count [CHANNELS];
  int round_robin = 0;

  initial
    for (int k = 0; k < CHANNELS; k++) begin
      feed_kind[k] = FEED_OFF;
      feed_sequence[k] = SEQUENCE_FILLER;
      feed_index[k] = 0;
      feed_limit[k] = 0;
      feed_level[k] = 24'h0;
      feed_rate[k] = 0.0;
      feed_credit[k] = 0.0;
      filler_count[k] = 0;
    end

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    return value ^ (value >> 16);
  endfunction

  // Random I and Q within +-512 around a DC offset, so that the DC accumulators matter
  function automatic logic [23:0] sequence_sample(int sequence_id, int channel, int index);
    logic [31:0] hash;
    int value_i;
    int value_q;
    hash = mix(32'(sequence_id) * 32'h0100_0193 ^ 32'(channel) << 20 ^ 32'(index) ^ 32'(seed) << 27);
    value_i = 150 + int'(hash[9:0]) - 512;
    value_q = -90 + int'(hash[19:10]) - 512;
    return {12'(value_q), 12'(value_i)};
  endfunction

  function automatic bit can_send(int k);
    case (feed_kind[k])
      FEED_SEQUENCE: if (feed_index[k] >= feed_limit[k]) return 1'b0;
      FEED_LEVEL: ;
      default: return 1'b0;
    endcase
    return feed_rate[k] == 0.0 || feed_credit[k] >= 1.0;
  endfunction

  always begin
    @(negedge clk_fe);
    fe_valid = 1'b0;
    fe_tag = 3'($urandom);
    fe_data = 24'($urandom);
    for (int k = 0; k < CHANNELS; k++)
      if (feed_kind[k] != FEED_OFF && feed_rate[k] > 0.0 && feed_credit[k] < 2.0)
        feed_credit[k] += feed_rate[k] * fe_period;
    for (int step = 0; step < CHANNELS; step++) begin
      int k;
      k = (round_robin + step) % CHANNELS;
      if (can_send(k)) begin
        fe_valid = 1'b1;
        fe_tag = 3'(k);
        if (feed_kind[k] == FEED_LEVEL) begin
          fe_data = feed_level[k];
        end else begin
          fe_data = sequence_sample(feed_sequence[k], k, feed_index[k]);
          if (feed_sequence[k] == SEQUENCE_FILLER)
            filler_count[k]++;
          feed_index[k]++;
        end
        if (feed_rate[k] > 0.0)
          feed_credit[k] -= 1.0;
        round_robin = (k + 1) % CHANNELS;
        break;
      end
    end
  end

  // the fresh sequence from its first sample, or filler, up to a count
  task automatic feed_sequence_start(int channel, int sequence_id, int count, real rate);
    feed_kind[channel] = FEED_OFF;
    feed_sequence[channel] = sequence_id;
    feed_index[channel] = sequence_id == SEQUENCE_FILLER ? filler_count[channel] : 0;
    feed_limit[channel] = feed_index[channel] + count;
    feed_rate[channel] = rate;
    feed_credit[channel] = 0.0;
    feed_kind[channel] = FEED_SEQUENCE;
  endtask

  task automatic feed_stop(int channel);
    feed_kind[channel] = FEED_OFF;
  endtask

  // until the channel's sequence has been sent, then until its last sample is in the ring
  task automatic feed_wait(int channel, real timeout_us = 100.0);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (feed_kind[channel] == FEED_SEQUENCE && feed_index[channel] < feed_limit[channel]) begin
      if ($realtime > deadline) begin
        fail($sformatf("channel %0d: samples not sent after %0.0f us", channel, timeout_us));
        return;
      end
      @(posedge clk_fe);
    end
    repeat (8) @(posedge clk_fe);
  endtask

  // symbols and the clk_core cycle of their transfer, the latest LOG_SIZE of each channel, by their count since the
  // start
  localparam int LOG_SIZE = 4096;
  logic [19:0] symbol_log [CHANNELS][LOG_SIZE];
  int symbol_cycle [CHANNELS][LOG_SIZE];
  int symbol_count [CHANNELS];
  int core_cycles = 0;
  bit ready_hold = 1'b0;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  logic [22:0] prev_symbol = 23'h0;

  initial
    for (int k = 0; k < CHANNELS; k++)
      symbol_count[k] = 0;

  always begin
    @(negedge clk_core);
    core_cycles++;
    sym_ready = !ready_hold;
    #(core_period / 2.0 - 0.01);
    take_symbol();
  end

  function automatic void take_symbol();
    if (prev_valid && !prev_ready && (sym_valid !== 1'b1 || {sym_tag, sym_i, sym_q} !== prev_symbol))
      fail($sformatf("symbol %h changed to %h (sym_valid %b) while sym_ready was low", prev_symbol,
                     {sym_tag, sym_i, sym_q}, sym_valid));
    if (sym_valid === 1'b1 && sym_ready) begin
      int tag;
      tag = int'(sym_tag);
      if ($isunknown({sym_tag, sym_i, sym_q}) || tag >= CHANNELS)
        fail($sformatf("symbol with tag %b, i %b, q %b", sym_tag, sym_i, sym_q));
      else begin
        symbol_log[tag][symbol_count[tag] % LOG_SIZE] = {sym_q, sym_i};
        symbol_cycle[tag][symbol_count[tag] % LOG_SIZE] = core_cycles;
        symbol_count[tag]++;
      end
    end
    prev_valid = sym_valid === 1'b1;
    prev_ready = sym_ready;
    prev_symbol = {sym_tag, sym_i, sym_q};
  endfunction

  function automatic int received(int channel);
    return symbol_count[channel];
  endfunction

  function automatic logic [19:0] symbol_at(int channel, int index);
    return symbol_log[channel][index % LOG_SIZE];
  endfunction

  function automatic int cycle_at(int channel, int index);
    return symbol_cycle[channel][index % LOG_SIZE];
  endfunction

  function automatic string symbol_text(logic [19:0] symbol);
    return $sformatf("i %0d q %0d", $signed(symbol[9:0]), $signed(symbol[19:10]));
  endfunction

  task automatic wait_received(int channel, int count, string what, real timeout_us = 100.0);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (received(channel) < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: channel %0d has %0d symbols, waiting for %0d", what, channel, received(channel), count));
        return;
      end
      #(50.0);
    end
  endtask

  // no transfer for the given time
  task automatic wait_quiet(real quiet_ns);
    int total;
    int earlier;
    forever begin
      earlier = 0;
      for (int k = 0; k < CHANNELS; k++)
        earlier += received(k);
      #(quiet_ns);
      total = 0;
      for (int k = 0; k < CHANNELS; k++)
        total += received(k);
      if (total == earlier)
        break;
    end
  endtask

  // APB
  // Signals change at falling pclk edges and pready is sampled just before the rising edge. With chain set the
  // select stays high, so that the next transfer's setup phase follows at once.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit chain,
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
        fail($sformatf("APB %s of %h gets no pready after %0d cycles", write ? "write" : "read", address, waits));
        break;
      end
      @(negedge pclk);
    end
    rdata = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("APB %s of %h ends with pslverr %b", write ? "write" : "read", address, pslverr));
    @(posedge pclk);
    if (!chain) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit chain = 1'b0);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, chain, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, 1'b0, data);
  endtask

  function automatic logic [11:0] ch_cfg_addr(int channel);
    return CH_CFG_ADDR + 12'(4 * channel);
  endfunction

  // ACTIVE_CORE and ACTIVE_FE of every channel in mask read value, polled back to back
  task automatic wait_active(channel_mask_t mask, channel_mask_t value, real timeout_us = 30.0);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      apb_read(STATUS_ADDR, status);
      if ((status[CHANNELS-1:0] & mask) == (value & mask) && (status[8 +: CHANNELS] & mask) == (value & mask))
        break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS %h: ACTIVE_CORE %b and ACTIVE_FE %b never reached %b on %b", status,
                       status[CHANNELS-1:0], status[8 +: CHANNELS], value, mask));
        break;
      end
    end
  endtask

  function automatic channel_mask_t channel_bit(int channel);
    return channel_mask_t'(1) << channel;
  endfunction

  // disable, wait until both domains show it, enable, wait again: the slow restart of a channel with no samples
  task automatic slow_restart(int channel, logic [31:0] config_word);
    apb_write(ch_cfg_addr(channel), config_word & ~ENABLE_BIT);
    wait_active(channel_bit(channel), '0);
    apb_write(ch_cfg_addr(channel), config_word | ENABLE_BIT);
    wait_active(channel_bit(channel), channel_bit(channel));
  endtask

  // all three resets from the start, then a few pclk cycles before the first transfer
  task automatic bring_up();
    #(RESET_NS + 50.0);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // reference visits
  logic [19:0] reference [CHANNELS][VISIT_SYMBOLS];
  int leftover_worst = 0;
  int checks_done = 0;
  int fresh_start = 0;

  // first visit of a freshly enabled channel with an empty ring, fed by the caller
  task automatic record_reference(int channel, int count, int mark);
    wait_received(channel, mark + count, $sformatf("reference visit of channel %0d", channel));
    for (int n = 0; n < count && mark + n < received(channel); n++)
      reference[channel][n] = symbol_at(channel, mark + n);
    if (bad_input == "reference")
      reference[channel][1] ^= 20'h1;
    $display("reference of channel %0d: %0d symbols, first %s, last %s", channel, count,
             symbol_text(reference[channel][0]), symbol_text(reference[channel][count - 1]));
  endtask

  function automatic int matching(int channel, int first, int count);
    int same;
    same = 0;
    while (same < count && first + same < received(channel) && symbol_at(channel, first + same) == reference[channel][same])
      same++;
    return same;
  endfunction

  // After mark the channel delivers at most leftover symbols of its old visit, then a visit whose first count
  // symbols are those of the reference.
  task automatic check_fresh(int channel, int mark, int leftover, int count, string label, real timeout_us = 60.0);
    realtime deadline;
    int best;
    int best_start;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      for (int lead = 0; lead <= leftover; lead++)
        if (matching(channel, mark + lead, count) == count) begin
          checks_done++;
          fresh_start = mark + lead;
          if (lead > leftover_worst)
            leftover_worst = lead;
          if (lead > 0)
            $display("%s: channel %0d delivered %0d symbols of its old visit", label, channel, lead);
          return;
        end
      if (received(channel) >= mark + leftover + count || $realtime > deadline)
        break;
      #(50.0);
    end
    best = -1;
    best_start = 0;
    for (int lead = 0; lead <= leftover; lead++)
      if (matching(channel, mark + lead, count) > best) begin
        best = matching(channel, mark + lead, count);
        best_start = lead;
      end
    if (received(channel) < mark + count)
      fail($sformatf("%s: channel %0d delivered %0d symbols, no visit of %0d from the initial context", label, channel,
                     received(channel) - mark, count));
    else if (mark + best_start + best >= received(channel))
      fail($sformatf("%s: channel %0d, no visit from the initial context; after %0d of %0d symbols %0d of %0d match",
                     label, channel, best_start, received(channel) - mark, best, count));
    else
      fail($sformatf("%s: channel %0d, no visit from the initial context within %0d symbols; after %0d symbols %0d of %0d match, symbol %0d is %s, expected %s",
                     label, channel, received(channel) - mark, best_start, best, count, best,
                     symbol_text(symbol_at(channel, mark + best_start + best)), symbol_text(reference[channel][best])));
  endtask

  // runs
  // a configuration word with GAIN 1.0 and ENABLE
  localparam logic [31:0] CHANNEL_ON = CH_CFG_RESET | ENABLE_BIT;

  // Control: slow restarts of a channel alone, idle and at symbols 20 and 50 of a running visit, with no sample on
  // the way
  task automatic run_fresh_restart();
    int channel;
    int first;
    int mark;
    channel = 1;
    bring_up();
    apb_write(ch_cfg_addr(channel), CHANNEL_ON);
    wait_active(channel_bit(channel), channel_bit(channel));
    mark = received(channel);
    feed_sequence_start(channel, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
    record_reference(channel, VISIT_SYMBOLS, mark);
    wait_quiet(500.0);

    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        first = received(channel);
        feed_sequence_start(channel, SEQUENCE_FILLER, 400, 0.0);
        wait_received(channel, first + (pass == 1 ? 20 : 50), "visit before the restart");
        feed_stop(channel);
      end
      apb_write(ch_cfg_addr(channel), CH_CFG_RESET);
      mark = received(channel);
      wait_active(channel_bit(channel), '0);
      apb_write(ch_cfg_addr(channel), CHANNEL_ON);
      wait_active(channel_bit(channel), channel_bit(channel));
      #(1000.0);
      feed_sequence_start(channel, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
      check_fresh(channel, mark, pass > 0 ? RUNNING_LEFTOVER : 0, VISIT_SYMBOLS, $sformatf("slow restart %0d", pass));
      wait_quiet(500.0);
    end
  endtask

  // points of a sweep that failed
  string failed_points [$];

  function automatic void note_point(int errors_before, string point);
    if (errors != errors_before)
      failed_points.push_back(point);
  endfunction

  // a disable and at once an enable, the second write waiting for the first to be taken
  task automatic restart_at_once(input int channel, input logic [31:0] config_word, output int mark);
    apb_write(ch_cfg_addr(channel), config_word & ~ENABLE_BIT, 1'b1);
    mark = received(channel);
    apb_write(ch_cfg_addr(channel), config_word | ENABLE_BIT);
  endtask

  // Restart of the channel chosen for the next visit while another channel's visit runs, the chosen channel holding
  // 180 unread samples, then restart of a channel alone at the end of its visit, chosen again for the next one
  task automatic run_restart_chosen();
    int served;
    int chosen;
    int mark;
    int errors_before;
    served = 3;
    chosen = 4;
    bring_up();
    apb_write(ch_cfg_addr(served), CHANNEL_ON);
    apb_write(ch_cfg_addr(chosen), CHANNEL_ON);
    wait_active(channel_bit(served) | channel_bit(chosen), channel_bit(served) | channel_bit(chosen));
    mark = received(chosen);
    feed_sequence_start(chosen, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
    record_reference(chosen, VISIT_SYMBOLS, mark);
    wait_quiet(500.0);

    // The port shows a symbol some slots after the core starts it, and the writes take a few more, so the sweep
    // starts well before symbol 52
    for (int trigger = 40; trigger < VISIT_SYMBOLS; trigger++) begin
      string label;
      int served_mark;
      label = $sformatf("restart of channel %0d at symbol %0d of channel %0d", chosen, trigger, served);
      errors_before = errors;

      // both rings empty and both contexts invalid, then a visit of the chosen channel so that it has a context
      slow_restart(served, CHANNEL_ON);
      slow_restart(chosen, CHANNEL_ON);
      #(500.0);
      mark = received(chosen);
      feed_sequence_start(chosen, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
      check_fresh(chosen, mark, 0, VISIT_SYMBOLS, $sformatf("visit before the %s", label));
      feed_wait(chosen);
      wait_quiet(300.0);

      // 31 to 33 samples are left: up to 129, short of ready, then the served channel's visit, then 51 more
      feed_sequence_start(chosen, SEQUENCE_FILLER, 129 - (FRESH_SAMPLES - 2 * VISIT_SYMBOLS - 1), 0.0);
      feed_wait(chosen);
      served_mark = received(served);
      feed_sequence_start(served, SEQUENCE_FILLER, READY_FILL + 2, 0.0);
      feed_wait(served);
      feed_sequence_start(chosen, SEQUENCE_FILLER, 51, 0.0);

      wait_received(served, served_mark + trigger, label);
      restart_at_once(chosen, CHANNEL_ON, mark);
      #(3000.0);
      wait_active(channel_bit(served) | channel_bit(chosen), channel_bit(served) | channel_bit(chosen));
      if (received(served) != served_mark + VISIT_SYMBOLS)
        fail($sformatf("%s: channel %0d delivered %0d symbols in its visit", label, served,
                       received(served) - served_mark));
      feed_sequence_start(chosen, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
      check_fresh(chosen, mark, RUNNING_LEFTOVER, VISIT_SYMBOLS, label);
      wait_quiet(500.0);
      note_point(errors_before, $sformatf("chosen %0d", trigger));
    end
    apb_write(ch_cfg_addr(served), CH_CFG_RESET);
    wait_active(channel_bit(served), '0);

    // the channel in service alone, fed enough to be chosen again, restarted with its last samples on the way
    for (int trigger = 40; trigger < VISIT_SYMBOLS; trigger++) begin
      string label;
      int first;
      label = $sformatf("restart of channel %0d at symbol %0d of its own visit", chosen, trigger);
      errors_before = errors;
      slow_restart(chosen, CHANNEL_ON);
      first = received(chosen);
      feed_sequence_start(chosen, SEQUENCE_FILLER, 280, 0.0);
      wait_received(chosen, first + trigger, label);
      feed_stop(chosen);
      restart_at_once(chosen, CHANNEL_ON, mark);
      wait_active(channel_bit(chosen), channel_bit(chosen));
      #(3000.0);
      feed_sequence_start(chosen, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
      check_fresh(chosen, mark, RUNNING_LEFTOVER, VISIT_SYMBOLS, label);
      wait_quiet(500.0);
      note_point(errors_before, $sformatf("in service %0d", trigger));
    end
  endtask

  // Restarts after presetn. First a channel alone that became ready just as the reset configuration arrived, then a
  // channel chosen for the next visit while another one runs. Every point checks that nothing of the channel leaves
  // after its enable, and every tenth point also checks the visit that the fresh sequence then gives.
  task automatic run_restart_presetn();
    int alone;
    int served;
    int chosen;
    int mark;
    int errors_before;
    alone = 0;
    served = 3;
    chosen = 4;
    bring_up();
    for (int k = 0; k < CHANNELS; k++)
      if (k == alone || k == chosen) begin
        apb_write(ch_cfg_addr(k), CHANNEL_ON);
        wait_active(channel_bit(k), channel_bit(k));
        mark = received(k);
        feed_sequence_start(k, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
        record_reference(k, VISIT_SYMBOLS, mark);
        wait_quiet(500.0);
      end

    // the 133rd sample from 250 ns before to 150 ns after the release, in steps of half a clk_fe cycle
    for (int step = 0; step <= 80; step++) begin
      real offset;
      string label;
      offset = -250.0 + 5.0 * step;
      label = $sformatf("presetn with the 133rd sample %0.0f ns after its release", offset);
      errors_before = errors;

      slow_restart(alone, CHANNEL_ON);
      feed_sequence_start(alone, SEQUENCE_FILLER, READY_FILL - 1, 0.0);
      feed_wait(alone);
      #(300.0);
      // both from the earlier of the fall and the sample
      fork
        begin
          #(offset < -RESET_NS ? -RESET_NS - offset : 0.0);
          presetn = 1'b0;
          #(RESET_NS);
          presetn = 1'b1;
        end
        begin
          #(offset < -RESET_NS ? 0.0 : RESET_NS + offset);
          feed_sequence_start(alone, SEQUENCE_FILLER, 1, 0.0);
        end
      join
      #(4500.0);
      mark = received(alone);
      apb_write(ch_cfg_addr(alone), CHANNEL_ON);
      wait_active(channel_bit(alone), channel_bit(alone));
      #(2000.0);
      if (received(alone) != mark)
        fail($sformatf("%s: channel %0d delivered %0d symbols after its enable, with no new sample", label, alone,
                       received(alone) - mark));
      else if (step % 10 == 0) begin
        feed_sequence_start(alone, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
        check_fresh(alone, mark, 0, VISIT_SYMBOLS, label);
        wait_quiet(500.0);
      end
      note_point(errors_before, $sformatf("alone %0.0f ns", offset));
    end
    apb_write(ch_cfg_addr(alone), CH_CFG_RESET);
    wait_active(channel_bit(alone), '0);

    // presetn from symbol 30 to 63 of the served channel's visit, with 180 samples of the chosen channel unread
    for (int trigger = 30; trigger < VISIT_SYMBOLS; trigger++) begin
      string label;
      int served_mark;
      label = $sformatf("presetn at symbol %0d of channel %0d, channel %0d chosen", trigger, served, chosen);
      errors_before = errors;
      apb_write(ch_cfg_addr(served), CHANNEL_ON);
      apb_write(ch_cfg_addr(chosen), CHANNEL_ON);
      wait_active(channel_bit(served) | channel_bit(chosen), channel_bit(served) | channel_bit(chosen));
      feed_sequence_start(chosen, SEQUENCE_FILLER, 129, 0.0);
      feed_wait(chosen);
      served_mark = received(served);
      feed_sequence_start(served, SEQUENCE_FILLER, READY_FILL + 2, 0.0);
      feed_wait(served);
      feed_sequence_start(chosen, SEQUENCE_FILLER, 51, 0.0);
      wait_received(served, served_mark + trigger, label);
      presetn = 1'b0;
      #(RESET_NS);
      presetn = 1'b1;
      #(4500.0);
      mark = received(chosen);
      apb_write(ch_cfg_addr(chosen), CHANNEL_ON);
      wait_active(channel_bit(chosen), channel_bit(chosen));
      #(2000.0);
      if (received(chosen) != mark)
        fail($sformatf("%s: channel %0d delivered %0d symbols after its enable, with no new sample", label, chosen,
                       received(chosen) - mark));
      else if (trigger % 10 == 0) begin
        feed_sequence_start(chosen, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
        check_fresh(chosen, mark, 0, VISIT_SYMBOLS, label);
        wait_quiet(500.0);
      end
      apb_write(ch_cfg_addr(chosen), CH_CFG_RESET);
      wait_active(channel_bit(chosen), '0);
      note_point(errors_before, $sformatf("chosen %0d", trigger));
    end
  endtask

  // until the channel's current visit has delivered the given number of symbols, visits counted from first
  task automatic wait_visit_symbol(int channel, int first, int symbol, string what);
    int target;
    target = first + ((received(channel) - first) / VISIT_SYMBOLS) * VISIT_SYMBOLS + symbol;
    if (target <= received(channel))
      target += VISIT_SYMBOLS;
    wait_received(channel, target, what);
  endtask

  // sym_ready low until the FIFO holds six symbols and the core has stopped
  task automatic stop_core();
    ready_hold = 1'b1;
    repeat (40 * SLOT_CYCLES) @(posedge clk_core);
  endtask

  // Events while the output FIFO holds the core stopped: a front-end reset, a restart of the channel in service, or
  // the enable of another channel. Channels are fed at the nominal rate.
  typedef enum int {STOP_FE_RESET, STOP_RESTART, STOP_ENABLE_OTHER} stop_event_t;

  task automatic run_stall(stop_event_t stop_event);
    int channel;
    int other;
    int first;
    int mark;
    int cases;
    logic [31:0] status;
    channel = 2;
    other = 4;
    bring_up();

    // the reference of the channel that is checked, from its first enable
    if (stop_event == STOP_ENABLE_OTHER) begin
      apb_write(ch_cfg_addr(other), CHANNEL_ON);
      wait_active(channel_bit(other), channel_bit(other));
      mark = received(other);
      feed_sequence_start(other, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
      record_reference(other, VISIT_SYMBOLS, mark);
      wait_quiet(500.0);
      apb_write(ch_cfg_addr(other), CH_CFG_RESET);
      wait_active(channel_bit(other), '0);
      apb_write(ch_cfg_addr(channel), CHANNEL_ON);
      wait_active(channel_bit(channel), channel_bit(channel));
      first = received(channel);
      feed_sequence_start(channel, SEQUENCE_FILLER, 1 << 30, NOMINAL_RATE);
    end else begin
      apb_write(ch_cfg_addr(channel), CHANNEL_ON);
      wait_active(channel_bit(channel), channel_bit(channel));
      first = received(channel);
      feed_sequence_start(channel, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
      record_reference(channel, VISIT_SYMBOLS, first);
      feed_sequence_start(channel, SEQUENCE_FILLER, 1 << 30, NOMINAL_RATE);
    end

    cases = stop_event == STOP_RESTART ? 3 : 4;
    for (int item = 0; item < cases; item++) begin
      string label;
      int stop_symbol;
      int reset_ns;
      int ready_cycles;
      int other_samples;
      stop_symbol = item == 0 ? 10 : item == 1 ? 33 : item == 2 ? 50 : 21;
      reset_ns = 200 + 100 * (item % 3);
      ready_cycles = 100 + 200 * item;
      other_samples = 20 + 20 * (item % 3);
      wait_visit_symbol(channel, first, stop_symbol, "visit before the stop");
      stop_core();

      case (stop_event)
        STOP_FE_RESET: begin
          label = $sformatf("fe_rst_n for %0d ns at symbol %0d, sym_ready %0d cycles after its release", reset_ns,
                            stop_symbol, ready_cycles);
          feed_stop(channel);
          mark = received(channel);
          fe_rst_n = 1'b0;
          #(1.0 * reset_ns);
          fe_rst_n = 1'b1;
          fork
            begin
              repeat (ready_cycles) @(posedge clk_core);
              ready_hold = 1'b0;
            end
            begin
              wait_active(channel_bit(channel), channel_bit(channel));
              feed_sequence_start(channel, SEQUENCE_FRESH, FRESH_SAMPLES, NOMINAL_RATE);
            end
          join
          check_fresh(channel, mark, STOPPED_LEFTOVER, VISIT_SYMBOLS, label);
          first = fresh_start;
        end
        STOP_RESTART: begin
          label = $sformatf("restart of channel %0d stopped at symbol %0d", channel, stop_symbol);
          feed_stop(channel);
          mark = received(channel);
          apb_write(ch_cfg_addr(channel), CHANNEL_ON & ~ENABLE_BIT);
          repeat (40) @(posedge pclk);
          apb_write(ch_cfg_addr(channel), CHANNEL_ON);
          wait_active(channel_bit(channel), channel_bit(channel));
          repeat (100) @(posedge clk_core);
          ready_hold = 1'b0;
          feed_sequence_start(channel, SEQUENCE_FRESH, FRESH_SAMPLES, NOMINAL_RATE);
          check_fresh(channel, mark, STOPPED_LEFTOVER, VISIT_SYMBOLS, label);
          first = fresh_start;
        end
        default: begin
          label = $sformatf("enable of channel %0d with channel %0d stopped at symbol %0d, %0d samples before sym_ready",
                            other, channel, stop_symbol, other_samples);
          apb_write(ch_cfg_addr(other), CHANNEL_ON);
          wait_active(channel_bit(other) | channel_bit(channel), channel_bit(other) | channel_bit(channel));
          mark = received(other);
          feed_sequence_start(other, SEQUENCE_FRESH, FRESH_SAMPLES, NOMINAL_RATE);
          while (feed_index[other] < other_samples)
            @(posedge clk_fe);
          ready_hold = 1'b0;
          check_fresh(other, mark, 0, VISIT_SYMBOLS, label);
          feed_wait(other);
          wait_quiet(1000.0);
          apb_write(ch_cfg_addr(other), CH_CFG_RESET);
          wait_active(channel_bit(other), '0);
        end
      endcase
      ready_hold = 1'b0;
      feed_sequence_start(channel, SEQUENCE_FILLER, 1 << 30, NOMINAL_RATE);
    end

    // nothing overflowed on the way
    apb_read(STATUS_ADDR, status);
    if (status[16 +: CHANNELS] != '0)
      fail($sformatf("STATUS %h: OVERFLOW %b", status, status[16 +: CHANNELS]));
  endtask

  // Quick restarts of a channel fed one sample in every clk_fe cycle, as in the fallback from procedure A to B. The
  // input is a level, so that a fresh run does not depend on which of the samples sent before both ACTIVE bits read 1
  // are kept. With DC_SHIFT 15 the DC estimate of a fresh run stays below one LSB for its first 300 samples, while a
  // burst at the opposite full scale before each restart moves the old estimate by several LSB.
  localparam int QUICK_SYMBOLS = 8;
  localparam int PUMP_SAMPLES = 48;
  localparam logic [23:0] LEVEL_FRESH = {12'sd40, 12'sd96};
  // -2048 on both rails
  localparam logic [23:0] LEVEL_PUMP = {12'h800, 12'h800};
  localparam logic [31:0] QUICK_CONFIG = 32'h03FF_0003;

  task automatic run_quick_restart();
    int channel;
    int mark;
    int failed;
    channel = 2;
    bring_up();
    apb_write(FE_CTRL_ADDR, 32'd15);
    feed_level[channel] = LEVEL_FRESH;
    feed_rate[channel] = 0.0;
    feed_kind[channel] = FEED_LEVEL;
    mark = received(channel);
    apb_write(ch_cfg_addr(channel), QUICK_CONFIG);
    wait_active(channel_bit(channel), channel_bit(channel));
    record_reference(channel, QUICK_SYMBOLS, mark);

    failed = 0;
    for (int restart = 0; restart < quick_restarts; restart++) begin
      int errors_before;
      errors_before = errors;
      feed_level[channel] = LEVEL_PUMP;
      repeat (PUMP_SAMPLES) @(posedge clk_fe);
      apb_write(ch_cfg_addr(channel), QUICK_CONFIG & ~ENABLE_BIT, 1'b1);
      mark = received(channel);
      feed_level[channel] = LEVEL_FRESH;
      apb_write(ch_cfg_addr(channel), QUICK_CONFIG);
      wait_active(channel_bit(channel), channel_bit(channel));
      check_fresh(channel, mark, RUNNING_LEFTOVER, QUICK_SYMBOLS, $sformatf("quick restart %0d", restart));
      if (errors != errors_before)
        failed++;
      note_point(errors_before, $sformatf("%0d", restart));
    end
    $display("quick restarts: %0d, %0d of them not from an empty ring", quick_restarts, failed);
  endtask

  // Core resets of a channel whose context is stored and valid: between its visits and at symbols of a running
  // visit, with the reset held 200 to 300 ns. sym_valid falls within three clk_core cycles of core_rst_n falling, so
  // at most three symbols of the old visit leave after the fall. Both ACTIVE bits must read 0 while the reset is held.
  localparam int CORE_RESET_LEFTOVER = 3;
  localparam int CORE_RESET_POINTS = 9;
  localparam int CORE_RESET_SYMBOLS [CORE_RESET_POINTS] = '{0, 1, 9, 21, 33, 45, 57, 63, 64};

  task automatic core_reset_pulse(int channel, real length_ns, string label);
    logic [31:0] status;

    // the bad input reads STATUS just before the fall, while the channel is still active
    if (bad_input == "status")
      apb_read(STATUS_ADDR, status);
    fork
      begin
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
      end
      // late enough for the STATUS copies, which lag by up to four pclk cycles
      if (bad_input != "status") begin
        #(120.0);
        apb_read(STATUS_ADDR, status);
      end
    join
    if (status[channel] !== 1'b0 || status[8 + channel] !== 1'b0)
      fail($sformatf("%s: STATUS %h during the reset, ACTIVE_CORE %b and ACTIVE_FE %b of channel %0d", label, status,
                     status[channel], status[8 + channel], channel));
  endtask

  task automatic run_core_reset();
    int channel;
    int first;
    int mark;
    int errors_before;
    channel = 1;
    bring_up();
    apb_write(ch_cfg_addr(channel), CHANNEL_ON);
    wait_active(channel_bit(channel), channel_bit(channel));
    mark = received(channel);
    feed_sequence_start(channel, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
    record_reference(channel, VISIT_SYMBOLS, mark);
    feed_wait(channel);
    wait_quiet(500.0);

    // symbols delivered of a visit fed with filler, none for a reset between visits
    for (int point = 0; point < CORE_RESET_POINTS; point++) begin
      string label;
      real length_ns;
      int trigger;
      errors_before = errors;
      trigger = CORE_RESET_SYMBOLS[point];
      length_ns = RESET_NS + 50.0 * (point % 3);
      if (trigger == 0) begin
        label = $sformatf("core reset for %0.0f ns between visits of channel %0d", length_ns, channel);
      end else begin
        label = $sformatf("core reset for %0.0f ns after symbol %0d of channel %0d", length_ns, trigger, channel);
        first = received(channel);
        feed_sequence_start(channel, SEQUENCE_FILLER, 200, 0.0);
        wait_received(channel, first + trigger, label);
        feed_stop(channel);
      end
      mark = received(channel);
      core_reset_pulse(channel, length_ns, label);
      wait_active(channel_bit(channel), channel_bit(channel));
      feed_sequence_start(channel, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
      check_fresh(channel, mark, CORE_RESET_LEFTOVER, VISIT_SYMBOLS, label);
      feed_wait(channel);
      wait_quiet(500.0);
      note_point(errors_before, trigger == 0 ? "between visits" : $sformatf("symbol %0d", trigger));
    end
  endtask

  // Disable of the channel chosen at the half-way point, after symbols 36 to 43 of the served channel's visit have
  // left, while a third channel is ready. The core takes the write some 85 cycles before the served channel's last
  // symbol starts, so the third channel must be chosen and prefetched in time and its first symbol must follow the
  // served channel's last one by START_GAP cycles at the port.
  localparam int DISABLE_FIRST = 36;
  localparam int DISABLE_LAST = 43;
  localparam int CHOSEN_FILL = 180;
  localparam int WAITING_FILL = 150;

  task automatic run_disable_chosen();
    int served;
    int chosen;
    int waiting;
    int mark;
    int errors_before;
    int worst_gap;
    string gaps;
    served = 5;
    chosen = 4;
    waiting = 3;
    bring_up();

    // reference of the waiting channel
    apb_write(ch_cfg_addr(waiting), CHANNEL_ON);
    wait_active(channel_bit(waiting), channel_bit(waiting));
    mark = received(waiting);
    feed_sequence_start(waiting, SEQUENCE_FRESH, FRESH_SAMPLES, 0.0);
    record_reference(waiting, VISIT_SYMBOLS, mark);
    wait_quiet(500.0);

    worst_gap = 0;
    gaps = "";
    for (int trigger = DISABLE_FIRST; trigger <= DISABLE_LAST; trigger++) begin
      string label;
      int served_mark;
      int chosen_mark;
      int gap;
      label = $sformatf("disable of channel %0d after symbol %0d of channel %0d, channel %0d ready", chosen, trigger,
                        served, waiting);
      errors_before = errors;

      // empty rings and initial contexts, then both other channels one sample short of ready
      slow_restart(served, CHANNEL_ON);
      slow_restart(chosen, CHANNEL_ON);
      slow_restart(waiting, CHANNEL_ON);
      mark = received(waiting);
      chosen_mark = received(chosen);
      feed_sequence_start(waiting, SEQUENCE_FRESH, READY_FILL - 1, 0.0);
      feed_sequence_start(chosen, SEQUENCE_FILLER, READY_FILL - 1, 0.0);
      feed_wait(waiting);
      feed_wait(chosen);

      // the served channel starts from an idle engine, and the other two are fed past ready before its half-way choice
      served_mark = received(served);
      feed_sequence_start(served, SEQUENCE_FILLER, READY_FILL, 0.0);
      wait_received(served, served_mark + 1, label);
      feed_limit[waiting] += WAITING_FILL - (READY_FILL - 1);
      feed_sequence_start(chosen, SEQUENCE_FILLER, CHOSEN_FILL - (READY_FILL - 1), 0.0);

      wait_received(served, served_mark + trigger, label);
      if (feed_index[waiting] < feed_limit[waiting] || feed_index[chosen] < feed_limit[chosen])
        fail($sformatf("%s: samples still on the way at the disable", label));
      apb_write(ch_cfg_addr(chosen), CHANNEL_ON & ~ENABLE_BIT);
      check_fresh(waiting, mark, 0, VISIT_SYMBOLS, label);
      wait_quiet(500.0);

      if (received(served) != served_mark + VISIT_SYMBOLS)
        fail($sformatf("%s: channel %0d delivered %0d symbols in its visit", label, served,
                       received(served) - served_mark));
      if (received(chosen) != chosen_mark)
        fail($sformatf("%s: channel %0d delivered %0d symbols", label, chosen, received(chosen) - chosen_mark));
      if (received(served) >= served_mark + VISIT_SYMBOLS && received(waiting) > mark) begin
        gap = cycle_at(waiting, mark) - cycle_at(served, served_mark + VISIT_SYMBOLS - 1);
        gaps = {gaps, gaps == "" ? "" : " ", $sformatf("%0d", gap)};
        if (gap > worst_gap)
          worst_gap = gap;
        if (gap != START_GAP)
          fail($sformatf("%s: channel %0d starts %0d cycles after the last symbol of channel %0d (%0d dead), not %0d",
                         label, waiting, gap, served, gap - SLOT_CYCLES, START_GAP));
      end
      note_point(errors_before, $sformatf("symbol %0d", trigger));
    end
    $display("gaps after a disable at symbols %0d to %0d: %s cycles, %0d expected", DISABLE_FIRST, DISABLE_LAST, gaps,
             START_GAP);
    $display("FIGURE disable_chosen_gap_cycles %0d", worst_gap);
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("bad=%s", bad_input));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("restarts=%d", quick_restarts));
    void'($urandom(seed));
    $display("test %s, seed %0d, periods clk_core %0.3f clk_fe %0.3f pclk %0.3f ns%s", test_name, seed, core_period,
             fe_period, apb_period, bad_input != "" ? {", bad input ", bad_input} : "");
    if (!(core_period > 0.0)) begin
      fail("no clk_core period: give +period_ns or +clk_core_period_ns");
      finish_run();
    end
    if (bad_input != "" && bad_input != "reference" && bad_input != "status")
      fail($sformatf("no bad input %s", bad_input));
    if (bad_input == "status" && test_name != "core_reset")
      fail("bad input status exists in test core_reset alone");
    case (test_name)
      "fresh_restart": run_fresh_restart();
      "restart_chosen": run_restart_chosen();
      "restart_presetn": run_restart_presetn();
      "stall_fe_reset": run_stall(STOP_FE_RESET);
      "stall_restart": run_stall(STOP_RESTART);
      "stall_enable_other": run_stall(STOP_ENABLE_OTHER);
      "quick_restart": run_quick_restart();
      "core_reset": run_core_reset();
      "disable_chosen": run_disable_chosen();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (failed_points.size() > 0) begin
      string points;
      points = failed_points[0];
      for (int n = 1; n < failed_points.size(); n++)
        points = {points, ", ", failed_points[n]};
      $display("failed at: %s", points);
    end

    // every clock at its period
    if (!clock_exact(u_core_period.shortest, u_core_period.longest, u_core_period.rises, core_period)
        || !clock_exact(u_fe_period.shortest, u_fe_period.longest, u_fe_period.rises, fe_period)
        || !clock_exact(u_pclk_period.shortest, u_pclk_period.longest, u_pclk_period.rises, apb_period))
      fail($sformatf("clocks off their periods: clk_core %0.6f to %0.6f, clk_fe %0.6f to %0.6f, pclk %0.6f to %0.6f ns",
                     u_core_period.shortest, u_core_period.longest, u_fe_period.shortest, u_fe_period.longest,
                     u_pclk_period.shortest, u_pclk_period.longest));
    $display("checks of a fresh visit passed: %0d, most old symbols after a restart %0d", checks_done, leftover_worst);
    $display("simulated %0.1f us", $realtime / 1000.0);
    finish_run();
  end

  function automatic bit clock_exact(realtime shortest, realtime longest, int rises, real period);
    return rises >= 2 && shortest > period - 0.5e-6 && longest < period + 0.5e-6;
  endfunction

endmodule
