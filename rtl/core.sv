// Core pipeline of the engine on clk_core: scheduler, interpolator,
// derotator, FFE, DFE and LMS, with the shadow context between them and the
// context SRAMs. N_MULT sets the channel count (N_MULT/2) and the slot that
// every unit decodes, four cycles at 12 and three at 16.
module core #(
  parameter int N_MULT = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_valid,
  input  logic [N_MULT/2-1:0]        cfg_enable,
  input  logic [N_MULT/2-1:0]        cfg_qam256,
  input  logic [3:0]                 cfg_kp_t,
  input  logic [3:0]                 cfg_ki_t,
  input  logic [3:0]                 cfg_kp_c,
  input  logic [3:0]                 cfg_ki_c,
  input  logic [3:0]                 cfg_mu_f,
  input  logic [1:0]                 cfg_mu_d,
  input  logic                       fe_in_reset,
  input  logic [N_MULT/2-1:0]        restart,
  input  logic [N_MULT/2-1:0][8:0]   ring_fill,
  output logic                       ring_rd_en,
  output logic [2:0]                 ring_rd_ch,
  input  logic [N_MULT/2-1:0][23:0]  ring_rd_data,
  output logic                       ctx_en,
  output logic                       ctx_we,
  output logic [7:0]                 ctx_addr,
  output logic [63:0]                ctx_wdata_taps,
  output logic [63:0]                ctx_wdata_state,
  input  logic [63:0]                ctx_rdata_taps,
  input  logic [63:0]                ctx_rdata_state,
  output logic                       sym_push,
  output logic [2:0]                 sym_push_tag,
  output logic [9:0]                 sym_push_i,
  output logic [9:0]                 sym_push_q,
  output logic                       busy
);

  localparam int UNITS = N_MULT / 4;

  // Sequencing
  logic [19:0] stage;
  logic        front_swap;
  logic        derot_swap;
  logic        back_swap;
  logic [2:0]  front_channel;
  logic [3:0]  kp_t;
  logic [3:0]  ki_t;
  logic [3:0]  kp_c;
  logic [3:0]  ki_c;
  logic [3:0]  mu_f;
  logic [1:0]  mu_d;
  logic        qam256;
  logic        shadow_shift;
  logic        shadow_shift_state;
  logic        shadow_from_ram;
  logic [3:0]  shadow_word;
  logic        read_fault;
  logic        ring_lost;

  sched #(.N_MULT(N_MULT)) u_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_qam256         (cfg_qam256),
    .cfg_kp_t           (cfg_kp_t),
    .cfg_ki_t           (cfg_ki_t),
    .cfg_kp_c           (cfg_kp_c),
    .cfg_ki_c           (cfg_ki_c),
    .cfg_mu_f           (cfg_mu_f),
    .cfg_mu_d           (cfg_mu_d),
    .fe_in_reset        (fe_in_reset),
    .restart            (restart),
    .ring_fill          (ring_fill),
    .ring_rd_en         (ring_rd_en),
    .read_fault         (read_fault),
    .stage              (stage),
    .front_swap         (front_swap),
    .derot_swap         (derot_swap),
    .back_swap          (back_swap),
    .front_channel      (front_channel),
    .back_channel       (sym_push_tag),
    .kp_t               (kp_t),
    .ki_t               (ki_t),
    .kp_c               (kp_c),
    .ki_c               (ki_c),
    .mu_f               (mu_f),
    .mu_d               (mu_d),
    .qam256             (qam256),
    .ring_lost          (ring_lost),
    .ctx_en             (ctx_en),
    .ctx_we             (ctx_we),
    .ctx_addr           (ctx_addr),
    .shadow_shift       (shadow_shift),
    .shadow_shift_state (shadow_shift_state),
    .shadow_from_ram    (shadow_from_ram),
    .shadow_word        (shadow_word),
    .busy               (busy)
  );

  assign ring_rd_ch = front_channel;

  // Shadow context
  // State fields: interpolator [192:0], NCO [232:193], delay line [472:233],
  // decisions [552:473]. Taps: FFE [479:0], DFE [799:480].
  logic [831:0] shadow_taps;
  logic [575:0] shadow_state;
  logic [799:0] work_taps;
  logic [552:0] work_state;

  ctx_shadow u_shadow (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift       (shadow_shift),
    .shift_state (shadow_shift_state),
    .from_ram    (shadow_from_ram),
    .word        (shadow_word),
    .rdata_taps  (ctx_rdata_taps),
    .rdata_state (ctx_rdata_state),
    .front_swap  (front_swap),
    .derot_swap  (derot_swap),
    .back_swap   (back_swap),
    .work_taps   (work_taps),
    .work_state  (work_state),
    .taps        (shadow_taps),
    .state       (shadow_state)
  );

  assign ctx_wdata_taps = shadow_taps[63:0];
  assign ctx_wdata_state = shadow_state[63:0];

  // Interpolator
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  interp #(.N_MULT(N_MULT)) u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .stage        (stage),
    .front_swap   (front_swap),
    .channel      (front_channel),
    .kp_t         (kp_t),
    .ki_t         (ki_t),
    .ring_lost    (ring_lost),
    .ring_fill    (ring_fill),
    .ring_rd_data (ring_rd_data),
    .shadow       (shadow_state[192:0]),
    .working      (work_state[192:0]),
    .ring_rd_en   (ring_rd_en),
    .read_fault   (read_fault),
    .y_i          (y_i),
    .y_q          (y_q)
  );

  // Derotator
  logic signed [19:0] freq;
  logic signed [19:0] freq_next;
  logic [19:0]        kick;
  logic               kick_round;
  logic               carrier_update;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;

  derot #(.N_MULT(N_MULT)) u_derot (
    .clk            (clk),
    .stage          (stage),
    .derot_swap     (derot_swap),
    .shadow         (shadow_state[232:193]),
    .working        (work_state[232:193]),
    .y_i            (y_i),
    .y_q            (y_q),
    .carrier_update (carrier_update),
    .freq_next      (freq_next),
    .kick           (kick),
    .kick_round     (kick_round),
    .freq           (freq),
    .z_i            (z_i),
    .z_q            (z_q)
  );

  // Feedforward equalizer
  logic signed [31:0]       acc_i;
  logic signed [31:0]       acc_q;
  logic [UNITS-1:0][39:0]   ffe_update_taps;
  logic [UNITS-1:0][23:0]   ffe_update_samples;
  logic [UNITS-1:0][39:0]   ffe_update_next;

  ffe #(.N_MULT(N_MULT)) u_ffe (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage          (stage),
    .back_swap      (back_swap),
    .taps_shadow    (shadow_taps[479:0]),
    .line_shadow    (shadow_state[472:233]),
    .taps_context   (work_taps[479:0]),
    .line_context   (work_state[472:233]),
    .z_i            (z_i),
    .z_q            (z_q),
    .acc_i          (acc_i),
    .acc_q          (acc_q),
    .update_taps    (ffe_update_taps),
    .update_samples (ffe_update_samples),
    .update_next    (ffe_update_next)
  );

  // Decision-feedback equalizer
  logic [UNITS-2:0][39:0]   dfe_update_taps;
  logic [UNITS-2:0][9:0]    dfe_update_decisions;
  logic [UNITS-2:0][39:0]   dfe_update_next;
  logic [9:0]         decision;
  logic               error_i_positive;
  logic               error_q_positive;
  logic signed [15:0] slicer_i;
  logic signed [15:0] slicer_q;

  dfe #(.N_MULT(N_MULT)) u_dfe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stage             (stage),
    .back_swap         (back_swap),
    .qam256            (qam256),
    .taps_shadow       (shadow_taps[799:480]),
    .decisions_shadow  (shadow_state[552:473]),
    .taps_context      (work_taps[799:480]),
    .decisions_context (work_state[552:473]),
    .acc_i             (acc_i),
    .acc_q             (acc_q),
    .update_taps       (dfe_update_taps),
    .update_decisions  (dfe_update_decisions),
    .update_next       (dfe_update_next),
    .decision          (decision),
    .error_i_positive  (error_i_positive),
    .error_q_positive  (error_q_positive),
    .slicer_i          (slicer_i),
    .slicer_q          (slicer_q),
    .sym_push          (sym_push),
    .soft_i            (sym_push_i),
    .soft_q            (sym_push_q)
  );

  // Tap updates and carrier loop
  lms #(.N_MULT(N_MULT)) u_lms (
    .clk              (clk),
    .stage            (stage),
    .mu_f             (mu_f),
    .mu_d             (mu_d),
    .kp_c             (kp_c),
    .ki_c             (ki_c),
    .error_i_positive (error_i_positive),
    .error_q_positive (error_q_positive),
    .ffe_taps         (ffe_update_taps),
    .ffe_samples      (ffe_update_samples),
    .ffe_next         (ffe_update_next),
    .dfe_taps         (dfe_update_taps),
    .dfe_decisions    (dfe_update_decisions),
    .dfe_next         (dfe_update_next),
    .slicer_i         (slicer_i),
    .slicer_q         (slicer_q),
    .decision         (decision),
    .freq             (freq),
    .carrier_update   (carrier_update),
    .freq_next        (freq_next),
    .kick             (kick),
    .kick_round       (kick_round)
  );

endmodule
