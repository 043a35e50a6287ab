// One demodulator engine: clocking, resets, crossings, rings and the core
`ifdef DEMOD8
module demod8 #(
  parameter int N_MULT = 16
) (
`else
module demod #(
  parameter int N_MULT = 12
) (
`endif
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        occ_core_en,
  input  logic        occ_fe_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        fe_valid,
  input  logic [2:0]  fe_tag,
  input  logic [23:0] fe_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [2:0]  sym_tag,
  output logic [9:0]  sym_i,
  output logic [9:0]  sym_q,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq
);

  localparam int N_CH = N_MULT / 2;

  // The slot schedules exist for 12 and 16 multipliers only.
  if (N_MULT != 12 && N_MULT != 16) begin : g_n_mult_check
    $error("N_MULT is %0d, but only 12 and 16 are supported", N_MULT);
  end

  // clocks
  logic clk_core_free;
  logic clk_core_gated;
  logic clk_fe_free;
  logic clk_fe_gated;
  logic pclk_free;
  logic core_gate_enable;
  logic fe_gate_enable;

  // resets
  logic core_rst_sync_n;
  logic core_rst_level_n;
  logic fe_rst_sync_n;
  logic apb_rst_sync_n;

  // configuration crossing
  logic core_update;
  logic [21:0] loop;
  logic [N_CH-1:0] ch_enable;
  logic [N_CH-1:0] ch_qam256;
  logic core_taken;
  logic core_request;
  logic fe_update;
  logic [3:0] dc_shift_held;
  logic [N_CH-1:0][9:0] ch_gain;
  logic [N_CH:0] clear_held;
  logic fe_taken;
  logic fe_request;
  logic count_request;
  logic count_answer;
  logic [15:0] count_held;

  // core configuration and status
  logic cfg_valid;
  logic [N_CH-1:0] cfg_enable;
  logic [N_CH-1:0] cfg_qam256;
  logic [3:0] cfg_kp_t;
  logic [3:0] cfg_ki_t;
  logic [3:0] cfg_kp_c;
  logic [3:0] cfg_ki_c;
  logic [3:0] cfg_mu_f;
  logic [1:0] cfg_mu_d;
  logic [N_CH-1:0] active_core;
  logic [N_CH-1:0] core_flush;
  logic [N_CH-1:0] core_restart;
  logic core_cfg_pending;
  logic core_any_enabled;

  // front-end configuration and status
  logic [3:0] dc_shift;
  logic [N_CH-1:0][9:0] gain;
  logic [N_CH-1:0] active_fe;
  logic [N_CH-1:0] clear_overflow;
  logic clear_bad_tag;
  logic fe_cfg_pending;
  logic count_pending;
  logic fe_any_enabled;
  logic [15:0] bad_tag_count;
  logic bad_tag;
  logic [N_CH-1:0] overflow;
  logic fe_busy;
  logic sample_valid;
  logic [2:0] sample_tag;

  // rings
  logic [N_CH-1:0] ring_alloc;
  logic [N_CH-1:0] ring_write;
  logic [23:0] ring_wr_data;
  logic [N_CH-1:0][7:0] ring_wr_addr;
  logic [N_CH-1:0] ring_full;
  logic ring_hold_fe;
  logic [N_CH-1:0] ring_ren;
  logic [N_CH-1:0][7:0] ring_rd_addr;
  logic [N_CH-1:0][8:0] ring_fill;
  logic fe_in_reset;
  logic ring_rd_en;
  logic [2:0] ring_rd_ch;
  logic [N_CH-1:0][23:0] ring_rd_data;

  // context SRAMs
  logic ctx_en;
  logic ctx_we;
  logic [7:0] ctx_addr;
  logic [63:0] ctx_wdata_taps;
  logic [63:0] ctx_wdata_state;
  logic [63:0] ctx_rdata_taps;
  logic [63:0] ctx_rdata_state;

  // symbols
  logic sym_push;
  logic [2:0] sym_push_tag;
  logic [9:0] sym_push_i;
  logic [9:0] sym_push_q;
  logic core_busy;
  logic fifo_not_empty;
  logic fifo_stall;

  // Scan chains are stitched by the layout flow.
  assign scan_out = '0;

  // Clock controllers and test clock mux
  occ u_occ_core (
    .clk_func   (clk_core),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .capture_en (occ_core_en),
    .clk_out    (clk_core_free)
  );

  occ u_occ_fe (
    .clk_func   (clk_fe),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .capture_en (occ_fe_en),
    .clk_out    (clk_fe_free)
  );

  clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (pclk_free)
  );

  // Resets
  // The core's reset is asserted on a clock edge as well: the output FIFO
  // samples the core's outputs and is cleared only on the clock, so they must
  // not change between edges.
  reset_sync #(.ASYNC_ASSERT(0)) u_core_rst_sync (
    .clk       (clk_core_free),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_fe_rst_sync (
    .clk       (clk_fe_free),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_sync_n)
  );

  reset_sync u_apb_rst_sync (
    .clk       (pclk_free),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  sync_2ff u_core_rst_level (
    .clk (clk_core_free),
    .d   (core_rst_n),
    .q   (core_rst_level_n)
  );

  // Root clock gates
  gate_enable #(.N_WAKE(4)) u_core_gate_enable (
    .clk    (clk_core_free),
    .rst_n  (core_rst_sync_n),
    .wake   ({core_any_enabled, core_busy, core_cfg_pending, fifo_not_empty}),
    .stall  (fifo_stall),
    .enable (core_gate_enable)
  );

  clock_gate u_core_gate (
    .clk         (clk_core_free),
    .enable      (core_gate_enable),
    .test_enable (test_mode),
    .gclk        (clk_core_gated)
  );

  gate_enable #(.N_WAKE(4)) u_fe_gate_enable (
    .clk    (clk_fe_free),
    .rst_n  (fe_rst_sync_n),
    .wake   ({fe_any_enabled, fe_busy, fe_cfg_pending, count_pending}),
    .stall  (1'b0),
    .enable (fe_gate_enable)
  );

  clock_gate u_fe_gate (
    .clk         (clk_fe_free),
    .enable      (fe_gate_enable),
    .test_enable (test_mode),
    .gclk        (clk_fe_gated)
  );

  // APB register file
  apb_regs #(.N_CH(N_CH)) u_apb_regs (
    .clk           (pclk_free),
    .rst_n         (apb_rst_sync_n),
    .test_mode     (test_mode),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .core_update   (core_update),
    .loop          (loop),
    .ch_enable     (ch_enable),
    .ch_qam256     (ch_qam256),
    .core_taken    (core_taken),
    .core_request  (core_request),
    .fe_update     (fe_update),
    .dc_shift      (dc_shift_held),
    .ch_gain       (ch_gain),
    .clear         (clear_held),
    .fe_taken      (fe_taken),
    .fe_request    (fe_request),
    .count_request (count_request),
    .count_answer  (count_answer),
    .count_held    (count_held),
    .active_core   (active_core),
    .active_fe     (active_fe),
    .overflow      (overflow),
    .bad_tag       (bad_tag)
  );

  // Configuration receivers
  core_cfg_rx #(.N_CH(N_CH)) u_core_cfg_rx (
    .clk         (clk_core_free),
    .rst_n       (core_rst_sync_n),
    .tick        (core_gate_enable),
    .update      (core_update),
    .loop_in     (loop),
    .enable_in   (ch_enable),
    .qam256_in   (ch_qam256),
    .taken       (core_taken),
    .request     (core_request),
    .cfg_valid   (cfg_valid),
    .cfg_enable  (cfg_enable),
    .cfg_qam256  (cfg_qam256),
    .cfg_kp_t    (cfg_kp_t),
    .cfg_ki_t    (cfg_ki_t),
    .cfg_kp_c    (cfg_kp_c),
    .cfg_ki_c    (cfg_ki_c),
    .cfg_mu_f    (cfg_mu_f),
    .cfg_mu_d    (cfg_mu_d),
    .active      (active_core),
    .flush       (core_flush),
    .restart     (core_restart),
    .pending     (core_cfg_pending),
    .any_enabled (core_any_enabled)
  );

  fe_cfg_rx #(.N_CH(N_CH)) u_fe_cfg_rx (
    .clk            (clk_fe_free),
    .rst_n          (fe_rst_sync_n),
    .tick           (fe_gate_enable),
    .update         (fe_update),
    .dc_shift_in    (dc_shift_held),
    .enable_in      (ch_enable),
    .gain_in        (ch_gain),
    .clear_in       (clear_held),
    .taken          (fe_taken),
    .request        (fe_request),
    .count_request  (count_request),
    .count          (bad_tag_count),
    .count_answer   (count_answer),
    .count_held     (count_held),
    .ring_hold      (ring_hold_fe),
    .dc_shift       (dc_shift),
    .gain           (gain),
    .active         (active_fe),
    .clear_overflow (clear_overflow),
    .clear_bad_tag  (clear_bad_tag),
    .pending        (fe_cfg_pending),
    .count_pending  (count_pending),
    .any_enabled    (fe_any_enabled)
  );

  tag_monitor #(.N_CH(N_CH)) u_tag_monitor (
    .clk      (clk_fe_free),
    .rst_n    (fe_rst_sync_n),
    .in_valid (sample_valid),
    .in_tag   (sample_tag),
    .clear    (clear_bad_tag),
    .count    (bad_tag_count),
    .flag     (bad_tag)
  );

  // Input conditioner
  fe_cond #(.N_CH(N_CH)) u_fe_cond (
    .clk_free       (clk_fe_free),
    .clk            (clk_fe_gated),
    .rst_n          (fe_rst_sync_n),
    .scan_en        (scan_en),
    .tick           (fe_gate_enable),
    .fe_valid       (fe_valid),
    .fe_tag         (fe_tag),
    .fe_data        (fe_data),
    .in_valid       (sample_valid),
    .in_tag         (sample_tag),
    .dc_shift       (dc_shift),
    .gain           (gain),
    .active         (active_fe),
    .clear_overflow (clear_overflow),
    .ring_full      (ring_full),
    .ring_hold      (ring_hold_fe),
    .ring_alloc     (ring_alloc),
    .ring_write     (ring_write),
    .ring_data      (ring_wr_data),
    .overflow       (overflow),
    .busy           (fe_busy)
  );

  // Ring pointers and SRAMs
  ring_ptr #(.N_CH(N_CH)) u_ring_ptr (
    .clk_fe           (clk_fe_free),
    .fe_rst_n         (fe_rst_sync_n),
    .fe_rst_pin_n     (fe_rst_n),
    .fe_tick          (fe_gate_enable),
    .wr_alloc         (ring_alloc),
    .wr_commit        (ring_write),
    .wr_addr          (ring_wr_addr),
    .wr_full          (ring_full),
    .wr_hold          (ring_hold_fe),
    .clk_core         (clk_core_free),
    .core_rst_n       (core_rst_sync_n),
    .core_rst_level_n (core_rst_level_n),
    .core_tick        (core_gate_enable),
    .rd_en            (ring_rd_en),
    .rd_ch            (ring_rd_ch),
    .rd_flush         (core_flush),
    .rd_ren           (ring_ren),
    .rd_addr          (ring_rd_addr),
    .rd_fill          (ring_fill),
    .rd_hold          (fe_in_reset)
  );

  for (genvar ch = 0; ch < N_CH; ch++) begin : g_ring
    ring_ram u_ring_ram (
      .clk_write (clk_fe_gated),
      .clk_read  (clk_core_gated),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .wr_en     (ring_write[ch]),
      .wr_addr   (ring_wr_addr[ch]),
      .wr_data   (ring_wr_data),
      .rd_en     (ring_ren[ch]),
      .rd_addr   (ring_rd_addr[ch]),
      .rd_data   (ring_rd_data[ch])
    );
  end

  // Core pipeline
  core #(.N_MULT(N_MULT)) u_core (
    .clk             (clk_core_gated),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_qam256      (cfg_qam256),
    .cfg_kp_t        (cfg_kp_t),
    .cfg_ki_t        (cfg_ki_t),
    .cfg_kp_c        (cfg_kp_c),
    .cfg_ki_c        (cfg_ki_c),
    .cfg_mu_f        (cfg_mu_f),
    .cfg_mu_d        (cfg_mu_d),
    .fe_in_reset     (fe_in_reset),
    .restart         (core_restart),
    .ring_fill       (ring_fill),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_ch      (ring_rd_ch),
    .ring_rd_data    (ring_rd_data),
    .ctx_en          (ctx_en),
    .ctx_we          (ctx_we),
    .ctx_addr        (ctx_addr),
    .ctx_wdata_taps  (ctx_wdata_taps),
    .ctx_wdata_state (ctx_wdata_state),
    .ctx_rdata_taps  (ctx_rdata_taps),
    .ctx_rdata_state (ctx_rdata_state),
    .sym_push        (sym_push),
    .sym_push_tag    (sym_push_tag),
    .sym_push_i      (sym_push_i),
    .sym_push_q      (sym_push_q),
    .busy            (core_busy)
  );

  ctx_ram u_ctx_taps (
    .clk       (clk_core_gated),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (ctx_en),
    .we        (ctx_we),
    .addr      (ctx_addr),
    .wdata     (ctx_wdata_taps),
    .rdata     (ctx_rdata_taps)
  );

  ctx_ram u_ctx_state (
    .clk       (clk_core_gated),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (ctx_en),
    .we        (ctx_we),
    .addr      (ctx_addr),
    .wdata     (ctx_wdata_state),
    .rdata     (ctx_rdata_state)
  );

  // Output FIFO
  out_fifo u_out_fifo (
    .clk         (clk_core_free),
    .rst_level_n (core_rst_level_n),
    .tick        (core_gate_enable),
    .push        (sym_push),
    .push_tag    (sym_push_tag),
    .push_i      (sym_push_i),
    .push_q      (sym_push_q),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_tag     (sym_tag),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .not_empty   (fifo_not_empty),
    .stall       (fifo_stall)
  );

endmodule
