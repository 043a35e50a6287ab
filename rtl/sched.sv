// Channel choice, visit and slot sequencing, and the context exchange.
// A visit issues one symbol a slot (four cycles at N_MULT = 12, three at 16)
// on the stage vector, which the units decode at fixed offsets. The next
// visit starts 12 cycles after the last symbol start, 13 at 16, so the old
// visit's loop updates have landed when each section swaps working and shadow
// registers just ahead of the first new symbol. Between visits the shadows
// are written back to the context SRAMs and the next channel is prefetched,
// or given the initial context where its stored copy is not valid.
module sched #(
  parameter int N_MULT = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_valid,
  input  logic [N_MULT/2-1:0]   cfg_enable,
  input  logic [N_MULT/2-1:0]   cfg_qam256,
  input  logic [3:0]            cfg_kp_t,
  input  logic [3:0]            cfg_ki_t,
  input  logic [3:0]            cfg_kp_c,
  input  logic [3:0]            cfg_ki_c,
  input  logic [3:0]            cfg_mu_f,
  input  logic [1:0]            cfg_mu_d,
  input  logic                  fe_in_reset,
  input  logic [N_MULT/2-1:0]   restart,
  input  logic [N_MULT/2-1:0][8:0] ring_fill,
  input  logic                  ring_rd_en,
  input  logic                  read_fault,
  output logic [19:0]           stage,
  output logic                  front_swap,
  output logic                  derot_swap,
  output logic                  back_swap,
  output logic [2:0]            front_channel,
  output logic [2:0]            back_channel,
  output logic [3:0]            kp_t,
  output logic [3:0]            ki_t,
  output logic [3:0]            kp_c,
  output logic [3:0]            ki_c,
  output logic [3:0]            mu_f,
  output logic [1:0]            mu_d,
  output logic                  qam256,
  output logic                  ring_lost,
  output logic                  ctx_en,
  output logic                  ctx_we,
  output logic [7:0]            ctx_addr,
  output logic                  shadow_shift,
  output logic                  shadow_shift_state,
  output logic                  shadow_from_ram,
  output logic [3:0]            shadow_word,
  output logic                  busy
);

  localparam int N_CH = N_MULT / 2;
  localparam int SLOT = 48 / N_MULT;
  localparam int VISIT_SYMBOLS = 64;
  localparam int HALF_WAY = 32;
  localparam int READY_SAMPLES = 133;
  localparam int VISIT_SAMPLES = 129;
  localparam int CONTEXT_WORDS = 13;
  localparam int STATE_WORDS = 9;
  // The start is decided one cycle ahead of the first symbol. At 16 the
  // carrier update of the last symbol lands in its stage 18, so the gap grows
  // by one to keep it ahead of the derotator's swap.
  localparam int START_GAP = N_MULT == 16 ? 12 : 11;
  localparam int RECHOICE_WAIT = SLOT + 64;
  localparam int DRAIN = 20;
  localparam int DEROT_DELAY = 7;
  localparam int BACK_DELAY = 9;

  // Only 12 and 16 have a schedule. The missing module also stops a
  // simulator that takes $error as a warning.
  if (N_MULT != 12 && N_MULT != 16) begin : g_unsupported
    $error("sched: N_MULT must be 12 or 16");
    n_mult_is_12_or_16 u_stop ();
  end

  // Enables and restarts
  // A restart flag stays up until this clock has ticked with it, so an enable
  // that the configuration took while the gate was closed is still seen here.
  // Its ring was emptied on the free clock when the enable was taken.
  logic [N_CH-1:0] enabled;
  logic [N_CH-1:0] active;
  logic [N_CH-1:0] enable_rise;

  assign enabled = cfg_valid ? cfg_enable : '0;
  assign active = fe_in_reset ? '0 : enabled;
  assign enable_rise = restart;

  // Visit state
  logic       visit_active;
  logic [1:0] phase;
  logic [5:0] symbol_count;
  logic [6:0] since_start;
  logic [2:0] current;
  logic       work_valid;
  logic [7:0] consumed;
  logic       in_service;
  logic [7:0] need;
  logic       symbol_start;
  logic       visit_cut;
  logic       stop_pending;
  logic       keep_going;
  logic       current_lost;

  // A disable, a restart or a front-end reset ends the visit at the next slot
  // boundary, however short it was.
  assign keep_going = active[current] && !stop_pending && !enable_rise[current];
  assign symbol_start = visit_active && phase == 2'd0 && keep_going;
  assign visit_cut = visit_active && phase == 2'd0 && !keep_going;
  assign in_service = visit_active || since_start <= 7'(SLOT);

  // Readiness, with the channel in service counting only what its visit no
  // longer needs
  logic [N_CH-1:0][8:0] effective_fill;
  logic [N_CH-1:0]      ready;

  always_comb begin
    for (int ch = 0; ch < N_CH; ch++) begin
      effective_fill[ch] = ring_fill[ch];
      if (ch == int'(current) && in_service) begin
        effective_fill[ch] = ring_fill[ch] > 9'(need) ? ring_fill[ch] - 9'(need) : 9'd0;
      end
      ready[ch] = active[ch] && !enable_rise[ch] && effective_fill[ch] >= 9'(READY_SAMPLES);
    end
  end

  // Choice scan
  // One channel a cycle, from the one after the channel in service round to
  // it, so that a later channel wins only with strictly more samples. Each
  // fill is registered before it is compared.
  logic [2:0] scan_base;
  logic [2:0] scan_index;
  logic [3:0] scan_sum;
  logic [2:0] scan_channel;
  logic [8:0] scan_fill;
  logic       scan_first;
  logic       scan_last;
  logic       scan_take_enabled;
  logic       scan_take_ready;
  logic       best_enabled_found;
  logic [2:0] best_enabled;
  logic [8:0] best_enabled_fill;
  logic       best_ready_found;
  logic [2:0] best_ready;
  logic [8:0] best_ready_fill;
  logic       choice_enabled_found;
  logic [2:0] choice_enabled;
  logic       choice_ready_found;
  logic [2:0] choice_ready;
  logic       scan_active;
  logic       scan_ready;
  logic [2:0] scan_next;

  assign scan_sum = 4'(scan_base) + 4'(scan_index) + 4'd1;
  assign scan_next = scan_sum >= 4'(N_CH) ? 3'(scan_sum - 4'(N_CH)) : 3'(scan_sum);
  assign scan_take_enabled = scan_active
                           && (scan_first || !best_enabled_found || scan_fill > best_enabled_fill);
  assign scan_take_ready = scan_ready
                         && (scan_first || !best_ready_found || scan_fill > best_ready_fill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_channel <= '0;
      scan_first <= 1'b0;
      scan_last <= 1'b0;
      scan_fill <= '0;
      scan_active <= 1'b0;
      scan_ready <= 1'b0;
    end else begin
      scan_channel <= scan_next;
      scan_first <= scan_index == 3'd0;
      scan_last <= scan_index == 3'(N_CH - 1);
      scan_fill <= effective_fill[scan_next];
      scan_active <= active[scan_next];
      scan_ready <= ready[scan_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_base <= '0;
      scan_index <= '0;
      best_enabled_found <= 1'b0;
      best_enabled <= '0;
      best_enabled_fill <= '0;
      best_ready_found <= 1'b0;
      best_ready <= '0;
      best_ready_fill <= '0;
      choice_enabled_found <= 1'b0;
      choice_enabled <= '0;
      choice_ready_found <= 1'b0;
      choice_ready <= '0;
    end else begin
      if (scan_take_enabled) begin
        best_enabled_found <= 1'b1;
        best_enabled <= scan_channel;
        best_enabled_fill <= scan_fill;
      end else if (scan_first) begin
        best_enabled_found <= 1'b0;
      end
      if (scan_take_ready) begin
        best_ready_found <= 1'b1;
        best_ready <= scan_channel;
        best_ready_fill <= scan_fill;
      end else if (scan_first) begin
        best_ready_found <= 1'b0;
      end

      if (scan_index == 3'(N_CH - 1)) begin
        scan_index <= '0;
        scan_base <= current;
      end else begin
        scan_index <= scan_index + 3'd1;
      end
      if (scan_last) begin
        choice_enabled_found <= scan_take_enabled || (!scan_first && best_enabled_found);
        choice_enabled <= scan_take_enabled ? scan_channel : best_enabled;
        choice_ready_found <= scan_take_ready || (!scan_first && best_ready_found);
        choice_ready <= scan_take_ready ? scan_channel : best_ready;
      end
    end
  end

  // Next channel
  logic       next_valid;
  logic [2:0] next;
  logic       choice_due;
  logic       next_ready;
  logic       next_same;
  logic       next_other_ready;
  logic       rechoice_wait;
  logic       rechoice_scan;
  logic       rechoice_fresh;

  assign next_ready = ready[next];
  assign next_same = next == current && work_valid;
  assign next_other_ready = choice_ready_found && choice_ready != next;

  // Shadow contents and the SRAM sequencer
  logic       shadow_valid;
  logic [2:0] shadow_channel;
  logic       writeback_pending;
  logic       writeback_dirty;
  logic [2:0] writeback_channel;
  logic       op_active;
  logic       op_write;
  logic       op_fake;
  logic [2:0] op_channel;
  logic [3:0] op_index;
  logic       prefetch_dirty;
  logic [1:0] read_valid;
  logic [1:0] read_fake;
  logic [1:0] read_last;
  logic [3:0] read_word [2];
  logic [N_CH-1:0] context_valid;

  // Visit start and the section swaps
  logic       start;
  logic       start_window;
  logic       start_swap;
  logic [9:0] start_age;
  logic [9:0] swap_age;
  logic       start_pending;
  logic [2:0] start_channel;
  logic [3:0] start_kp_c;
  logic [3:0] start_ki_c;
  logic [3:0] start_mu_f;
  logic [1:0] start_mu_d;
  logic       start_qam256;
  logic       prefetch_needed;
  logic       prefetch_start;
  logic       writeback_start;
  logic       reads_pending;

  assign start_pending = |start_age;
  assign start_window = !visit_active && !start_pending && since_start >= 7'(START_GAP);
  assign start = start_window && next_valid && next_ready
              && (next_same || (shadow_valid && shadow_channel == next && !op_active));
  assign start_swap = start && !next_same;

  assign prefetch_needed = next_valid && !next_same && !(shadow_valid && shadow_channel == next);
  assign reads_pending = read_valid != 2'b00;
  assign prefetch_start = prefetch_needed && !op_active && !reads_pending && !writeback_pending
                       && !start_pending && !start;
  assign writeback_start = writeback_pending && !op_active && !reads_pending && !start_pending;

  assign front_swap = swap_age[0];
  assign derot_swap = swap_age[DEROT_DELAY - 1];
  assign back_swap = swap_age[BACK_DELAY - 1];

  // Stage vector
  logic [19:1] stage_delay;

  assign stage = {stage_delay, symbol_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay <= '0;
      start_age <= '0;
      swap_age <= '0;
    end else begin
      stage_delay <= stage[18:0];
      if (read_fault) begin
        stage_delay[6] <= 1'b0;
      end
      start_age <= {start_age[8:0], start};
      swap_age <= {swap_age[8:0], start_swap};
    end
  end

  // Visit sequencing
  // A visit takes the configuration as it stands at its start, and each
  // section picks its part up when it swaps, so no symbol mixes two settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_active <= 1'b0;
      stop_pending <= 1'b0;
      current_lost <= 1'b0;
      phase <= '0;
      symbol_count <= '0;
      since_start <= '1;
      current <= '0;
      work_valid <= 1'b0;
      consumed <= '0;
      need <= '0;
      front_channel <= '0;
      start_channel <= '0;
      start_kp_c <= '0;
      start_ki_c <= '0;
      start_mu_f <= '0;
      start_mu_d <= '0;
      start_qam256 <= 1'b0;
      back_channel <= '0;
      kp_t <= '0;
      ki_t <= '0;
      kp_c <= '0;
      ki_c <= '0;
      mu_f <= '0;
      mu_d <= '0;
      qam256 <= 1'b0;
    end else begin
      if (start) begin
        stop_pending <= 1'b0;
      end else if (visit_active && (!active[current] || enable_rise[current])) begin
        stop_pending <= 1'b1;
      end

      // Once the ring of the channel in service was emptied or cleared under
      // the visit, every later read of the visit counts as lost.
      if (start) begin
        current_lost <= 1'b0;
      end else if (fe_in_reset || enable_rise[current]) begin
        current_lost <= 1'b1;
      end

      if (start) begin
        visit_active <= 1'b1;
        phase <= '0;
        symbol_count <= '0;
        current <= next;
        work_valid <= 1'b1;
        consumed <= '0;
      end else begin
        if (visit_active) begin
          phase <= phase == 2'(SLOT - 1) ? 2'd0 : phase + 2'd1;
        end
        if (visit_cut || (symbol_start && symbol_count == 6'(VISIT_SYMBOLS - 1))) begin
          visit_active <= 1'b0;
        end
        if (symbol_start) begin
          symbol_count <= symbol_count + 6'd1;
        end
        if (ring_rd_en) begin
          consumed <= consumed + 8'd1;
        end
        if (fe_in_reset || enable_rise[current]) begin
          work_valid <= 1'b0;
        end
      end

      if (symbol_start) begin
        since_start <= 7'd1;
      end else if (since_start != '1) begin
        since_start <= since_start + 7'd1;
      end

      need <= consumed < 8'(VISIT_SAMPLES) ? 8'(VISIT_SAMPLES) - consumed : 8'd0;

      // Latched in every cycle in which a visit may start and then held, so a
      // visit keeps the values of its start cycle
      if (start_window) begin
        front_channel <= next;
        start_channel <= next;
        kp_t <= cfg_kp_t;
        ki_t <= cfg_ki_t;
        start_kp_c <= cfg_kp_c;
        start_ki_c <= cfg_ki_c;
        start_mu_f <= cfg_mu_f;
        start_mu_d <= cfg_mu_d;
        start_qam256 <= cfg_qam256[next];
      end

      if (start_age[DEROT_DELAY - 1]) begin
        kp_c <= start_kp_c;
        ki_c <= start_ki_c;
      end
      if (start_age[BACK_DELAY - 1]) begin
        back_channel <= start_channel;
        mu_f <= start_mu_f;
        mu_d <= start_mu_d;
        qam256 <= start_qam256;
      end
    end
  end

  // Next channel choice
  // A disable of the chosen channel may find a scan result from before it that
  // still names that channel. The choice is then made from the first scan that
  // began after the disable, so neither the old fill nor a restarted ring is
  // read, and it is made while the visit runs so the prefetch is not late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next <= '0;
      choice_due <= 1'b0;
      rechoice_wait <= 1'b0;
      rechoice_scan <= 1'b0;
      rechoice_fresh <= 1'b0;
    end else begin
      if (rechoice_wait && scan_index == 3'd0) begin
        rechoice_scan <= 1'b1;
      end
      if (rechoice_scan && scan_last) begin
        rechoice_fresh <= 1'b1;
      end

      if (start) begin
        next_valid <= 1'b0;
        choice_due <= 1'b0;
        rechoice_wait <= 1'b0;
        rechoice_scan <= 1'b0;
        rechoice_fresh <= 1'b0;
      end else if (next_valid && !active[next]) begin
        next_valid <= choice_ready_found && choice_ready != next && active[choice_ready];
        next <= choice_ready;
        rechoice_wait <= 1'b1;
        rechoice_scan <= 1'b0;
        rechoice_fresh <= 1'b0;
      end else if (symbol_start && symbol_count == 6'(HALF_WAY)) begin
        next_valid <= choice_enabled_found;
        next <= choice_enabled;
      end else if (!visit_active && !next_valid && choice_due) begin
        next_valid <= choice_enabled_found;
        next <= choice_enabled;
        choice_due <= 1'b0;
      end else if (!visit_active && !next_valid && choice_ready_found && active[choice_ready]) begin
        next_valid <= 1'b1;
        next <= choice_ready;
      end else if (!visit_active && next_valid && !next_ready && since_start >= 7'(RECHOICE_WAIT)
                   && next_other_ready) begin
        next <= choice_ready;
      end else if (!next_valid && rechoice_fresh && choice_ready_found && active[choice_ready]) begin
        next_valid <= 1'b1;
        next <= choice_ready;
      end
      if (visit_cut && !next_valid) begin
        choice_due <= 1'b1;
      end
    end
  end

  assign ring_lost = current_lost || fe_in_reset || enable_rise[current];

  // Context valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else begin
      if (fe_in_reset) begin
        context_valid <= '0;
      end else begin
        context_valid <= context_valid & ~enable_rise;
        if (op_active && op_write && op_index == 4'(CONTEXT_WORDS - 1) && !writeback_dirty
            && !enable_rise[op_channel]) begin
          context_valid[op_channel] <= 1'b1;
        end
      end
    end
  end

  // Context SRAM sequencer
  // Write-back shifts the shadow chain out of word 0 while that word is on
  // the SRAM data pins. Prefetch shifts each word in two cycles after its
  // read, or the initial context's word where the channel's copy is invalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      shadow_channel <= '0;
      writeback_pending <= 1'b0;
      writeback_dirty <= 1'b0;
      writeback_channel <= '0;
      op_active <= 1'b0;
      op_write <= 1'b0;
      op_fake <= 1'b0;
      op_channel <= '0;
      op_index <= '0;
      prefetch_dirty <= 1'b0;
      read_valid <= '0;
      read_fake <= '0;
      read_last <= '0;
      read_word[0] <= '0;
      read_word[1] <= '0;
      ctx_en <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= '0;
    end else begin
      if (start_swap) begin
        shadow_valid <= 1'b0;
        writeback_pending <= work_valid && !fe_in_reset && !enable_rise[current];
        writeback_dirty <= 1'b0;
        writeback_channel <= current;
      end

      if (writeback_start) begin
        op_active <= 1'b1;
        op_write <= 1'b1;
        op_fake <= 1'b0;
        op_channel <= writeback_channel;
        op_index <= '0;
        ctx_en <= 1'b1;
        ctx_we <= 1'b1;
        ctx_addr <= {1'b0, writeback_channel, 4'd0};
        writeback_pending <= 1'b0;
      end else if (prefetch_start) begin
        op_active <= 1'b1;
        op_write <= 1'b0;
        op_fake <= !context_valid[next] || enable_rise[next] || fe_in_reset;
        op_channel <= next;
        op_index <= '0;
        ctx_en <= context_valid[next] && !enable_rise[next] && !fe_in_reset;
        ctx_we <= 1'b0;
        ctx_addr <= {1'b0, next, 4'd0};
        shadow_valid <= 1'b0;
        prefetch_dirty <= 1'b0;
      end else if (op_active) begin
        if (op_index == 4'(CONTEXT_WORDS - 1)) begin
          op_active <= 1'b0;
          ctx_en <= 1'b0;
          ctx_we <= 1'b0;
        end else begin
          op_index <= op_index + 4'd1;
          ctx_addr <= ctx_addr + 8'd1;
        end
      end

      if (writeback_pending && (fe_in_reset || enable_rise[writeback_channel])) begin
        writeback_dirty <= 1'b1;
      end
      if (op_active && op_write && (fe_in_reset || enable_rise[op_channel])) begin
        writeback_dirty <= 1'b1;
      end
      if (op_active && op_write && op_index == 4'(CONTEXT_WORDS - 1)) begin
        writeback_dirty <= 1'b0;
      end

      read_valid <= {read_valid[0], op_active && !op_write};
      read_fake <= {read_fake[0], op_fake};
      read_last <= {read_last[0], op_index == 4'(CONTEXT_WORDS - 1)};
      read_word[0] <= op_index;
      read_word[1] <= read_word[0];

      if ((op_active && !op_write) || reads_pending) begin
        if (fe_in_reset || enable_rise[op_channel]) begin
          prefetch_dirty <= 1'b1;
        end
      end
      if (read_valid[1] && read_last[1]) begin
        shadow_valid <= !prefetch_dirty && !fe_in_reset && !enable_rise[op_channel];
        shadow_channel <= op_channel;
      end
      if (shadow_valid && (fe_in_reset || enable_rise[shadow_channel])) begin
        shadow_valid <= 1'b0;
      end
    end
  end

  assign shadow_shift = (op_active && op_write) || read_valid[1];
  assign shadow_shift_state = (op_active && op_write) || (read_valid[1] && read_word[1] < 4'(STATE_WORDS));
  assign shadow_from_ram = !read_fake[1];
  assign shadow_word = read_word[1];

  assign busy = visit_active || since_start < 7'(DRAIN) || start_pending
             || op_active || reads_pending || writeback_pending;

endmodule
