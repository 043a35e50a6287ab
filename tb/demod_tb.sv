// Self-checking top-level testbench of the demod engine
`timescale 1ns/1ps

module demod_tb;

  // engine sizes and limits
`ifdef DEMOD8
  localparam int CHANNELS = 8;
  localparam int SLOT_CYCLES = 3;
  localparam logic [31:0] ID_VALUE = 32'h444D_0002;
  localparam string CASE_ROOT = "tests/cases/eight";
`else
  localparam int CHANNELS = 6;
  localparam int SLOT_CYCLES = 4;
  localparam logic [31:0] ID_VALUE = 32'h444D_0001;
  localparam string CASE_ROOT = "tests/cases";
`endif
  // tags 6 and 7 are bad only where they name no channel
  localparam bit BAD_TAGS = CHANNELS < 8;
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_SYMBOLS = 16384;
  localparam int MAX_VISITS = 4096;
  localparam int VISIT_SYMBOLS = 64;
  localparam int VISIT_SAMPLES = 128;
  localparam int RING_DEPTH = 256;
  localparam int READY_FILL = 133;
  localparam int STALL_FIFO_LEVEL = 6;
  localparam real NOMINAL_RATE = 10.72e-3;
  localparam real RESET_NS = 200.0;
  localparam int APB_TIMEOUT = 4000;
  localparam int BAD_TAG_COUNT_MAX = 65535;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] FE_CTRL_ADDR = 12'h004;
  localparam logic [11:0] LOOP_ADDR = 12'h008;
  localparam logic [11:0] IRQ_EN_ADDR = 12'h00C;
  localparam logic [11:0] CH_CFG_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h040;
  localparam logic [11:0] CLEAR_ADDR = 12'h044;
  localparam logic [11:0] BAD_TAG_COUNT_ADDR = 12'h048;

  localparam logic [31:0] FE_CTRL_RESET = 32'h0000_000C;
  localparam logic [31:0] LOOP_RESET = 32'h000A_A1B1;
  localparam logic [31:0] CH_CFG_RESET = 32'h0100_0000;
  localparam logic [31:0] FE_CTRL_MASK = 32'h0000_000F;
  localparam logic [31:0] LOOP_MASK = 32'h003F_FFFF;
  localparam logic [31:0] IRQ_EN_MASK = 32'h0000_0003;
  localparam logic [31:0] CH_CFG_MASK = 32'h03FF_0003;
  localparam logic [31:0] ENABLE_BIT = 32'h0000_0001;
  localparam logic [31:0] GAIN_FIELD = 32'h03FF_0000;
  localparam logic [31:0] OVERFLOW_BITS = 32'((1 << CHANNELS) - 1) << 16;
  localparam logic [31:0] BAD_TAG_BIT = 32'h0100_0000;

  typedef bit [CHANNELS-1:0] channel_mask_t;

  // STATUS fields, each in its own byte
  function automatic logic [CHANNELS-1:0] active_core_field(logic [31:0] status);
    return status[CHANNELS-1:0];
  endfunction

  function automatic logic [CHANNELS-1:0] active_fe_field(logic [31:0] status);
    return status[8 +: CHANNELS];
  endfunction

  function automatic logic [CHANNELS-1:0] overflow_field(logic [31:0] status);
    return status[16 +: CHANNELS];
  endfunction

  function automatic channel_mask_t channel_bit(int channel);
    return (channel >= 0 && channel < CHANNELS) ? channel_mask_t'(1) << channel : '0;
  endfunction

  // run options
  string test_name = "workload";
  string case_root = CASE_ROOT;
  int seed = 1;
  int max_errors = 4;
  int errors = 0;
  real watchdog_us = 4000.0;
  int max_dead_cycles = 12;
  // a variable bound keeps the simulator from unrolling every channel loop
  int channel_total = CHANNELS;
  real required_rate = 5.361;

  // clocks
  real core_period = 7.272;
  real fe_period = 9.765;
  real apb_period = 20.0;
  real scan_period = 40.0;
  bit scan_clock_on = 1'b0;
  realtime last_core_rise = 0.0;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.37 * core_period);
    forever begin
      last_core_rise = $realtime;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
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

  // scan_clk only toggles where a run asks for it, to show that func mode ignores it
  initial begin
    #(0.29 * scan_period);
    forever begin
      #(scan_period / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // ports
  logic core_rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic fe_valid = 1'b0;
  logic [2:0] fe_tag = 3'd0;
  logic [23:0] fe_data = 24'd0;
  logic sym_ready = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_fe_en = 1'b0;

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
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .fe_rst_n    (fe_rst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_core_en (occ_core_en),
    .occ_fe_en   (occ_fe_en),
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

  // errors are queued and printed by one process, which keeps every call site small
  string error_queue [$];

  function automatic void fail(string message);
    error_queue.push_back(message);
  endfunction

  always begin
    wait (error_queue.size() > 0);
    while (error_queue.size() > 0) begin
      string message;
      message = error_queue.pop_front();
      errors++;
      if (errors <= max_errors)
        $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
      if (errors == max_errors) begin
        $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
        $finish;
      end
    end
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL: test %s, watchdog", test_name);
    $finish;
  end

  // case data
  // FE_CTRL, LOOP and CH_CFG of each channel
  localparam int CONFIG_WORDS = 2 + CHANNELS;
  logic [31:0] config_words [CONFIG_WORDS];
  logic [23:0] samples [CHANNELS][MAX_SAMPLES];
  logic [19:0] symbols [CHANNELS][MAX_SYMBOLS];
  int sample_count [CHANNELS];
  int symbol_count [CHANNELS];
  int full_visits [CHANNELS];
  channel_mask_t case_mask = '0;
  logic [32:0] load_buffer [MAX_SAMPLES];

  function automatic int load_hex(string path, int limit, int width);
    int count;
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    $fclose(handle);
    for (int n = 0; n < MAX_SAMPLES; n++)
      load_buffer[n] = {1'b1, 32'h0};
    $readmemh(path, load_buffer);
    count = 0;
    while (count < MAX_SAMPLES && !load_buffer[count][32]) begin
      if (load_buffer[count][31:0] >> width != 0)
        fail($sformatf("%s line %0d: value %h is wider than %0d bits", path, count + 2, load_buffer[count][31:0], width));
      count++;
    end
    if (count > limit)
      fail($sformatf("%s holds %0d entries, the bench takes %0d", path, count, limit));
    return count;
  endfunction

  task automatic load_case(string name);
    string folder;
    string line;
    int handle;
    int channel;
    int sample_total;
    int symbol_total;
    int visits;
    int count;

    folder = {case_root, "/", name};
    case_mask = '0;
    for (int k = 0; k < channel_total; k++) begin
      sample_count[k] = 0;
      symbol_count[k] = 0;
      full_visits[k] = 0;
    end

    // info.txt
    handle = $fopen({folder, "/info.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s: cannot open info.txt", folder));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "ch%d samples %d symbols %d full_visits %d", channel, sample_total, symbol_total, visits) != 4)
        continue;
      if (channel < 0 || channel >= CHANNELS) begin
        fail($sformatf("case %s: channel %0d in info.txt", folder, channel));
        continue;
      end
      case_mask[channel] = 1'b1;
      sample_count[channel] = sample_total;
      symbol_count[channel] = symbol_total;
      full_visits[channel] = visits;
    end
    $fclose(handle);
    if (case_mask == '0)
      fail($sformatf("case %s: info.txt names no channel", folder));

    // registers
    count = load_hex({folder, "/config.hex"}, CONFIG_WORDS, 32);
    if (count != CONFIG_WORDS)
      fail($sformatf("case %s: config.hex holds %0d words, expected %0d", folder, count, CONFIG_WORDS));
    for (int n = 0; n < CONFIG_WORDS; n++)
      config_words[n] = load_buffer[n][31:0];

    // streams
    for (int k = 0; k < channel_total; k++) begin
      if (!case_mask[k])
        continue;
      if (config_words[2 + k][0] !== 1'b1)
        fail($sformatf("case %s: channel %0d is used but CH_CFG%0d has ENABLE clear", folder, k, k));
      count = load_hex($sformatf("%s/ch%0d_in.hex", folder, k), MAX_SAMPLES, 24);
      if (count != sample_count[k])
        fail($sformatf("case %s: ch%0d_in.hex holds %0d samples, info.txt says %0d", folder, k, count, sample_count[k]));
      for (int n = 0; n < MAX_SAMPLES; n++)
        samples[k][n] = load_buffer[n][23:0];
      count = load_hex($sformatf("%s/ch%0d_out.hex", folder, k), MAX_SYMBOLS, 20);
      if (count != symbol_count[k])
        fail($sformatf("case %s: ch%0d_out.hex holds %0d symbols, info.txt says %0d", folder, k, count, symbol_count[k]));
      for (int n = 0; n < MAX_SYMBOLS; n++)
        symbols[k][n] = load_buffer[n][19:0];
      if (VISIT_SYMBOLS * full_visits[k] > symbol_count[k] || full_visits[k] < 1)
        fail($sformatf("case %s: channel %0d has %0d full visits for %0d symbols", folder, k, full_visits[k], symbol_count[k]));
    end
    $display("case %s: channels %b", name, case_mask);
  endtask

  // model streams of one channel when a new LOOP value applies from visit 1 or from visit 2
  localparam int CHANGE_STREAMS = 2;
  logic [31:0] loop_change = 32'h0;
  logic [19:0] change_symbols [CHANGE_STREAMS][MAX_SYMBOLS];
  int change_symbol_count [CHANGE_STREAMS];
  int change_channel = -1;
  bit [CHANGE_STREAMS-1:0] change_candidates = '0;
  bit change_on = 1'b0;

  task automatic load_change(string name);
    string folder;
    int count;
    folder = {case_root, "/", name};
    change_channel = -1;
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        change_channel = k;
    if (case_mask != channel_bit(change_channel))
      fail($sformatf("case %s: a LOOP change case has one channel, not %b", folder, case_mask));
    count = load_hex({folder, "/loop_change.hex"}, 3, 32);
    if (count != 3 || load_buffer[1][31:0] != 1 || load_buffer[2][31:0] != 2)
      fail($sformatf("case %s: loop_change.hex must hold the new LOOP value and the visits 1 and 2", folder));
    loop_change = load_buffer[0][31:0];
    for (int v = 0; v < CHANGE_STREAMS; v++) begin
      count = load_hex($sformatf("%s/ch%0d_from%0d.hex", folder, change_channel, v + 1), MAX_SYMBOLS, 20);
      if (count < VISIT_SYMBOLS * full_visits[change_channel])
        fail($sformatf("case %s: ch%0d_from%0d.hex holds %0d symbols, fewer than the full visits", folder,
                       change_channel, v + 1, count));
      change_symbol_count[v] = count;
      for (int n = 0; n < MAX_SYMBOLS; n++)
        change_symbols[v][n] = load_buffer[n][19:0];
    end
  endtask

  // gear-shift case: LOOP writes at visit starts and the sent symbols of one channel
  localparam int WRITES_MAX = 4;
  int write_count = 0;
  int write_visit [WRITES_MAX];
  logic [31:0] write_loop [WRITES_MAX];
  int write_hold [WRITES_MAX];
  logic [15:0] transmitted [MAX_SYMBOLS];
  int transmitted_count = 0;
  int kept_channel = -1;
  logic [19:0] kept [MAX_SYMBOLS];

  task automatic load_gear(string name);
    string folder;
    int count;
    int channel;
    folder = {case_root, "/", name};
    channel = -1;
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        channel = k;
    if (channel < 0 || case_mask != channel_bit(channel)) begin
      fail($sformatf("case %s: the gear-shift case has one channel, not %b", folder, case_mask));
      return;
    end

    // visit, LOOP value and samples fed before the write, for each write
    count = load_hex({folder, "/loop_writes.hex"}, 3 * WRITES_MAX, 32);
    if (count < 3 || count % 3 != 0)
      fail($sformatf("case %s: loop_writes.hex holds %0d words, not three for each write", folder, count));
    write_count = count > 0 ? count / 3 : 0;
    for (int w = 0; w < write_count; w++) begin
      write_visit[w] = int'(load_buffer[3 * w][31:0]);
      write_loop[w] = load_buffer[3 * w + 1][31:0];
      write_hold[w] = int'(load_buffer[3 * w + 2][31:0]);
      if (write_visit[w] < 1 || write_visit[w] >= full_visits[channel] || (w > 0 && write_visit[w] <= write_visit[w - 1])
          || write_hold[w] > sample_count[channel])
        fail($sformatf("case %s: write %0d at visit %0d after %0d samples does not fit %0d visits of %0d samples", folder,
                       w, write_visit[w], write_hold[w], full_visits[channel], sample_count[channel]));
    end

    count = load_hex($sformatf("%s/ch%0d_sent.hex", folder, channel), MAX_SYMBOLS, 16);
    if (count < VISIT_SYMBOLS * full_visits[channel])
      fail($sformatf("case %s: ch%0d_sent.hex holds %0d symbols, fewer than the full visits", folder, channel, count));
    transmitted_count = count;
    for (int n = 0; n < MAX_SYMBOLS; n++)
      transmitted[n] = load_buffer[n][15:0];
    kept_channel = channel;
  endtask

  // channel state, counted from each channel's last restart
  bit feed_on [CHANNELS];
  int sent [CHANNELS];
  int sent_limit [CHANNELS];
  real feed_rate [CHANNELS];
  real feed_credit [CHANNELS];
  int ahead_cap = 200;
  bit check_on [CHANNELS];
  bit ignore_symbols [CHANNELS];
  int expected_index [CHANNELS];
  int received [CHANNELS];
  int target_symbols [CHANNELS];
  int total_received [CHANNELS];
  int ignored_count [CHANNELS];
  bit cut_allowed [CHANNELS];
  bit restart_pending [CHANNELS];
  int sent_at_last_transfer [CHANNELS];

  initial begin
    for (int k = 0; k < channel_total; k++) begin
      feed_on[k] = 1'b0;
      sent[k] = 0;
      sent_limit[k] = MAX_SAMPLES;
      feed_rate[k] = 0.0;
      feed_credit[k] = 0.0;
      check_on[k] = 1'b0;
      ignore_symbols[k] = 1'b0;
      expected_index[k] = 0;
      received[k] = 0;
      target_symbols[k] = 0;
      total_received[k] = 0;
      ignored_count[k] = 0;
      cut_allowed[k] = 1'b0;
      restart_pending[k] = 1'b0;
      sent_at_last_transfer[k] = 0;
    end
  end

  // sample driver
  logic [26:0] inject_queue [$];
  int inject_spacing = 1;
  int idle_percent = 0;
  bit feed_pause = 1'b0;
  bit garbage_hold = 1'b0;
  bit bad_tag_hold = 1'b0;
  bit capture_hold = 1'b0;
  logic [26:0] capture_sample = 27'h0;
  int garbage_cycles = 0;
  int garbage_tag = 0;
  int round_robin = 0;
  longint fe_cycle = 0;

  function automatic bit can_send(int k);
    if (!feed_on[k] || sent[k] >= sample_count[k] || sent[k] >= sent_limit[k])
      return 1'b0;
    if (sent[k] >= 2 * received[k] + ahead_cap)
      return 1'b0;
    if (feed_rate[k] > 0.0 && feed_credit[k] < 1.0)
      return 1'b0;
    return 1'b1;
  endfunction

  always begin
    @(negedge clk_fe);
    fe_cycle++;
    fe_valid = 1'b0;
    fe_tag = 3'($urandom);
    fe_data = 24'($urandom);

    for (int k = 0; k < channel_total; k++)
      if (feed_on[k] && feed_rate[k] > 0.0 && feed_credit[k] < 2.0)
        feed_credit[k] += feed_rate[k] * fe_period;

    if (capture_hold) begin
      fe_valid = 1'b1;
      {fe_tag, fe_data} = capture_sample;
    end else if (bad_tag_hold) begin
      fe_valid = 1'b1;
      fe_tag = 3'd7;
    end else if (garbage_hold || garbage_cycles > 0) begin
      // samples during a reset and in the cycles after it must be dropped
      if (!garbage_hold)
        garbage_cycles--;
      fe_valid = 1'b1;
      fe_tag = 3'(garbage_tag);
      garbage_tag = (garbage_tag + 1) % CHANNELS;
    end else if (inject_queue.size() > 0 && fe_cycle % longint'(inject_spacing) == 0) begin
      {fe_tag, fe_data} = inject_queue.pop_front();
      fe_valid = 1'b1;
    end else if (!feed_pause && $urandom_range(99) >= idle_percent) begin
      for (int step = 0; step < channel_total; step++) begin
        int k;
        k = (round_robin + step) % CHANNELS;
        if (can_send(k)) begin
          fe_valid = 1'b1;
          fe_tag = 3'(k);
          fe_data = samples[k][sent[k]];
          sent[k]++;
          if (feed_rate[k] > 0.0)
            feed_credit[k] -= 1.0;
          round_robin = (k + 1) % CHANNELS;
          break;
        end
      end
    end
  end

  // symbol monitor
  bit checks_on = 1'b0;
  int ready_mode = 0;
  int ready_percent = 100;
  bit hold_ready_low = 1'b0;
  bit test_pins = 1'b0;
  bit capture_ready = 1'b0;
  longint core_cycle = 0;
  longint last_transfer_cycle = 0;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  logic [22:0] prev_symbol = 23'd0;
  bit core_disturbed = 1'b0;
  bit core_reset_low = 1'b0;
  int samples_since_core_fall = 0;
  int core_quiet_samples = 0;
  int burst_length = 0;
  int burst_max = 0;
  bit ready_low_seen = 1'b0;

  int visit_count = 0;
  int visit_tag [MAX_VISITS];
  longint visit_first [MAX_VISITS];
  longint visit_last [MAX_VISITS];
  int visit_length [MAX_VISITS];
  bit visit_measured [MAX_VISITS];
  int current_length = 0;

  always @(posedge clk_core)
    core_cycle++;

  always begin
    @(negedge clk_core);
    if (test_pins)
      sym_ready = capture_ready;
    else if (!checks_on)
      sym_ready = 1'b0;
    else if (hold_ready_low)
      sym_ready = 1'b0;
    else if (ready_mode == 1)
      sym_ready = ($urandom_range(99) < ready_percent);
    else
      sym_ready = 1'b1;
    #(core_period / 2.0 - 0.02);
    sample_core_outputs();
  end

  function automatic bit others_running(int tag);
    for (int k = 0; k < channel_total; k++)
      if (k != tag && check_on[k] && !ignore_symbols[k] && received[k] >= target_symbols[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void start_visit(int tag, longint cycle);
    int done_visits;
    int margin;
    if (visit_count > 0 && current_length != VISIT_SYMBOLS) begin
      int last_tag;
      last_tag = visit_tag[visit_count - 1];
      if (!cut_allowed[last_tag])
        fail($sformatf("visit of channel %0d ended after %0d symbols", last_tag, current_length));
    end
    if (restart_pending[tag]) begin
      restart_pending[tag] = 1'b0;
      cut_allowed[tag] = 1'b0;
    end

    done_visits = received[tag] / VISIT_SYMBOLS;
    margin = (done_visits == 0) ? 0 : done_visits + 2;
    if (check_on[tag] && !ignore_symbols[tag] && sent[tag] < READY_FILL + VISIT_SAMPLES * done_visits - margin)
      fail($sformatf("channel %0d started visit %0d with only %0d samples sent", tag, done_visits, sent[tag]));

    if (visit_count < MAX_VISITS) begin
      visit_tag[visit_count] = tag;
      visit_first[visit_count] = cycle;
      visit_last[visit_count] = cycle;
      visit_length[visit_count] = 0;
      // The gap before this visit is measured only when its channel was surely ready, and while no other
      // stream had ended. The samples that an ended stream leaves can win the half-way choice without making
      // their channel ready, and the visit after the re-choice has no dead-cycle bound.
      visit_measured[visit_count] = visit_count > 0 && check_on[tag] && !ignore_symbols[tag] && !ready_low_seen
        && sent_at_last_transfer[tag] - 4 >= READY_FILL + VISIT_SAMPLES * done_visits + done_visits + 2
        && others_running(tag);
      visit_count++;
    end
    current_length = 0;
  endfunction

  // a symbol of the channel whose LOOP changed must match a stream that is still possible
  function automatic void take_changed_symbol(int tag, int index, logic [19:0] value, longint cycle);
    bit [CHANGE_STREAMS-1:0] left;
    if (change_candidates == '0)
      return;
    left = '0;
    for (int v = 0; v < CHANGE_STREAMS; v++)
      if (change_candidates[v] && index < change_symbol_count[v] && change_symbols[v][index] === value)
        left[v] = 1'b1;
    if (left == '0) begin
      fail($sformatf("channel %0d symbol %0d at core cycle %0d: i %0d q %0d matches no stream with the new LOOP from a visit start (from visit 1: i %0d q %0d, from visit 2: i %0d q %0d, still possible %b)",
                     tag, index, cycle, $signed(value[9:0]), $signed(value[19:10]),
                     $signed(change_symbols[0][index][9:0]), $signed(change_symbols[0][index][19:10]),
                     $signed(change_symbols[1][index][9:0]), $signed(change_symbols[1][index][19:10]), change_candidates));
    end
    change_candidates = left;
  endfunction

  function automatic void take_symbol(int tag, logic [9:0] value_i, logic [9:0] value_q, longint cycle);
    int index;
    logic [19:0] expected;

    if (tag >= CHANNELS) begin
      fail($sformatf("symbol with tag %0d", tag));
      return;
    end
    total_received[tag]++;

    if (visit_count == 0 || visit_tag[visit_count - 1] != tag || current_length >= VISIT_SYMBOLS || restart_pending[tag])
      start_visit(tag, cycle);
    current_length++;
    if (visit_count > 0 && visit_count <= MAX_VISITS) begin
      visit_last[visit_count - 1] = cycle;
      visit_length[visit_count - 1] = current_length;
    end
    for (int k = 0; k < channel_total; k++)
      sent_at_last_transfer[k] = sent[k];
    ready_low_seen = 1'b0;

    if (ignore_symbols[tag]) begin
      ignored_count[tag]++;
      return;
    end
    if (!check_on[tag]) begin
      fail($sformatf("symbol of channel %0d, which has no stream (i %0d q %0d)", tag, $signed(value_i), $signed(value_q)));
      return;
    end
    index = expected_index[tag];
    if (tag == change_channel && change_on) begin
      take_changed_symbol(tag, index, {value_q, value_i}, cycle);
    end else if (index >= symbol_count[tag]) begin
      fail($sformatf("channel %0d symbol %0d is beyond the %0d symbols of the model", tag, index, symbol_count[tag]));
    end else begin
      expected = symbols[tag][index];
      if ({value_q, value_i} !== expected)
        fail($sformatf("channel %0d symbol %0d at core cycle %0d: expected i %0d q %0d, received i %0d q %0d",
                       tag, index, cycle, $signed(expected[9:0]), $signed(expected[19:10]),
                       $signed(value_i), $signed(value_q)));
    end
    if (tag == kept_channel && index < MAX_SYMBOLS)
      kept[index] = {value_q, value_i};
    expected_index[tag]++;
    received[tag]++;
  endfunction

  function automatic void sample_core_outputs();
    bit transfer;
    if (!checks_on || test_pins) begin
      prev_valid = 1'b0;
      prev_ready = 1'b0;
      return;
    end
    transfer = sym_valid && sym_ready;
    if (!sym_ready)
      ready_low_seen = 1'b1;

    // no X once reset has acted
    if ($isunknown({sym_valid, sym_tag, sym_i, sym_q}))
      fail("X on a symbol output");

    // sym_valid falls within three cycles of core_rst_n and stays low until traffic can resume
    if (core_reset_low) begin
      samples_since_core_fall++;
      if (samples_since_core_fall > 3 && sym_valid)
        fail($sformatf("sym_valid high %0d clk_core edges after core_rst_n fell", samples_since_core_fall));
    end else if (core_quiet_samples > 0) begin
      core_quiet_samples--;
      if (sym_valid)
        fail("sym_valid high in the first cycles after core_rst_n rose");
    end

    // hold while stalled
    if (prev_valid && !prev_ready && !core_disturbed) begin
      if (!sym_valid)
        fail("sym_valid fell without a transfer");
      else if ({sym_tag, sym_i, sym_q} !== prev_symbol)
        fail($sformatf("symbol changed while sym_ready was low: %h to %h", prev_symbol, {sym_tag, sym_i, sym_q}));
    end

    if (transfer) begin
      take_symbol(int'(sym_tag), sym_i, sym_q, core_cycle + 1);
      last_transfer_cycle = core_cycle + 1;
      burst_length++;
      if (burst_length > burst_max)
        burst_max = burst_length;
    end else begin
      burst_length = 0;
    end
    prev_valid = sym_valid;
    prev_ready = sym_ready;
    prev_symbol = {sym_tag, sym_i, sym_q};
  endfunction

  // sym_valid may only change on a clk_core edge
  always @(sym_valid)
    if (checks_on && !test_pins && $realtime - last_core_rise > 0.001)
      fail($sformatf("sym_valid changed %0.3f ns after a clk_core edge", $realtime - last_core_rise));

  // APB monitor
  bit irq_must_be_low = 1'b1;
  int presetn_high_cycles = 0;

  always begin
    @(negedge pclk);
    #(apb_period / 2.0 - 0.02);
    if (!presetn)
      presetn_high_cycles = 0;
    else
      presetn_high_cycles++;
    if (checks_on) begin
      if ($isunknown({pready, pslverr, irq, prdata}))
        fail("X on an APB output");
      if (!(psel && !pwrite) && prdata !== 32'h0)
        fail($sformatf("prdata %h outside a read", prdata));
      if (irq_must_be_low && irq)
        fail("irq high with no flag expected");
      if (pready && !presetn)
        fail("pready high while presetn is low");
      if (pready && !(psel && penable))
        fail($sformatf("pready high outside an access phase (psel %0d penable %0d pslverr %0d)", psel, penable, pslverr));
      if (pslverr && !pready)
        fail("pslverr high without pready");
    end
  end

  // APB master
  event apb_completed;
  bit apb_hung = 1'b0;

  always @(negedge pclk)
    if (!psel) begin
      paddr = 12'($urandom);
      pwrite = 1'($urandom);
      pwdata = $urandom;
    end

  // one engine drives every transfer, so that callers stay small
  bit apb_request = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = 12'h0;
  logic [31:0] request_data = 32'h0;
  bit request_keep = 1'b0;
  bit request_check = 1'b0;
  bit request_expect_error = 1'b0;
  logic [31:0] response_data = 32'h0;
  bit response_error = 1'b0;
  int response_waits = 0;

  always begin
    wait (apb_request);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = {request_address[11:2], 2'($urandom)};
    pwdata = request_write ? request_data : $urandom;
    @(negedge pclk);
    penable = 1'b1;
    response_waits = 0;
    forever begin
      #(apb_period / 2.0 - 0.02);
      if (pready || response_waits > APB_TIMEOUT)
        break;
      response_waits++;
      @(negedge pclk);
    end
    if (!pready) begin
      fail($sformatf("APB %s of %h gets no pready after %0d cycles", request_write ? "write" : "read",
                     request_address, response_waits));
      apb_hung = 1'b1;
      response_data = 32'h0;
      response_error = 1'b1;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end else begin
      response_data = prdata;
      response_error = pslverr;
      if (request_check && response_error != request_expect_error)
        fail($sformatf("%s of %h: pslverr %0d, expected %0d", request_write ? "write" : "read", request_address,
                       response_error, request_expect_error));
      @(posedge pclk);
      ->apb_completed;
      if (!request_keep) begin
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
      end
    end
    apb_request = 1'b0;
  end

  task automatic apb_run(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit keep_select,
                         output logic [31:0] rdata, output bit error, output int waits);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_keep = keep_select;
    request_check = 1'b0;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = response_data;
    error = response_error;
    waits = response_waits;
  endtask

  task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] value, input bit expect_error,
                             output logic [31:0] rdata);
    request_write = write;
    request_address = address;
    request_data = value;
    request_keep = 1'b0;
    request_check = 1'b1;
    request_expect_error = expect_error;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = response_data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] unused;
    apb_checked(1'b1, address, value, expect_error, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    apb_checked(1'b0, address, 32'h0, expect_error, value);
  endtask

  task automatic expect_register_body(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // register shadow
  logic [31:0] shadow_fe_ctrl;
  logic [31:0] shadow_loop;
  logic [31:0] shadow_irq_en;
  logic [31:0] shadow_ch_cfg [CHANNELS];
  int config_writes = 0;
  int core_feed_writes = 0;
  int fe_feed_writes = 0;

  function automatic void reset_shadow();
    shadow_fe_ctrl = FE_CTRL_RESET;
    shadow_loop = LOOP_RESET;
    shadow_irq_en = 32'h0;
    for (int k = 0; k < channel_total; k++)
      shadow_ch_cfg[k] = CH_CFG_RESET;
    config_writes = 0;
    core_feed_writes = 0;
    fe_feed_writes = 0;
  endfunction

  task automatic write_register_body(input logic [11:0] address, input logic [31:0] value);
    apb_write(address, value);
    case (address)
      FE_CTRL_ADDR: shadow_fe_ctrl = value & FE_CTRL_MASK;
      LOOP_ADDR: shadow_loop = value & LOOP_MASK;
      IRQ_EN_ADDR: shadow_irq_en = value & IRQ_EN_MASK;
      default:
        if (address >= CH_CFG_ADDR && address < CH_CFG_ADDR + 12'(4 * CHANNELS))
          shadow_ch_cfg[(address - CH_CFG_ADDR) / 4] = value & CH_CFG_MASK;
    endcase
    count_write(address);
  endtask

  function automatic void count_write(logic [11:0] address);
    if (address == FE_CTRL_ADDR || address >= CH_CFG_ADDR && address < CH_CFG_ADDR + 12'(4 * CHANNELS))
      fe_feed_writes++;
    if (address == LOOP_ADDR || address >= CH_CFG_ADDR && address < CH_CFG_ADDR + 12'(4 * CHANNELS))
      core_feed_writes++;
    if (address != IRQ_EN_ADDR)
      config_writes++;
  endfunction

  function automatic channel_mask_t enabled_mask();
    channel_mask_t mask;
    for (int k = 0; k < channel_total; k++)
      mask[k] = shadow_ch_cfg[k][0];
    return mask;
  endfunction

  task automatic check_readback_body();
    for (int n = 0; n < 4 + CHANNELS; n++) begin
      logic [11:0] address;
      logic [31:0] expected;
      address = 12'(4 * n);
      case (n)
        0: expected = ID_VALUE;
        1: expected = shadow_fe_ctrl;
        2: expected = shadow_loop;
        3: expected = shadow_irq_en;
        default: expected = shadow_ch_cfg[n - 4];
      endcase
      expect_register_body(address, expected, "read-back");
    end
  endtask

  task automatic configure(input bit irq_enable = 1'b1);
    write_register_body(FE_CTRL_ADDR, config_words[0]);
    write_register_body(LOOP_ADDR, config_words[1]);
    for (int k = 0; k < channel_total; k++)
      write_register_body(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k]);
    if (irq_enable)
      write_register_body(IRQ_EN_ADDR, 32'h3);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_ADDR, status);
  endtask

  task automatic wait_active_body(input channel_mask_t mask, input real timeout_us = 60.0);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      read_status(status);
      if (active_core_field(status) == mask && active_fe_field(status) == mask)
        break;
      if ($realtime > deadline || apb_hung) begin
        fail($sformatf("STATUS %h: ACTIVE_CORE %b and ACTIVE_FE %b never reached %b", status, active_core_field(status),
                       active_fe_field(status), mask));
        break;
      end
      #(200.0);
    end
  endtask

  // streams
  task automatic start_streams(input channel_mask_t mask, input int limit = MAX_SAMPLES);
    for (int k = 0; k < channel_total; k++) begin
      if (!mask[k])
        continue;
      sent[k] = 0;
      received[k] = 0;
      expected_index[k] = 0;
      feed_credit[k] = 0.0;
      sent_limit[k] = limit;
      target_symbols[k] = (limit >= sample_count[k]) ? VISIT_SYMBOLS * full_visits[k] : VISIT_SYMBOLS;
      check_on[k] = 1'b1;
      ignore_symbols[k] = 1'b0;
      restart_pending[k] = 1'b1;
      feed_on[k] = 1'b1;
    end
    core_disturbed = 1'b0;
  endtask

  task automatic stop_streams(input channel_mask_t mask, input bit cut);
    for (int k = 0; k < channel_total; k++)
      if (mask[k]) begin
        feed_on[k] = 1'b0;
        if (cut)
          cut_allowed[k] = 1'b1;
      end
  endtask

  // from here on any symbol is an error
  function automatic void close_streams();
    for (int k = 0; k < channel_total; k++) begin
      check_on[k] = 1'b0;
      ignore_symbols[k] = 1'b0;
    end
  endfunction

  function automatic void print_channels(string label);
    for (int k = 0; k < channel_total; k++)
      if (check_on[k] || feed_on[k] || ignore_symbols[k])
        $display("  %s ch%0d: sent %0d of %0d, received %0d, target %0d, feed %0d",
                 label, k, sent[k], sample_count[k], received[k], target_symbols[k], feed_on[k]);
  endfunction

  task automatic wait_symbols_body(input int channel, input int count, input real timeout_us = 200.0);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (received[channel] < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("channel %0d stuck at %0d symbols, waiting for %0d", channel, received[channel], count));
        print_channels("stuck");
        return;
      end
      #(50.0);
    end
  endtask

  task automatic wait_quiet_body(input real quiet_ns);
    longint mark;
    forever begin
      mark = last_transfer_cycle;
      #(quiet_ns);
      if (last_transfer_cycle == mark)
        break;
    end
  endtask

  // every stream in mask delivers its whole visits, and nothing more
  task automatic wait_streams_done_body(input channel_mask_t mask, input real timeout_us = 400.0);
    realtime deadline;
    longint mark;
    realtime mark_time;
    bit done;
    deadline = $realtime + timeout_us * 1000.0;
    mark = last_transfer_cycle;
    mark_time = $realtime;
    forever begin
      done = 1'b1;
      for (int k = 0; k < channel_total; k++)
        if (mask[k] && (received[k] < target_symbols[k] || (sent[k] < sample_count[k] && sent[k] < sent_limit[k])))
          done = 1'b0;
      if (done)
        break;
      if (last_transfer_cycle != mark) begin
        mark = last_transfer_cycle;
        mark_time = $realtime;
      end
      if ($realtime > deadline || $realtime - mark_time > 40000.0) begin
        fail($sformatf("streams %b stopped: no symbol for %0.0f ns", mask, $realtime - mark_time));
        print_channels("stopped");
        return;
      end
      #(100.0);
    end
    wait_quiet_body(3000.0);
    for (int k = 0; k < channel_total; k++)
      if (mask[k] && received[k] != target_symbols[k])
        fail($sformatf("channel %0d delivered %0d symbols, expected %0d", k, received[k], target_symbols[k]));
  endtask

  task automatic check_flags_clear_body();
    logic [31:0] status;
    read_status(status);
    if (overflow_field(status) != '0 || status[24])
      fail($sformatf("STATUS %h: OVERFLOW %b BAD_TAG %0d", status, overflow_field(status), status[24]));
  endtask

  // resets
  int resets_done = 0;

  task automatic pulse_reset_body(input bit core, input bit fe, input bit apb, input real length = RESET_NS);
    if (core || fe || apb)
      for (int k = 0; k < channel_total; k++) begin
        feed_on[k] = 1'b0;
        if (check_on[k])
          cut_allowed[k] = 1'b1;
      end
    garbage_hold = core || fe;
    $display("reset%s%s%s at %0.3f ns for %0.1f ns, core cycle %0d", core ? " core_rst_n" : "", fe ? " fe_rst_n" : "",
             apb ? " presetn" : "", $realtime, length, core_cycle);
    if (core) begin
      core_disturbed = 1'b1;
      samples_since_core_fall = 0;
      core_reset_low = 1'b1;
      core_rst_n = 1'b0;
    end
    if (fe)
      fe_rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_reset_low = 1'b0;
      core_quiet_samples = 8;
    end
    if (fe)
      fe_rst_n = 1'b1;
    if (apb) begin
      presetn = 1'b1;
      reset_shadow();

      // symbols delivered once the reset configuration is taken may use the reset LOOP values
      for (int k = 0; k < channel_total; k++)
        if (check_on[k])
          ignore_symbols[k] = 1'b1;
    end
    if (core || fe) begin
      garbage_hold = 1'b0;
      garbage_cycles = 2;
    end
    resets_done++;
  endtask

  // transfers that start within two pclk edges of presetn rising are cut or delayed, so ordinary ones wait
  task automatic settle_apb();
    while (presetn_high_cycles < 3)
      @(posedge pclk);
  endtask

  // all three resets together from whatever state the simulator starts in
  task automatic bring_up();
    reset_shadow();
    #(60.0);
    pulse_reset_body(1'b1, 1'b1, 1'b1);
    repeat (4) @(posedge clk_core);
    checks_on = 1'b1;
    settle_apb();
  endtask

  task automatic restart_after_reset_body(input channel_mask_t mask);
    channel_mask_t active;
    check_readback_body();
    active = enabled_mask();
    if ((active & mask) != mask)
      fail($sformatf("channels %b are used but read back disabled (%b)", mask, active));
    wait_active_body(active);
    start_streams(mask);
  endtask

  // helpers run in one service process, and resets in another, so that each exists once in the compiled bench
  typedef enum int {
    DO_EXPECT, DO_WRITE, DO_READBACK, DO_WAIT_ACTIVE, DO_WAIT_SYMBOLS, DO_QUIET, DO_STREAMS_DONE, DO_FLAGS, DO_RESTART
  } service_t;

  bit service_request = 1'b0;
  service_t service_command = DO_EXPECT;
  channel_mask_t service_mask = '0;
  int service_count = 0;
  real service_time = 0.0;
  logic [11:0] service_address = 12'h0;
  logic [31:0] service_value = 32'h0;
  string service_name = "";

  always begin
    wait (service_request);
    case (service_command)
      DO_EXPECT: expect_register_body(service_address, service_value, service_name);
      DO_WRITE: write_register_body(service_address, service_value);
      DO_READBACK: check_readback_body();
      DO_WAIT_ACTIVE: wait_active_body(service_mask, service_time);
      DO_WAIT_SYMBOLS: wait_symbols_body(service_count, int'(service_value), service_time);
      DO_QUIET: wait_quiet_body(service_time);
      DO_STREAMS_DONE: wait_streams_done_body(service_mask, service_time);
      DO_FLAGS: check_flags_clear_body();
      default: restart_after_reset_body(service_mask);
    endcase
    service_request = 1'b0;
  end

  task automatic service(input service_t command);
    service_command = command;
    service_request = 1'b1;
    wait (!service_request);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    service_address = address;
    service_value = expected;
    service_name = name;
    service(DO_EXPECT);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    service_address = address;
    service_value = value;
    service(DO_WRITE);
  endtask

  task automatic check_readback();
    service(DO_READBACK);
  endtask

  task automatic wait_active(input channel_mask_t mask, input real timeout_us = 60.0);
    service_mask = mask;
    service_time = timeout_us;
    service(DO_WAIT_ACTIVE);
  endtask

  task automatic wait_symbols(input int channel, input int count, input real timeout_us = 200.0);
    service_count = channel;
    service_value = count;
    service_time = timeout_us;
    service(DO_WAIT_SYMBOLS);
  endtask

  task automatic wait_quiet(input real quiet_ns);
    service_time = quiet_ns;
    service(DO_QUIET);
  endtask

  task automatic wait_streams_done(input channel_mask_t mask, input real timeout_us = 400.0);
    service_mask = mask;
    service_time = timeout_us;
    service(DO_STREAMS_DONE);
  endtask

  task automatic check_flags_clear();
    service(DO_FLAGS);
  endtask

  task automatic restart_after_reset(input channel_mask_t mask);
    service_mask = mask;
    service(DO_RESTART);
  endtask

  bit reset_request = 1'b0;
  bit [2:0] reset_domains = 3'd0;
  real reset_length = RESET_NS;

  always begin
    wait (reset_request);
    pulse_reset_body(reset_domains[0], reset_domains[1], reset_domains[2], reset_length);
    reset_request = 1'b0;
  end

  task automatic pulse_reset(input bit core, input bit fe, input bit apb, input real length = RESET_NS);
    reset_domains = {apb, fe, core};
    reset_length = length;
    reset_request = 1'b1;
    wait (!reset_request);
  endtask

  function automatic real random_ns(real span);
    return span * real'($urandom_range(1000)) / 1000.0;
  endfunction

  function automatic void print_visits(int first, int count);
    for (int v = first; v < first + count && v < visit_count; v++)
      $display("  visit %0d: channel %0d, %0d symbols, cycles %0d to %0d, gap %0d", v, visit_tag[v], visit_length[v],
               visit_first[v], visit_last[v], v > 0 ? visit_first[v] - visit_last[v - 1] : 0);
  endfunction

  // visit report of the workload
  task automatic report_visits();
    int worst;
    int measured;
    int excluded;
    int rotations;
    longint span;
    real rate;
    worst = 0;
    measured = 0;
    excluded = 0;
    for (int v = 1; v < visit_count; v++) begin
      int dead;
      dead = int'(visit_first[v] - visit_last[v - 1]) - SLOT_CYCLES;
      if (!visit_measured[v]) begin
        excluded++;
        continue;
      end
      measured++;
      if (dead > worst)
        worst = dead;
      if (dead > max_dead_cycles) begin
        fail($sformatf("visit %0d (channel %0d after channel %0d) follows after %0d dead cycles",
                       v, visit_tag[v], visit_tag[v - 1], dead));
      end
    end
    print_visits(0, 8);
    $display("visits %0d, gaps measured %0d, not measured %0d (next channel not surely ready, or another stream ended)",
             visit_count, measured, excluded);
    $display("worst dead cycles per visit %0d", worst);
    $display("FIGURE dead_cycles %0d", worst);
    if (measured == 0)
      fail("no visit gap could be measured");

    rotations = (visit_count - 1) / CHANNELS;
    if (rotations < 2) begin
      fail($sformatf("only %0d visits, too few for a rate over whole rotations", visit_count));
      return;
    end
    span = visit_first[CHANNELS * rotations] - visit_first[CHANNELS];
    rate = 1000.0 * VISIT_SYMBOLS * (rotations - 1) / (real'(span) * core_period);
    $display("rate over rotations 2 to %0d: %0d cycles", rotations, span);
    $display("FIGURE channel_msym_per_s %0.4f", rate);
    if (rate < required_rate)
      fail($sformatf("channel rate %0.4f Msym/s is below %0.3f", rate, required_rate));
  endtask

  // runs

  // six channels with full rings, for throughput and dead cycles
  task automatic run_workload();
    bring_up();
    configure();
    wait_active(case_mask);
    start_streams(case_mask);
    wait_streams_done(case_mask);
    report_visits();
    check_flags_clear();
  endtask

  // four channels enabled together on empty rings, at the nominal input rate and then as fast as allowed
  task automatic run_four();
    bring_up();
    configure();
    wait_active(case_mask);
    for (int k = 0; k < channel_total; k++)
      feed_rate[k] = NOMINAL_RATE * (1.0 + 0.0004 * (k - 2));
    start_streams(case_mask);
    wait_streams_done(case_mask);
    check_flags_clear();

    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        write_register(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k] & ~ENABLE_BIT);
    wait_active('0);
    for (int k = 0; k < channel_total; k++) begin
      feed_rate[k] = 0.0;
      if (case_mask[k])
        write_register(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k]);
    end
    wait_active(case_mask);
    start_streams(case_mask);
    wait_streams_done(case_mask);
    check_flags_clear();
  endtask

  // register access and channel enable with the engine idle
  task automatic register_sweep();
    logic [31:0] value;
    expect_register(ID_ADDR, ID_VALUE, "ID");
    expect_register(FE_CTRL_ADDR, FE_CTRL_RESET, "FE_CTRL after reset");
    expect_register(LOOP_ADDR, LOOP_RESET, "LOOP after reset");
    expect_register(IRQ_EN_ADDR, 32'h0, "IRQ_EN after reset");
    for (int k = 0; k < channel_total; k++)
      expect_register(CH_CFG_ADDR + 12'(4 * k), CH_CFG_RESET, $sformatf("CH_CFG%0d after reset", k));
    expect_register(STATUS_ADDR, 32'h0, "STATUS after reset");
    expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT after reset");

    // writable bits
    foreach (shadow_ch_cfg[k]) begin
      write_register(CH_CFG_ADDR + 12'(4 * k), 32'hFFFF_FFFE);
      expect_register(CH_CFG_ADDR + 12'(4 * k), CH_CFG_MASK & 32'hFFFF_FFFE, $sformatf("CH_CFG%0d ones", k));
    end
    write_register(FE_CTRL_ADDR, 32'hFFFF_FFFF);
    write_register(LOOP_ADDR, 32'hFFFF_FFFF);
    write_register(IRQ_EN_ADDR, 32'hFFFF_FFFF);
    check_readback();
    write_register(FE_CTRL_ADDR, 32'h0);
    write_register(LOOP_ADDR, 32'h0);
    write_register(IRQ_EN_ADDR, 32'h0);
    foreach (shadow_ch_cfg[k])
      write_register(CH_CFG_ADDR + 12'(4 * k), 32'h0);
    check_readback();
    write_register(FE_CTRL_ADDR, 32'h5A5A_5A55);
    write_register(LOOP_ADDR, 32'hA5A5_A5A5);
    write_register(IRQ_EN_ADDR, 32'h2);
    foreach (shadow_ch_cfg[k])
      write_register(CH_CFG_ADDR + 12'(4 * k), 32'h5AA5_0002 ^ (k << 17));
    check_readback();

    // read-only and unmapped
    apb_write(ID_ADDR, 32'h0, 1'b1);
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b1);
    apb_write(BAD_TAG_COUNT_ADDR, 32'hFFFF_FFFF, 1'b1);
    for (int n = 0; n < 8; n++) begin
      logic [11:0] address;
      case (n)
        0: address = CH_CFG_ADDR + 12'(4 * CHANNELS);
        1: address = 12'h03C;
        2: address = 12'h04C;
        3: address = 12'h050;
        4: address = 12'h104;
        5: address = 12'h808;
        6: address = 12'h844;
        default: address = 12'hFFC;
      endcase
      apb_read(address, value, 1'b1);
      if (value !== 32'h0)
        fail($sformatf("unmapped read of %h gives %h", address, value));
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    check_readback();
    expect_register(STATUS_ADDR, 32'h0, "STATUS after read-only writes");
    expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT after read-only writes");
    if (irq)
      fail("irq high with no flag set");

    // back to reset values
    write_register(FE_CTRL_ADDR, FE_CTRL_RESET);
    write_register(LOOP_ADDR, LOOP_RESET);
    write_register(IRQ_EN_ADDR, 32'h0);
    foreach (shadow_ch_cfg[k])
      write_register(CH_CFG_ADDR + 12'(4 * k), CH_CFG_RESET);
    check_readback();
  endtask

  // a configuration write with no update in flight ends in its first access cycle
  task automatic write_unblocked(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_run(1'b1, address, value, 1'b0, unused, error, waits);
    if (error || waits != 0)
      fail($sformatf("write of %h with no update pending: pslverr %0d, %0d wait states", address, error, waits));
    case (address)
      FE_CTRL_ADDR: shadow_fe_ctrl = value & FE_CTRL_MASK;
      LOOP_ADDR: shadow_loop = value & LOOP_MASK;
      default: shadow_ch_cfg[(address - CH_CFG_ADDR) / 4] = value & CH_CFG_MASK;
    endcase
    count_write(address);
  endtask

  // status and enables with the engine idle, the last disable under back-pressure, and a re-enable
  task automatic run_idle();
    int channel;
    scan_clock_on = 1'b1;
    bring_up();
    #(3000.0);
    for (int n = 0; n < 4; n++) begin
      expect_register(STATUS_ADDR, 32'h0, "STATUS while idle");
      expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT while idle");
    end
    register_sweep();
    #(3000.0);

    // no wait states once every update has landed
    for (int n = 0; n < 4; n++) begin
      case (n)
        0: write_unblocked(FE_CTRL_ADDR, shadow_fe_ctrl);
        1: write_unblocked(LOOP_ADDR, shadow_loop);
        2: write_unblocked(CH_CFG_ADDR + 12'(4 * 3), shadow_ch_cfg[3]);
        default: write_unblocked(FE_CTRL_ADDR, shadow_fe_ctrl);
      endcase
      #(1000.0);
    end
    check_readback();

    // enable from idle
    configure();
    wait_active(case_mask);
    start_streams(case_mask);
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        channel = k;
    wait_symbols(channel, VISIT_SYMBOLS + 20);

    // disable the last channel while sym_ready is low
    hold_ready_low = 1'b1;
    #(200.0 * core_period);
    stop_streams(case_mask, 1'b1);
    write_register(CH_CFG_ADDR + 12'(4 * channel), config_words[2 + channel] & ~ENABLE_BIT);
    wait_active('0);
    #(3000.0);
    expect_register(STATUS_ADDR, 32'h0, "STATUS after the last disable");
    if (!sym_valid)
      fail("symbols computed before the disable were not presented");
    hold_ready_low = 1'b0;
    wait_quiet(2000.0);
    $display("channel %0d delivered %0d symbols before the disable took effect", channel, received[channel]);
    #(3000.0);
    if (sym_valid)
      fail("sym_valid still high with every channel disabled and sym_ready high");
    expect_register(STATUS_ADDR, 32'h0, "STATUS idle again");

    // a later enable starts from the initial context with an empty ring
    write_register(CH_CFG_ADDR + 12'(4 * channel), config_words[2 + channel]);
    wait_active(case_mask);
    start_streams(case_mask);
    wait_streams_done(case_mask);
    check_flags_clear();
    capture_check(channel);
  endtask

  // test pins change only while every functional clock and scan_clk are low, so that no mux makes an edge
  task automatic wait_clocks_low();
    forever begin
      @(negedge clk_core);
      #(0.2);
      if (!clk_fe && !pclk && !scan_clk)
        break;
    end
  endtask

  function automatic logic [22:0] expected_head(int channel, int offset);
    return {3'(channel), symbols[channel][expected_index[channel] + offset]};
  endfunction

  // capture patterns: each OCC gives exactly two functional pulses once scan_en has fallen, then none.
  // scan_clk stays low in test mode, and test_mode falls only after scan_en, so that no scan flop of the
  // netlist shifts and the state before the pattern is kept.
  // symbol monitor: paused while test_pins is set, as the interface defines the outputs in func mode only
  // APB monitor: kept on, as the pclk domain has no edge in the pattern
  task automatic capture_check(input int channel);
    logic [31:0] status;
    logic [22:0] head;

    // a new stream, held by back-pressure with the output FIFO full
    write_register(CH_CFG_ADDR + 12'(4 * channel), config_words[2 + channel] & ~ENABLE_BIT);
    wait_active('0);
    write_register(CH_CFG_ADDR + 12'(4 * channel), config_words[2 + channel]);
    wait_active(case_mask);
    start_streams(case_mask);
    wait_symbols(channel, 8);
    hold_ready_low = 1'b1;
    #(200.0 * core_period);
    feed_pause = 1'b1;
    #(20.0 * fe_period);
    head = expected_head(channel, 0);
    if (!sym_valid || {sym_tag, sym_q, sym_i} !== head)
      fail($sformatf("before capture: sym_valid %0d, head %h, expected %h", sym_valid, {sym_tag, sym_q, sym_i}, head));

    // shift mode
    scan_clock_on = 1'b0;
    wait_clocks_low();
    test_pins = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(10.0 * core_period);
    capture_ready = 1'b1;
    occ_core_en = 1'b1;
    #(10.0 * core_period);
    if (!sym_valid || {sym_tag, sym_q, sym_i} !== head)
      fail($sformatf("in shift mode with scan_clk low: sym_valid %0d, head %h, expected %h", sym_valid,
                     {sym_tag, sym_q, sym_i}, head));

    // clk_core capture with sym_ready high: two pulses take two symbols
    wait_clocks_low();
    scan_en = 1'b0;
    #(40.0 * core_period);
    head = expected_head(channel, 2);
    if (!sym_valid || {sym_tag, sym_q, sym_i} !== head)
      fail($sformatf("after a clk_core capture: sym_valid %0d, head %h, expected %h (third symbol held)", sym_valid,
                     {sym_tag, sym_q, sym_i}, head));
    wait_clocks_low();
    scan_en = 1'b1;
    #(10.0 * core_period);
    occ_core_en = 1'b0;
    capture_ready = 1'b0;

    // clk_fe capture with tag 7 at the pins: each pulse registers a sample, which the next edge counts,
    // the last one at the first edge back in func mode
    if (BAD_TAGS) begin
      irq_must_be_low = 1'b0;
      bad_tag_hold = 1'b1;
      fe_capture();
      bad_tag_hold = 1'b0;
    end
    #(10.0 * fe_period);

    // back to func mode: scan_en falls first, with both OCCs off, so no edge reaches a scan flop in shift
    wait_clocks_low();
    scan_en = 1'b0;
    #(10.0 * core_period);
    wait_clocks_low();
    test_mode = 1'b0;
    test_pins = 1'b0;
    settle_apb();
    if (BAD_TAGS) begin
      expect_register(BAD_TAG_COUNT_ADDR, 32'h2, "BAD_TAG_COUNT after a clk_fe capture with tag 7");
      read_status(status);
      if (!status[24])
        fail($sformatf("STATUS %h: BAD_TAG clear after a clk_fe capture with tag 7", status));
    end

    // the pipeline took two pulses while stalled, so the engine starts again from reset
    close_streams();
    feed_pause = 1'b0;
    pulse_reset(1'b1, 1'b1, 1'b1);
    hold_ready_low = 1'b0;
    irq_must_be_low = 1'b1;
    settle_apb();
    #(2000.0);
    if (sym_valid)
      fail("sym_valid high after the resets that follow the capture patterns");
    expect_register(STATUS_ADDR, 32'h0, "STATUS after the resets that follow the capture patterns");
    expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT after the resets that follow the capture patterns");
    capture_fill_check(channel);
  endtask

  // clk_fe capture pattern from shift mode and back to it, with the pins as the sample driver holds them
  task automatic fe_capture();
    occ_fe_en = 1'b1;
    #(10.0 * fe_period);
    wait_clocks_low();
    scan_en = 1'b0;
    #(40.0 * fe_period);
    wait_clocks_low();
    scan_en = 1'b1;
    #(10.0 * fe_period);
    occ_fe_en = 1'b0;
  endtask

  // Two clk_fe pulses with a sample of the channel at the pins must write exactly two samples into its ring. The
  // ring holds READY_FILL - 3 samples before, so the channel is one sample short of a visit after the pattern and
  // starts one when the next sample arrives. Its first visit reads no more than the first 129 samples, so its
  // symbols are the model's although the second pulse wrote a copy of the first one's sample.
  task automatic capture_fill_check(input int channel);
    channel_mask_t mask;
    mask = channel_bit(channel);
    configure();
    wait_active(mask);

    // the visit held in the earlier patterns was cut by the resets
    cut_allowed[channel] = 1'b1;
    start_streams(mask, READY_FILL - 3);
    wait (sent[channel] == READY_FILL - 3);
    #(3000.0);

    // shift mode, then the pattern with the channel's next sample held at the pins
    wait_clocks_low();
    test_pins = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    capture_sample = {3'(channel), samples[channel][READY_FILL - 3]};
    capture_hold = 1'b1;
    fe_capture();
    capture_hold = 1'b0;
    #(10.0 * fe_period);
    wait_clocks_low();
    scan_en = 1'b0;
    #(10.0 * core_period);
    wait_clocks_low();
    test_mode = 1'b0;
    test_pins = 1'b0;
    settle_apb();

    // one sample short, then one more
    #(3000.0);
    if (received[channel] != 0 || sym_valid)
      fail($sformatf("channel %0d started a visit after a clk_fe capture on %0d samples: more than two samples written",
                     channel, READY_FILL - 3));
    sent[channel] = READY_FILL - 1;
    sent_limit[channel] = READY_FILL;
    wait_streams_done(mask, 100.0);
    $display("clk_fe capture wrote two samples: channel %0d delivered its first visit on %0d samples", channel,
             READY_FILL);
    stop_streams(mask, 1'b0);
    write_register(CH_CFG_ADDR + 12'(4 * channel), shadow_ch_cfg[channel] & ~ENABLE_BIT);
    wait_active('0);
    wait_quiet(1000.0);
    close_streams();
  endtask

  // the domain's update count changes parity from one reset to the next
  int last_parity = -1;

  task automatic flip_parity(input bit core);
    int writes;
    writes = core ? core_feed_writes : fe_feed_writes;
    write_register(CH_CFG_ADDR + 12'(4 * 1), shadow_ch_cfg[1]);
    if ((writes + 1) % 2 == last_parity)
      write_register(CH_CFG_ADDR + 12'(4 * 5), shadow_ch_cfg[5]);
    writes = core ? core_feed_writes : fe_feed_writes;
    last_parity = writes % 2;
    $display("reset after %0d writes into the %s domain", writes, core ? "core" : "fe");
  endtask

  // one reset alone in mid-traffic and with the channels idle, after odd and even numbers of writes
  task automatic run_domain_reset(input bit core);
    logic [31:0] value;
    bit error;
    int waits;
    bring_up();
    configure();
    wait_active(case_mask);
    start_streams(case_mask);
    last_parity = (core ? core_feed_writes : fe_feed_writes) % 2;
    $display("reset after %0d writes into the %s domain", core ? core_feed_writes : fe_feed_writes, core ? "core" : "fe");
    wait_symbols(0, VISIT_SYMBOLS + 16);
    #(random_ns(VISIT_SYMBOLS * SLOT_CYCLES * core_period));
    pulse_reset(core, !core, 1'b0);

    // access in the first pclk cycle after the reset ends
    if (core) begin
      apb_run(1'b1, CH_CFG_ADDR, shadow_ch_cfg[0], 1'b0, value, error, waits);
      count_write(CH_CFG_ADDR);
      if (error)
        fail("CH_CFG0 write right after core_rst_n rose ends with pslverr");
      $display("CH_CFG0 write right after core_rst_n: %0d wait cycles", waits);
    end else begin
      apb_run(1'b0, BAD_TAG_COUNT_ADDR, 32'h0, 1'b0, value, error, waits);
      if (error)
        fail("BAD_TAG_COUNT read right after fe_rst_n rose ends with pslverr");
      $display("BAD_TAG_COUNT read right after fe_rst_n: %0d wait cycles, value %h", waits, value);
      if (!BAD_TAGS && (waits != 0 || value != 32'h0))
        fail($sformatf("BAD_TAG_COUNT read right after fe_rst_n: %0d wait cycles, value %h, expected none and 0",
                       waits, value));
    end
    restart_after_reset(case_mask);
    wait_streams_done(case_mask);

    // channels idle on their leftover samples
    flip_parity(core);
    pulse_reset(core, !core, 1'b0);
    restart_after_reset(case_mask);
    wait_streams_done(case_mask);

    // mid-traffic again, waiting channels included
    flip_parity(core);
    wait_symbols(2, VISIT_SYMBOLS / 2);
    #(random_ns(4 * VISIT_SYMBOLS * SLOT_CYCLES * core_period));
    pulse_reset(core, !core, 1'b0);
    restart_after_reset(case_mask);
    wait_streams_done(case_mask);
    check_flags_clear();
  endtask

  // presetn alone: registers return to reset values and every channel stops
  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    int waits;
    bring_up();
    configure();
    wait_active(case_mask);
    start_streams(case_mask);
    wait_symbols(1, VISIT_SYMBOLS + 8);
    #(random_ns(VISIT_SYMBOLS * SLOT_CYCLES * core_period));
    pulse_reset(1'b0, 1'b0, 1'b1);

    // setup phase at the first pclk edge after presetn rises is cut by the reset
    presetn = 1'b0;
    #(RESET_NS);
    fork
      apb_run(1'b1, IRQ_EN_ADDR, 32'h1, 1'b0, value, error, waits);
      begin
        @(negedge pclk);
        #(3.0);
        presetn = 1'b1;
      end
    join
    if (!error)
      fail("write with its setup phase at the first edge after presetn rose ended without pslverr");
    settle_apb();
    expect_register(IRQ_EN_ADDR, 32'h0, "IRQ_EN after the write cut by presetn");

    // setup phase one cycle later gets one wait state
    presetn = 1'b0;
    #(RESET_NS);
    @(negedge pclk);
    #(3.0);
    presetn = 1'b1;
    apb_run(1'b1, IRQ_EN_ADDR, 32'h2, 1'b0, value, error, waits);
    if (error || waits != 1)
      fail($sformatf("write with its setup phase at the second edge after presetn rose: pslverr %0d, %0d wait states",
                     error, waits));
    settle_apb();
    expect_register(IRQ_EN_ADDR, 32'h2, "IRQ_EN after the write served after presetn");
    write_register(IRQ_EN_ADDR, 32'h0);

    // symbols already computed are delivered, then nothing
    wait_active('0);
    wait_quiet(3000.0);
    close_streams();
    #(5000.0);
    check_readback();
    expect_register(STATUS_ADDR, 32'h0, "STATUS after presetn");
    expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT after presetn");

    // a transfer in progress when presetn rises ends with pslverr and no effect
    begin
      fork
        begin
          #(30.0);
          pulse_reset(1'b0, 1'b0, 1'b1);
        end
        begin
          #(50.0);
          apb_run(1'b1, FE_CTRL_ADDR, 32'h3, 1'b0, value, error, waits);
        end
      join
      if (!error)
        fail("write in progress at presetn release ended without pslverr");
      expect_register(FE_CTRL_ADDR, FE_CTRL_RESET, "FE_CTRL after the write cut by presetn");
    end

    // odd number of writes, presetn, then the case again from empty rings
    write_register(LOOP_ADDR, 32'h0001_2345);
    pulse_reset(1'b0, 1'b0, 1'b1);
    settle_apb();
    check_readback();
    configure();
    wait_active(case_mask);
    start_streams(case_mask);
    wait_streams_done(case_mask);

    // even number of writes, presetn in mid-traffic of the next round
    write_register(LOOP_ADDR, shadow_loop);
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        write_register(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k] & ~ENABLE_BIT);
    wait_active('0);
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        write_register(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k]);
    wait_active(case_mask);
    start_streams(case_mask);
    wait_symbols(3, VISIT_SYMBOLS + 4);
    pulse_reset(1'b0, 1'b0, 1'b1);
    settle_apb();
    wait_active('0);
    wait_quiet(3000.0);
    close_streams();
    configure();
    wait_active(case_mask);
    start_streams(case_mask);
    wait_streams_done(case_mask);
    check_flags_clear();

    // presetn held over several visits with no update in flight: each domain keeps its copy until the transfer
    // that follows the reset, so a visit that starts meanwhile still slices with QAM256
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        write_register(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k] & ~ENABLE_BIT);
    wait_active('0);
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        write_register(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k]);
    if ((1 + core_feed_writes) % 2 != 0)
      write_register(LOOP_ADDR, shadow_loop);
    if ((1 + fe_feed_writes) % 2 != 0)
      write_register(FE_CTRL_ADDR, shadow_fe_ctrl);
    wait_active(case_mask);
    start_streams(case_mask);
    wait_symbols(1, 8);
    long_presetn_check();
    settle_apb();
    check_readback();
    wait_active('0);
    wait_quiet(3000.0);
    close_streams();
    expect_register(STATUS_ADDR, 32'h0, "STATUS after the long presetn");
  endtask

  // presetn low for 8 us with every stream running
  task automatic long_presetn_check();
    longint fall_cycle;
    int checked [CHANNELS];
    int qam256_visits;
    fall_cycle = core_cycle;
    for (int k = 0; k < channel_total; k++)
      checked[k] = received[k];
    $display("presetn low at %0.3f ns for 8000 ns, core cycle %0d, streams running", $realtime, core_cycle);
    presetn = 1'b0;
    #(8000.0);

    // visits whose first symbol left well after the fall started with the reset already applied at the pins
    qam256_visits = 0;
    for (int v = 0; v < visit_count; v++)
      if (visit_first[v] > fall_cycle + 40 && config_words[2 + visit_tag[v]][1] && visit_length[v] >= 16)
        qam256_visits++;
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        $display("  ch%0d: %0d symbols checked while presetn was low", k, received[k] - checked[k]);
    if (qam256_visits == 0)
      fail("no visit of a QAM256 channel started while presetn was low");

    // from the transfer on, the channels stop and may use the reset LOOP values
    stop_streams(case_mask, 1'b1);
    presetn = 1'b1;
    reset_shadow();
    for (int k = 0; k < channel_total; k++)
      if (check_on[k])
        ignore_symbols[k] = 1'b1;
    resets_done++;
  endtask

  // one visit of one channel from its first sample, then the channel is disabled
  task automatic short_check(input int channel);
    channel_mask_t mask;
    mask = channel_bit(channel);
    start_streams(mask, READY_FILL + 8);
    wait_streams_done(mask, 100.0);
    stop_streams(mask, 1'b0);
    write_register(CH_CFG_ADDR + 12'(4 * channel), shadow_ch_cfg[channel] & ~ENABLE_BIT);
    wait_active('0);
    close_streams();
  endtask

  // clk_core cycles of the reset sweep, as ranges
  function automatic string cycle_list(bit reached [], bit value);
    string text;
    int first;
    text = "";
    first = -1;
    for (int n = 0; n <= reached.size(); n++) begin
      if (n < reached.size() && reached[n] == value) begin
        if (first < 0)
          first = n;
      end else if (first >= 0) begin
        text = {text, text == "" ? "" : ", ", n - 1 == first ? $sformatf("%0d", first) : $sformatf("%0d..%0d", first, n - 1)};
        first = -1;
      end
    end
    return text == "" ? "none" : text;
  endfunction

  real sweep_delay = 0.0;
  longint sweep_start_cycle = 0;
  int sweep_cycle = 0;

  // resets at their minimum length, alone and together, and across a configuration transfer
  task automatic run_reset_sweep();
    int channel;
    int sweep_cycles;
    real transfer_ns;
    bit reached [];
    int cut_writes;
    string reset_names [3];
    logic [31:0] enable_word;
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        channel = k;
    enable_word = config_words[2 + channel];
    bring_up();
    configure();
    write_register(CH_CFG_ADDR + 12'(4 * channel), enable_word & ~ENABLE_BIT);

    // each combination once, with the channel running
    for (int combination = 1; combination < 8; combination++) begin
      bit core;
      bit fe;
      bit apb;
      {apb, fe, core} = 3'(combination);
      write_register(CH_CFG_ADDR + 12'(4 * channel), enable_word);
      wait_active(case_mask);
      start_streams(case_mask);
      wait_symbols(channel, 8 + $urandom_range(80));
      pulse_reset(core, fe, apb);
      settle_apb();
      if (apb) begin
        check_readback();
        wait_active('0);
        wait_quiet(2000.0);
        close_streams();
        configure();
      end else begin
        restart_after_reset(case_mask);
        wait_streams_done(case_mask);
        stop_streams(case_mask, 1'b0);
      end
      write_register(CH_CFG_ADDR + 12'(4 * channel), enable_word & ~ENABLE_BIT);
      wait_active('0);
      wait_quiet(2000.0);
      close_streams();
      $display("resets core %0d fe %0d apb %0d together: done", core, fe, apb);
    end

    // Reset asserted in each clk_core cycle of the transfer that follows an enabling CH_CFG write. The pclk edge
    // that raises pready flips the update toggles. Each side takes the update on the third edge of its own clock
    // and sets ACTIVE on the fourth, and the register file has the acknowledges and the status three pclk edges
    // later. The sweep runs for twice that bound, so that resets also fall once both sides hold the channel
    // enabled with an empty ring.
    transfer_ns = 4.0 * (core_period > fe_period ? core_period : fe_period) + 3.0 * apb_period;
    sweep_cycles = int'($ceil(2.0 * transfer_ns / core_period));
    reset_names = '{"core_rst_n", "fe_rst_n", "presetn"};
    $display("reset sweep: transfer at most %0.1f ns, clk_core cycles 0 to %0d from the write's pclk edge", transfer_ns,
             sweep_cycles - 1);
    for (int domain = 0; domain < 3; domain++) begin
      reached = new[sweep_cycles];
      cut_writes = 0;
      for (int n = 0; n < sweep_cycles; n++)
        reached[n] = 1'b0;
      for (int point = 0; point < sweep_cycles; point++) begin
        int done_before;
        logic [31:0] unused;
        bit error;
        int waits;
        bit cut;
        done_before = resets_done;

        // cycle 0 ends at the first clk_core edge after the write's pclk edge, and each point falls inside its cycle
        fork
          begin
            real first_length;
            @(posedge pready);
            sweep_start_cycle = core_cycle;
            first_length = last_core_rise + core_period - $realtime;
            if (point == 0)
              sweep_delay = 0.1 * first_length + random_ns(0.8 * first_length);
            else
              sweep_delay = first_length + (point - 1) * core_period + 0.1 * core_period + random_ns(0.8 * core_period);
            #(sweep_delay);
            sweep_cycle = int'(core_cycle - sweep_start_cycle);
            pulse_reset(domain == 0, domain == 1, domain == 2);
          end
        join_none

        // presetn before the access cycle ends cuts the write, which then ends with pslverr and has no effect
        if (domain == 2) begin
          apb_run(1'b1, CH_CFG_ADDR + 12'(4 * channel), enable_word, 1'b0, unused, error, waits);
          cut = sweep_delay < apb_period - 0.02;
          if (error != cut)
            fail($sformatf("enabling write with presetn %0.3f ns after its pclk edge: pslverr %0d, expected %0d",
                           sweep_delay, error, cut));
          if (error)
            cut_writes++;
          else begin
            shadow_ch_cfg[channel] = enable_word & CH_CFG_MASK;
            count_write(CH_CFG_ADDR + 12'(4 * channel));
          end
        end else begin
          write_register(CH_CFG_ADDR + 12'(4 * channel), enable_word);
        end
        wait (resets_done != done_before);
        if (sweep_cycle >= 0 && sweep_cycle < sweep_cycles)
          reached[sweep_cycle] = 1'b1;
        else
          fail($sformatf("%s fell in clk_core cycle %0d of the write, outside cycles 0 to %0d", reset_names[domain],
                         sweep_cycle, sweep_cycles - 1));
        settle_apb();
        check_readback();
        if (domain == 2) begin
          wait_active('0);
          configure();
        end
        wait_active(case_mask);
        short_check(channel);
      end
      $display("reset sweep %s: cycles %s reached%s", reset_names[domain], cycle_list(reached, 1'b1),
               domain == 2 ? $sformatf(", %0d enabling writes cut", cut_writes) : "");
      if (cycle_list(reached, 1'b0) != "none")
        fail($sformatf("reset sweep %s: cycles %s of 0 to %0d not reached", reset_names[domain],
                       cycle_list(reached, 1'b0), sweep_cycles - 1));
    end
  endtask

  // back-to-back writes into the front end, checked through the symbols
  task automatic run_gain();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] unused;
    bit error;
    int waits;
    int worst;
    bring_up();
    write_register(LOOP_ADDR, config_words[1]);
    write_register(IRQ_EN_ADDR, 32'h3);

    // each value held for exactly one transfer, with no idle cycle between writes
    addresses.push_back(FE_CTRL_ADDR);
    values.push_back(~config_words[0]);
    addresses.push_back(FE_CTRL_ADDR);
    values.push_back(config_words[0]);
    for (int k = 0; k < channel_total; k++) begin
      logic [31:0] final_word;
      final_word = config_words[2 + k];
      addresses.push_back(CH_CFG_ADDR + 12'(4 * k));
      values.push_back(final_word ^ GAIN_FIELD);
      addresses.push_back(CH_CFG_ADDR + 12'(4 * k));
      values.push_back((final_word & ~GAIN_FIELD & ~ENABLE_BIT) | 32'h0155_0000);
      addresses.push_back(CH_CFG_ADDR + 12'(4 * k));
      values.push_back((final_word & ~GAIN_FIELD) | 32'h02AA_0000);
      addresses.push_back(CH_CFG_ADDR + 12'(4 * k));
      values.push_back(final_word);
    end
    worst = 0;
    for (int n = 0; n < addresses.size(); n++) begin
      apb_run(1'b1, addresses[n], values[n], n + 1 < addresses.size(), unused, error, waits);
      if (error)
        fail($sformatf("back-to-back write %0d ends with pslverr", n));
      if (waits > worst)
        worst = waits;
    end
    shadow_fe_ctrl = config_words[0] & FE_CTRL_MASK;
    for (int k = 0; k < channel_total; k++)
      shadow_ch_cfg[k] = config_words[2 + k] & CH_CFG_MASK;
    $display("back-to-back writes: longest wait %0d cycles", worst);
    check_readback();

    // one more front-end write, which can only end once the last gain was taken
    write_register(FE_CTRL_ADDR, config_words[0]);
    wait_active(case_mask);
    start_streams(case_mask);
    wait_streams_done(case_mask);
    check_flags_clear();

    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        write_register(CH_CFG_ADDR + 12'(4 * k), config_words[2 + k] & ~ENABLE_BIT);
    wait_active('0);
    wait_quiet(1000.0);
    close_streams();
    run_loop_change();
    run_gear_shift("gear");
    run_gear_shift("gear_wide");
    check_flags_clear();
  endtask

  // symbol of visit 0 that starts the sweep, counted back from its end, and the sweep's pclk steps
  int change_lead = 8;
  int change_steps = 16;

  task automatic wait_symbol_edge(input int channel, input int count);
    realtime deadline;
    deadline = $realtime + 40000.0;
    while (received[channel] < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("channel %0d stuck at %0d symbols, waiting for %0d", channel, received[channel], count));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  // LOOP rewritten while one channel runs from its initial context. A write well inside visit 0 applies from
  // visit 1. Writes swept over the start of visit 1 apply from visit 1 or from visit 2, whichever start they
  // meet, and every visit takes the whole value.
  task automatic run_loop_change();
    channel_mask_t mask;
    int channel;
    int from_visit [CHANGE_STREAMS];
    logic [31:0] enable_word;
    load_case("loop");
    load_change("loop");
    mask = case_mask;
    channel = change_channel;
    enable_word = config_words[2 + channel];
    for (int v = 0; v < CHANGE_STREAMS; v++)
      from_visit[v] = 0;
    write_register(FE_CTRL_ADDR, config_words[0]);

    for (int attempt = 0; attempt <= change_steps; attempt++) begin
      write_register(LOOP_ADDR, config_words[1]);
      write_register(CH_CFG_ADDR + 12'(4 * channel), enable_word);
      wait_active(mask);
      start_streams(mask);

      // each write starts at the clk_core edge that a symbol of visit 0 leaves on, plus whole pclk cycles
      change_on = 1'b1;
      if (attempt == 0) begin
        change_candidates = 2'b01;
        wait_symbol_edge(channel, VISIT_SYMBOLS / 4);
      end else begin
        change_candidates = 2'b11;
        wait_symbol_edge(channel, VISIT_SYMBOLS - change_lead);
        repeat (attempt - 1)
          @(posedge pclk);
      end
      write_register(LOOP_ADDR, loop_change);
      wait_streams_done(mask);
      for (int v = 0; v < CHANGE_STREAMS; v++)
        if (change_candidates == 2'(1 << v))
          from_visit[v]++;
      case (change_candidates)
        2'b01: $display("LOOP write %0d: taken from visit 1", attempt);
        2'b10: $display("LOOP write %0d: taken from visit 2", attempt);
        2'b11: $display("LOOP write %0d: both streams match", attempt);
        default: $display("LOOP write %0d: matches neither stream", attempt);
      endcase
      change_on = 1'b0;

      stop_streams(mask, 1'b0);
      write_register(CH_CFG_ADDR + 12'(4 * channel), enable_word & ~ENABLE_BIT);
      wait_active('0);
      wait_quiet(1000.0);
      close_streams();
    end

    // Each step moves the write by one pclk cycle, so a sweep that sees both outcomes has also put a write
    // into the first few cycles of visit 1.
    $display("LOOP writes taken from visit 1: %0d, from visit 2: %0d", from_visit[0], from_visit[1]);
    if (from_visit[0] < 2 || from_visit[1] < 1)
      fail($sformatf("the LOOP writes never straddled the start of visit 1 (from visit 1: %0d, from visit 2: %0d)",
                     from_visit[0], from_visit[1]));
    write_register(LOOP_ADDR, config_words[1]);
    check_readback();
  endtask

  // lock from the soft symbols
  localparam real LONE_RATE = 50.0e-3;
  localparam int LOCK_SYMBOLS = 1024;
  localparam int LOCK_VISITS = 4;
  localparam real LOCK_SEEN_DB = 27.0;
  localparam real LOCKED_MER_DB = 28.0;
  localparam real LOCK_SEEN_DB_64 = 24.0;
  localparam real LOCKED_MER_DB_64 = 24.0;
  localparam real LOCKED_SER = 1.0e-2;
  localparam int DELAY_SPAN = 24;
  localparam int STEP_VISITS = 8;

  // grid of the gear-shift channel: outermost level and thresholds
  int grid_top = 15;
  real lock_seen_db = LOCK_SEEN_DB;
  real locked_mer_db = LOCKED_MER_DB;

  // a soft rail divided by 32 and sliced to the odd levels up to grid_top
  function automatic int grid_level(logic [9:0] rail);
    int level;
    level = 2 * (int'($signed(rail)) >>> 6) + 1;
    if (level > grid_top)
      return grid_top;
    if (level < -grid_top)
      return -grid_top;
    return level;
  endfunction

  function automatic real soft_value(logic [9:0] rail);
    return real'(int'($signed(rail))) / 32.0;
  endfunction

  // sent symbol n turned by turn quarters
  function automatic void turned(input int n, input int turn, output int ref_i, output int ref_q);
    int i;
    int q;
    i = int'($signed(transmitted[n][7:0]));
    q = int'($signed(transmitted[n][15:8]));
    case (turn)
      0: begin ref_i = i; ref_q = q; end
      1: begin ref_i = -q; ref_q = i; end
      2: begin ref_i = -i; ref_q = -q; end
      default: begin ref_i = q; ref_q = -i; end
    endcase
  endfunction

  // SER and MER of the kept symbols first to last - 1 against the sent ones, at the delay and quarter turn with the
  // fewest wrong decisions
  function automatic void judge_lock(input int first, input int last, output real ser, output real mer_db,
                                     output int best_delay, output int best_turn);
    int low;
    int high;
    int best_low;
    int best_high;
    int ref_i;
    int ref_q;
    real signal_power;
    real error_power;
    ser = 2.0;
    best_delay = 0;
    best_turn = 0;
    best_low = first;
    best_high = last;
    for (int delay = -DELAY_SPAN; delay <= DELAY_SPAN; delay++) begin
      low = first > delay ? first : delay;
      high = last < transmitted_count + delay ? last : transmitted_count + delay;
      if (high - low < (last - first) / 2)
        continue;
      for (int turn = 0; turn < 4; turn++) begin
        int wrong;
        wrong = 0;
        for (int n = low; n < high; n++) begin
          turned(n - delay, turn, ref_i, ref_q);
          if (grid_level(kept[n][9:0]) != ref_i || grid_level(kept[n][19:10]) != ref_q)
            wrong++;
        end
        if (real'(wrong) / real'(high - low) < ser) begin
          ser = real'(wrong) / real'(high - low);
          best_delay = delay;
          best_turn = turn;
          best_low = low;
          best_high = high;
        end
      end
    end

    signal_power = 0.0;
    error_power = 0.0;
    for (int n = best_low; n < best_high; n++) begin
      turned(n - best_delay, best_turn, ref_i, ref_q);
      signal_power += real'(ref_i * ref_i + ref_q * ref_q);
      error_power += (soft_value(kept[n][9:0]) - ref_i) ** 2 + (soft_value(kept[n][19:10]) - ref_q) ** 2;
    end
    mer_db = error_power > 0.0 ? 10.0 * $log10(signal_power / error_power) : 99.0;
  endfunction

  // soft MER of the kept symbols of visits first to last against their own decisions
  function automatic real soft_mer(input int first, input int last);
    real signal_power;
    real error_power;
    signal_power = 0.0;
    error_power = 0.0;
    for (int n = first * VISIT_SYMBOLS; n < (last + 1) * VISIT_SYMBOLS; n++) begin
      int level_i;
      int level_q;
      level_i = grid_level(kept[n][9:0]);
      level_q = grid_level(kept[n][19:10]);
      signal_power += real'(level_i * level_i + level_q * level_q);
      error_power += (soft_value(kept[n][9:0]) - level_i) ** 2 + (soft_value(kept[n][19:10]) - level_q) ** 2;
    end
    return error_power > 0.0 ? 10.0 * $log10(signal_power / error_power) : 99.0;
  endfunction

  // Lock as software sees it: the last visit of the first LOCK_VISITS visits, all from first_visit on, whose soft
  // MER reaches lock_seen_db, or -1.
  function automatic int lock_seen(input int first_visit, input int visits, output real mer_db);
    mer_db = 0.0;
    for (int v = first_visit + LOCK_VISITS - 1; v < visits; v++) begin
      mer_db = soft_mer(v + 1 - LOCK_VISITS, v);
      if (mer_db >= lock_seen_db)
        return v;
    end
    return -1;
  endfunction

  // A KI_T change made in lock must not step the timing frequency. A step of a few tens of W units pulls the
  // sampling instant off within a few visits, so the visit before the write and each of the STEP_VISITS from it
  // must still read as locked.
  function automatic void check_ki_t_changes(string name, int channel, int seen);
    for (int w = 0; w < write_count; w++) begin
      logic [3:0] ki_t_before;
      int weakest_visit;
      real weakest_db;
      ki_t_before = w == 0 ? config_words[1][7:4] : write_loop[w - 1][7:4];
      if (write_loop[w][7:4] == ki_t_before || seen < 0 || write_visit[w] <= seen)
        continue;
      if (write_visit[w] + STEP_VISITS > full_visits[channel]) begin
        fail($sformatf("%s: KI_T change at visit %0d leaves fewer than %0d visits", name, write_visit[w], STEP_VISITS));
        continue;
      end
      weakest_db = 99.0;
      weakest_visit = -1;
      for (int v = write_visit[w] - 1; v < write_visit[w] + STEP_VISITS; v++) begin
        real visit_db;
        visit_db = soft_mer(v, v);
        if (visit_db < weakest_db) begin
          weakest_db = visit_db;
          weakest_visit = v;
        end
      end
      $display("%s: KI_T %0d to %0d from visit %0d: soft MER %0.2f dB at the least over visits %0d to %0d, in visit %0d",
               name, ki_t_before, write_loop[w][7:4], write_visit[w], weakest_db, write_visit[w] - 1,
               write_visit[w] + STEP_VISITS - 1, weakest_visit);
      if (weakest_db < lock_seen_db)
        fail($sformatf("channel %0d lost lock after KI_T changed from %0d to %0d at visit %0d: soft MER %0.2f dB in visit %0d (at least %0.0f)",
                       channel, ki_t_before, write_loop[w][7:4], write_visit[w], weakest_db, weakest_visit,
                       lock_seen_db));
    end
  endfunction

  // Cold start on one channel fed alone at 25 Msym/s, with GAIN set at the enable and LOOP written at given visit
  // starts. Before each write the feed stops where the previous visit can finish but the next cannot start. The
  // write is made twice, because the second one only ends once the core has taken the first, and the feed then
  // resumes. Every symbol is checked, and the last LOCK_SYMBOLS must lock against the sent symbols.
  task automatic run_gear_shift(string name);
    channel_mask_t mask;
    int channel;
    int first;
    int last;
    int delay;
    int turn;
    int seen;
    real ser;
    real mer_db;
    real seen_db;
    realtime start;
    load_case(name);
    load_gear(name);
    if (kept_channel < 0 || write_count == 0)
      return;
    mask = case_mask;
    channel = kept_channel;
    start = $realtime;

    grid_top = config_words[2 + channel][1] ? 15 : 7;
    lock_seen_db = config_words[2 + channel][1] ? LOCK_SEEN_DB : LOCK_SEEN_DB_64;
    locked_mer_db = config_words[2 + channel][1] ? LOCKED_MER_DB : LOCKED_MER_DB_64;

    write_register(FE_CTRL_ADDR, config_words[0]);
    write_register(LOOP_ADDR, config_words[1]);
    write_register(CH_CFG_ADDR + 12'(4 * channel), config_words[2 + channel]);
    wait_active(mask);
    feed_rate[channel] = LONE_RATE;
    start_streams(mask);
    sent_limit[channel] = write_hold[0];

    for (int w = 0; w < write_count; w++) begin
      // twice the 0.04 us a symbol of the lone rate
      wait_symbols(channel, VISIT_SYMBOLS * write_visit[w],
                   100.0 + 0.08 * real'(VISIT_SYMBOLS * write_visit[w] - received[channel]));
      write_register(LOOP_ADDR, write_loop[w]);
      write_register(LOOP_ADDR, write_loop[w]);
      $display("%s: LOOP %h taken after visit %0d with %0d samples fed, %0d symbols received", name,
               write_loop[w], write_visit[w] - 1, sent[channel], received[channel]);
      sent_limit[channel] = w + 1 < write_count ? write_hold[w + 1] : MAX_SAMPLES;
    end
    wait_streams_done(mask, 800.0);

    // The next case may reuse the channel, and a feed left on would send its samples before the enable.
    stop_streams(mask, 1'b0);

    last = VISIT_SYMBOLS * full_visits[channel];
    first = last - LOCK_SYMBOLS;
    seen = lock_seen(write_visit[0], full_visits[channel], seen_db);
    if (seen < 0)
      $display("%s: no lock seen in the soft symbols", name);
    else
      $display("%s: lock seen after visit %0d, soft MER %0.2f dB over visits %0d to %0d", name, seen, seen_db,
               seen + 1 - LOCK_VISITS, seen);
    judge_lock(first, last, ser, mer_db, delay, turn);
    $display("%s: symbols %0d to %0d against the sent ones: MER %0.2f dB, SER %0.1e, delay %0d, quarter turns %0d",
             name, first, last - 1, mer_db, ser, delay, turn);
    if (ser > LOCKED_SER || mer_db < locked_mer_db)
      fail($sformatf("channel %0d not locked over symbols %0d to %0d: MER %0.2f dB (at least %0.0f), SER %0.1e (at most %0.0e)",
                     channel, first, last - 1, mer_db, locked_mer_db, ser, LOCKED_SER));
    check_ki_t_changes(name, channel, seen);
    $display("%s: %0.1f us simulated", name, ($realtime - start) / 1000.0);

    write_register(CH_CFG_ADDR + 12'(4 * channel), config_words[2 + channel] & ~ENABLE_BIT);
    wait_active('0);
    wait_quiet(1000.0);
    close_streams();
    feed_rate[channel] = 0.0;
    kept_channel = -1;
  endtask

  // back-pressure: random sym_ready and one long stop
  task automatic run_stall();
    bring_up();
    configure();
    wait_active(case_mask);
    ready_mode = 1;
    ready_percent = 55;
    start_streams(case_mask);
    wait_symbols(1, VISIT_SYMBOLS + 10);

    hold_ready_low = 1'b1;
    #(3000.0 * core_period);
    if (!sym_valid)
      fail("no symbol presented after 3000 cycles of sym_ready low");
    burst_max = 0;
    hold_ready_low = 1'b0;
    ready_mode = 0;
    #(40.0 * core_period);
    if (burst_max < STALL_FIFO_LEVEL)
      fail($sformatf("after the long stop only %0d symbols left back to back", burst_max));
    $display("after the long stop %0d symbols left back to back", burst_max);

    ready_mode = 1;
    ready_percent = 30;
    wait_symbols(2, 2 * VISIT_SYMBOLS + 10);
    hold_ready_low = 1'b1;
    #(700.0 * core_period);
    hold_ready_low = 1'b0;
    ready_percent = 80;
    wait_streams_done(case_mask);
    check_flags_clear();
  endtask

  // dropped samples, flags, CLEAR and irq
  task automatic run_errors();
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int waits;
    int channel;
    int flood;
    int bad_tags;
    for (int k = 0; k < channel_total; k++)
      if (case_mask[k])
        channel = k;
    flood = (channel + 3) % CHANNELS;
    bring_up();
    configure(1'b0);
    wait_active(case_mask);
    irq_must_be_low = 1'b1;
    start_streams(case_mask);

    // samples with tags 6 and 7 among the traffic
    if (BAD_TAGS) begin
      bad_tags = 37;
      inject_spacing = 5;
      for (int n = 0; n < bad_tags; n++)
        inject_queue.push_back({3'(6 + n % 2), 24'($urandom)});
      wait (inject_queue.size() == 0);
      #(500.0);
      expect_register(BAD_TAG_COUNT_ADDR, bad_tags, "BAD_TAG_COUNT");
      read_status(status);
      if (!status[24] || overflow_field(status) != '0)
        fail($sformatf("STATUS %h after tags 6 and 7: BAD_TAG %0d OVERFLOW %b", status, status[24],
                       overflow_field(status)));
      irq_must_be_low = 1'b0;
      write_register(IRQ_EN_ADDR, 32'h1);
      #(100.0);
      if (irq)
        fail("irq high for BAD_TAG with only IRQ_EN[0] set");
      write_register(IRQ_EN_ADDR, 32'h2);
      #(100.0);
      if (!irq)
        fail("irq low with BAD_TAG and IRQ_EN[1] set");
      apb_write(CLEAR_ADDR, BAD_TAG_BIT);
      #(200.0);
      read_status(status);
      if (status[24])
        fail($sformatf("STATUS %h: BAD_TAG set after CLEAR", status));
      expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT after CLEAR");
      #(100.0);
      if (irq)
        fail("irq high after BAD_TAG was cleared");
      write_register(IRQ_EN_ADDR, 32'h0);
      irq_must_be_low = 1'b1;
    end else begin
      // every tag names a channel, so irq stays low with IRQ_EN[1] set while samples arrive on all eight
      write_register(IRQ_EN_ADDR, 32'h2);
      apb_write(CLEAR_ADDR, BAD_TAG_BIT);
    end

    // samples of disabled channels are dropped, with no flag
    inject_spacing = 1;
    for (int k = 0; k < channel_total; k++)
      if (!case_mask[k])
        for (int n = 0; n < 300; n++)
          inject_queue.push_back({3'(k), 24'($urandom)});
    wait (inject_queue.size() == 0);
    #(500.0);
    read_status(status);
    if (overflow_field(status) != '0 || active_fe_field(status) != case_mask)
      fail($sformatf("STATUS %h after 300 samples of each disabled channel: ACTIVE_FE %b OVERFLOW %b", status,
                     active_fe_field(status), overflow_field(status)));
    if (!BAD_TAGS) begin
      if (status[24])
        fail($sformatf("STATUS %h: BAD_TAG set with every tag naming a channel", status));
      apb_run(1'b0, BAD_TAG_COUNT_ADDR, 32'h0, 1'b0, value, error, waits);
      if (error || waits != 0 || value != 32'h0)
        fail($sformatf("BAD_TAG_COUNT with samples on every tag: pslverr %0d, %0d wait cycles, value %h", error, waits,
                       value));
      write_register(IRQ_EN_ADDR, 32'h0);
    end

    // A second channel is flooded well past its ring while the first is checked. The first RING_DEPTH samples
    // arrive while the core reads the ring, and the rest with sym_ready held low, so that the core stops with its
    // output FIFO full and a full ring plus a visit's samples arrive with nothing read. A core that runs drains a
    // lone channel nearly as fast as one sample a clk_fe cycle arrives (95 of 102.4 Msample/s at 6.667 ns), or
    // faster at a shorter period, and the ring would then never overflow.
    ignore_symbols[flood] = 1'b1;
    write_register(CH_CFG_ADDR + 12'(4 * flood), config_words[2 + channel]);
    wait_active(case_mask | (channel_bit(flood)));
    inject_spacing = 1;
    for (int n = 0; n < 2 * RING_DEPTH + VISIT_SAMPLES; n++)
      inject_queue.push_back({3'(flood), 24'($urandom)});
    wait (inject_queue.size() <= RING_DEPTH + VISIT_SAMPLES);
    hold_ready_low = 1'b1;
    wait (inject_queue.size() == 0);
    #(500.0);
    read_status(status);
    if (overflow_field(status) != (channel_bit(flood)) || status[24])
      fail($sformatf("STATUS %h after the flood of channel %0d: OVERFLOW %b", status, flood, overflow_field(status)));
    hold_ready_low = 1'b0;
    if (irq)
      fail("irq high for OVERFLOW with IRQ_EN clear");
    irq_must_be_low = 1'b0;
    write_register(IRQ_EN_ADDR, 32'h2);
    #(100.0);
    if (irq)
      fail("irq high for OVERFLOW with only IRQ_EN[1] set");
    write_register(IRQ_EN_ADDR, 32'h1);
    #(100.0);
    if (!irq)
      fail("irq low with OVERFLOW and IRQ_EN[0] set");
    cut_allowed[flood] = 1'b1;
    write_register(CH_CFG_ADDR + 12'(4 * flood), config_words[2 + channel] & ~ENABLE_BIT);
    wait_active(case_mask);
    apb_write(CLEAR_ADDR, OVERFLOW_BITS & ~(32'h1 << (16 + flood)));
    #(200.0);
    read_status(status);
    if (overflow_field(status) != (channel_bit(flood)))
      fail($sformatf("STATUS %h: CLEAR of other channels touched OVERFLOW", status));
    apb_write(CLEAR_ADDR, 32'h1 << (16 + flood));
    #(200.0);
    read_status(status);
    if (overflow_field(status) != '0)
      fail($sformatf("STATUS %h: OVERFLOW set after CLEAR", status));
    #(100.0);
    if (irq)
      fail("irq high after OVERFLOW was cleared");
    write_register(IRQ_EN_ADDR, 32'h3);
    irq_must_be_low = 1'b1;

    wait_streams_done(case_mask);
    wait_quiet(2000.0);
    $display("flooded channel %0d gave %0d unchecked symbols", flood, ignored_count[flood]);
    check_flags_clear();
    if (!BAD_TAGS) begin
      expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT at the end");
      return;
    end

    // the count saturates
    write_register(IRQ_EN_ADDR, 32'h0);
    irq_must_be_low = 1'b0;
    inject_spacing = 1;
    for (int n = 0; n < BAD_TAG_COUNT_MAX + 3; n++)
      inject_queue.push_back({3'(6 + n % 2), 24'(n)});
    wait (inject_queue.size() == 0);
    #(500.0);
    expect_register(BAD_TAG_COUNT_ADDR, BAD_TAG_COUNT_MAX, "BAD_TAG_COUNT saturated");
    apb_write(CLEAR_ADDR, BAD_TAG_BIT);
    #(200.0);
    expect_register(BAD_TAG_COUNT_ADDR, 32'h0, "BAD_TAG_COUNT cleared");
    check_flags_clear();
  endtask

  // one channel's stream and settings played by another channel
  function automatic void swap_case_channels(int a, int b);
    logic [31:0] word;
    int count;
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      logic [23:0] sample;
      sample = samples[a][n];
      samples[a][n] = samples[b][n];
      samples[b][n] = sample;
    end
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      logic [19:0] symbol;
      symbol = symbols[a][n];
      symbols[a][n] = symbols[b][n];
      symbols[b][n] = symbol;
    end
    count = sample_count[a];
    sample_count[a] = sample_count[b];
    sample_count[b] = count;
    count = symbol_count[a];
    symbol_count[a] = symbol_count[b];
    symbol_count[b] = count;
    count = full_visits[a];
    full_visits[a] = full_visits[b];
    full_visits[b] = count;
    word = config_words[2 + a];
    config_words[2 + a] = config_words[2 + b];
    config_words[2 + b] = word;
  endfunction

  // feed each channel up to its fill, then wait until the last sample has reached its ring
  task automatic fill_rings(input int fill [CHANNELS]);
    realtime deadline;
    bit done;
    for (int k = 0; k < channel_total; k++)
      sent_limit[k] = fill[k];
    deadline = $realtime + 40000.0;
    forever begin
      done = 1'b1;
      for (int k = 0; k < channel_total; k++)
        if (case_mask[k] && sent[k] < fill[k])
          done = 1'b0;
      if (done)
        break;
      if ($realtime > deadline) begin
        fail("rings never reached their fills");
        print_channels("fill");
        break;
      end
      #(100.0);
    end
    #(1000.0);
  endtask

  // the channel that the next visit must serve
  task automatic expect_next_visit(input int first, input int expected, input string rule);
    realtime deadline;
    deadline = $realtime + 60000.0;
    while (visit_count < 2 && $realtime < deadline)
      #(100.0);
    if (visit_count < 2)
      fail($sformatf("no second visit after the visit of channel %0d", first));
    else if (visit_tag[0] != first || visit_tag[1] != expected) begin
      fail($sformatf("visits of channels %0d then %0d, expected %0d then %0d (%s)", visit_tag[0], visit_tag[1],
                     first, expected, rule));
      print_channels("choice");
    end
  endtask

  // a chosen channel that never becomes ready, or is disabled, must not stop the others
  task automatic run_starve(input bit disable_chosen);
    int stuck;
    int cut;
    int fill [CHANNELS];
    channel_mask_t others;
    realtime deadline;
    stuck = 3;
    cut = 4;
    others = case_mask & ~(channel_bit(stuck));

    // channel 1 runs the stream of channel 3, whose gain uses every bit
    swap_case_channels(1, 3);
    bring_up();
    configure();
    wait_active(case_mask);
    for (int k = 0; k < channel_total; k++)
      feed_rate[k] = 0.0;

    // channel 0 alone becomes ready, and its visit is held by back-pressure well before its half-way point
    hold_ready_low = 1'b1;
    start_streams(case_mask);
    fill = '{0: 200, default: 0};
    fill_rings(fill);
    #(100.0 * core_period);
    if (!sym_valid || received[0] != 0)
      fail($sformatf("channel 0 is not held at the start of its visit: sym_valid %0d, %0d symbols received", sym_valid,
                     received[0]));

    // channel 3 is the fullest at the half-way choice: one sample short of ready, or ready and then disabled.
    // Channels 6 and 7, where they exist, stay below channel 2 throughout.
    if (disable_chosen)
      fill = '{0: 200, 1: 150, 2: 180, 3: 199, 4: 160, 5: 180, default: 140};
    else
      fill = '{0: 200, 1: 100, 2: 110, 3: READY_FILL - 1, 4: 120, 5: 90, default: 100};
    fill_rings(fill);
    hold_ready_low = 1'b0;

    // held again once the choice is made, with the visit still running
    wait_symbol_edge(0, VISIT_SYMBOLS / 2 + 2);
    hold_ready_low = 1'b1;
    #(100.0 * core_period);

    // the choice again among ready channels: the most unread samples, ties to the first after channel 0
    if (disable_chosen) begin
      stop_streams(channel_bit(stuck), 1'b1);
      write_register(CH_CFG_ADDR + 12'(4 * stuck), config_words[2 + stuck] & ~ENABLE_BIT);
      wait_active(case_mask & ~channel_bit(stuck));
    end else begin
      fill = '{0: 200, 1: 150, 2: 180, 3: READY_FILL - 1, 4: 160, 5: 180, default: 140};
      fill_rings(fill);
    end
    hold_ready_low = 1'b0;
    expect_next_visit(0, 2, disable_chosen ? "chosen channel disabled" : "chosen channel not ready");

    for (int k = 0; k < channel_total; k++)
      if (k != stuck)
        sent_limit[k] = MAX_SAMPLES;
    wait_symbols(0, VISIT_SYMBOLS);
    for (int k = 0; k < channel_total; k++)
      if (others[k])
        wait_symbols(k, VISIT_SYMBOLS);
    if (received[stuck] != 0)
      fail($sformatf("channel %0d delivered %0d symbols from %0d samples", stuck, received[stuck], sent[stuck]));

    if (!disable_chosen) begin
      // the held samples were kept, so the channel goes on from its 133rd sample
      for (int k = 0; k < channel_total; k++)
        if (others[k])
          wait_symbols(k, 2 * VISIT_SYMBOLS);
      sent_limit[stuck] = MAX_SAMPLES;
      wait_streams_done(case_mask);
      print_visits(0, 8);
    end else begin
      // enabled again, it starts from its initial context and first new sample
      wait_active(others);
      write_register(CH_CFG_ADDR + 12'(4 * stuck), config_words[2 + stuck]);
      wait_active(case_mask);
      start_streams(channel_bit(stuck));

      // another channel disabled in the middle of its visit
      deadline = $realtime + 200000.0;
      while (!(visit_count > 0 && visit_tag[visit_count - 1] == cut && current_length > 20 && current_length < 50)) begin
        if ($realtime > deadline) begin
          fail($sformatf("channel %0d was never seen in the middle of a visit", cut));
          break;
        end
        @(posedge clk_core);
      end
      stop_streams(channel_bit(cut), 1'b1);
      write_register(CH_CFG_ADDR + 12'(4 * cut), config_words[2 + cut] & ~ENABLE_BIT);
      wait_active(case_mask & ~(channel_bit(cut)));
      wait_streams_done(case_mask & ~(channel_bit(cut)));
      print_visits(0, 8);
      $display("channel %0d delivered %0d symbols before its disable took effect", cut, received[cut]);
    end
    check_flags_clear();
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("max_dead_cycles=%d", max_dead_cycles));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    #1;
    case (test_name)
      "workload", "starve", "starve_disable": load_case("workload");
      "idle", "reset_sweep": load_case("single");
      "errors": load_case(BAD_TAGS ? "single" : "tag7");
      default: load_case("four");
    endcase
    case (test_name)
      "workload": run_workload();
      "four": run_four();
      "idle": run_idle();
      "core_reset": run_domain_reset(1'b1);
      "fe_reset": run_domain_reset(1'b0);
      "apb_reset": run_apb_reset();
      "reset_sweep": run_reset_sweep();
      "gain": run_gain();
      "stall": run_stall();
      "errors": run_errors();
      "starve": run_starve(1'b0);
      "starve_disable": run_starve(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    for (int k = 0; k < channel_total; k++)
      if (total_received[k] > 0)
        $display("ch%0d: %0d symbols in all, %0d unchecked", k, total_received[k], ignored_count[k]);
    $display("simulated %0.1f us", $realtime / 1000.0);
    #1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
