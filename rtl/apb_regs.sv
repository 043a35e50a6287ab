// APB3 slave with the register file and the pclk side of every crossing.
// Each transfer is decoded in its setup cycle and answered from registers, so
// that pready, pslverr and prdata leave the block straight from flops. A
// configuration write waits until every domain that the register feeds has
// taken its previous update, and is then written together with a flip of that
// domain's update toggle. The register file itself is the held data, and its
// clock runs only during writes.
module apb_regs #(
  parameter int N_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // APB
  input  logic [11:0]          paddr,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic                 irq,

  // core configuration
  output logic                 core_update,
  output logic [21:0]          loop,
  output logic [N_CH-1:0]      ch_enable,
  output logic [N_CH-1:0]      ch_qam256,
  input  logic                 core_taken,
  input  logic                 core_request,

  // front-end configuration
  output logic                 fe_update,
  output logic [3:0]           dc_shift,
  output logic [N_CH-1:0][9:0] ch_gain,
  output logic [N_CH:0]        clear,
  input  logic                 fe_taken,
  input  logic                 fe_request,

  // bad-tag count
  output logic                 count_request,
  input  logic                 count_answer,
  input  logic [15:0]          count_held,

  // status
  input  logic [N_CH-1:0]      active_core,
  input  logic [N_CH-1:0]      active_fe,
  input  logic [N_CH-1:0]      overflow,
  input  logic                 bad_tag
);

  // Engine 1 has six channels and engine 2 eight.
  localparam logic [31:0] ID_VALUE = N_CH == 8 ? 32'h444D_0002 : 32'h444D_0001;
  localparam bit HAS_BAD_TAGS = N_CH < 8;
  localparam logic [3:0] DC_SHIFT_RESET = 4'd12;
  localparam logic [21:0] LOOP_RESET = 22'h0A_A1B1;
  localparam logic [9:0] GAIN_RESET = 10'd256;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    COUNT_ASK,
    COUNT_WAIT,
    DONE
  } state_t;

  state_t state;
  logic clk_regs;
  logic [1:0] irq_enable;

  // decode
  logic [9:0] index;
  logic [2:0] ch_index;
  logic sel_id;
  logic sel_fe_ctrl;
  logic sel_loop;
  logic sel_irq_enable;
  logic sel_ch;
  logic sel_status;
  logic sel_clear;
  logic sel_count;
  logic read_error;
  logic write_error;
  logic feeds_core;
  logic feeds_fe;
  logic write_blocked;
  logic [31:0] read_value;
  logic [31:0] status;

  // response
  logic setup_last;
  logic start;
  logic respond;
  logic respond_error;
  logic write_strobe;

  // crossings
  logic core_taken_sync;
  logic core_request_sync;
  logic fe_taken_sync;
  logic fe_request_sync;
  logic count_answer_sync;
  logic [N_CH-1:0] active_core_sync;
  logic [N_CH-1:0] active_fe_sync;
  logic [N_CH-1:0] overflow_sync;
  logic bad_tag_sync;
  logic bad_tag_seen;
  logic count_settled;
  logic core_pending;
  logic core_pending_q;
  logic fe_pending;
  logic fe_pending_q;
  logic core_preset;
  logic fe_preset;
  logic core_want;
  logic fe_want;
  logic core_send;
  logic fe_send;
  logic [N_CH:0] clear_next;

  // Address decode
  assign index = paddr[11:2];
  assign ch_index = 3'(index - 10'd4);
  assign sel_id = index == 10'd0;
  assign sel_fe_ctrl = index == 10'd1;
  assign sel_loop = index == 10'd2;
  assign sel_irq_enable = index == 10'd3;
  assign sel_ch = index >= 10'd4 && index < 10'(4 + N_CH);
  assign sel_status = index == 10'd16;
  assign sel_clear = index == 10'd17;
  assign sel_count = index == 10'd18;

  assign read_error = !(sel_id || sel_fe_ctrl || sel_loop || sel_irq_enable || sel_ch || sel_status || sel_count);
  assign write_error = !(sel_fe_ctrl || sel_loop || sel_irq_enable || sel_ch || sel_clear);
  assign feeds_core = sel_loop || sel_ch;
  assign feeds_fe = sel_fe_ctrl || sel_ch || sel_clear;
  assign write_blocked = (feeds_core && core_pending) || (feeds_fe && fe_pending);

  always_comb begin
    status = '0;
    status[N_CH-1:0] = active_core_sync;
    status[8 +: N_CH] = active_fe_sync;
    status[16 +: N_CH] = overflow_sync;
    status[24] = bad_tag_seen;
  end

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_fe_ctrl) begin
      read_value[3:0] = dc_shift;
    end
    if (sel_loop) begin
      read_value[21:0] = loop;
    end
    if (sel_irq_enable) begin
      read_value[1:0] = irq_enable;
    end
    if (sel_status) begin
      read_value = status;
    end
    for (int ch = 0; ch < N_CH; ch++) begin
      if (sel_ch && ch_index == 3'(ch)) begin
        read_value[0] = ch_enable[ch];
        read_value[1] = ch_qam256[ch];
        read_value[25:16] = ch_gain[ch];
      end
    end
  end

  // Transfer control
  // The slave comes out of reset two cycles after presetn rises. A setup phase
  // in the last of those cycles is still recorded, so its transfer is served
  // one cycle late. An access phase with no setup before it was in progress when
  // the reset ended, and ends with an error.
  always_ff @(posedge clk) begin
    setup_last <= psel && !penable;
  end

  assign start = psel && (!penable || setup_last);

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          if (pwrite) begin
            respond = write_error || !write_blocked;
            respond_error = write_error;
          end else if (!sel_count || !HAS_BAD_TAGS || read_error) begin
            respond = 1'b1;
            respond_error = read_error;
          end
        end else if (psel && penable) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end
      end
      WRITE_WAIT: begin
        respond = psel && !write_blocked;
      end
      COUNT_WAIT: begin
        respond = psel && count_settled;
      end
      default: begin
      end
    endcase
  end

  assign write_strobe = respond && !respond_error && pwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      count_request <= 1'b0;
    end else begin
      pready <= respond;
      pslverr <= respond && respond_error;
      prdata <= '0;
      if (respond && !respond_error && !pwrite) begin
        prdata <= state == COUNT_WAIT ? {16'b0, count_held} : read_value;
      end

      case (state)
        IDLE: begin
          if (respond) begin
            state <= DONE;
          end else if (start) begin
            state <= pwrite ? WRITE_WAIT : COUNT_ASK;
          end
        end
        WRITE_WAIT: begin
          if (!psel) begin
            state <= IDLE;
          end else if (respond) begin
            state <= DONE;
          end
        end
        COUNT_ASK: begin
          // An earlier request that was cut short must settle first.
          if (!psel) begin
            state <= IDLE;
          end else if (count_settled) begin
            count_request <= !count_request;
            state <= COUNT_WAIT;
          end
        end
        COUNT_WAIT: begin
          if (!psel) begin
            state <= IDLE;
          end else if (respond) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register file, clocked only during writes
  // The gate also opens during reset, so that simulation sees the reset
  // of registers whose reset was low from the start.
  clock_gate u_regs_gate (
    .clk         (clk),
    .enable      ((psel && pwrite) || !rst_n),
    .test_enable (test_mode),
    .gclk        (clk_regs)
  );

  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      dc_shift <= DC_SHIFT_RESET;
      loop <= LOOP_RESET;
      irq_enable <= '0;
      ch_enable <= '0;
      ch_qam256 <= '0;
      for (int ch = 0; ch < N_CH; ch++) begin
        ch_gain[ch] <= GAIN_RESET;
      end
    end else if (write_strobe) begin
      if (sel_fe_ctrl) begin
        dc_shift <= pwdata[3:0];
      end
      if (sel_loop) begin
        loop <= pwdata[21:0];
      end
      if (sel_irq_enable) begin
        irq_enable <= pwdata[1:0];
      end
      for (int ch = 0; ch < N_CH; ch++) begin
        if (sel_ch && ch_index == 3'(ch)) begin
          ch_enable[ch] <= pwdata[0];
          ch_qam256[ch] <= pwdata[1];
          ch_gain[ch] <= pwdata[25:16];
        end
      end
    end
  end

  // Returns from the core and the front end
  sync_2ff #(.WIDTH(5)) u_handshake_sync (
    .clk (clk),
    .d   ({core_taken, core_request, fe_taken, fe_request, count_answer}),
    .q   ({core_taken_sync, core_request_sync, fe_taken_sync, fe_request_sync, count_answer_sync})
  );

  sync_2ff #(.WIDTH(3 * N_CH + 1)) u_status_sync (
    .clk (clk),
    .d   ({bad_tag, overflow, active_fe, active_core}),
    .q   ({bad_tag_sync, overflow_sync, active_fe_sync, active_core_sync})
  );

  // At eight channels no tag is out of range. The bad-tag flag and the count
  // handshake are then left unread, and synthesis removes their flops.
  assign bad_tag_seen = HAS_BAD_TAGS && bad_tag_sync;
  assign count_settled = !HAS_BAD_TAGS || count_request == count_answer_sync;

  // Updates
  // After presetn, and whenever a domain that was reset asks, the whole
  // configuration is sent again. A request falls together with the
  // acknowledge, but the two pass separate synchronizers, so a request is
  // honoured only one cycle after the last update was acknowledged.
  assign core_pending = core_update != core_taken_sync;
  assign fe_pending = fe_update != fe_taken_sync;
  assign core_want = core_preset || core_request_sync;
  assign fe_want = fe_preset || fe_request_sync;
  assign core_send = (write_strobe && feeds_core) || (core_want && !core_pending && !core_pending_q);
  assign fe_send = (write_strobe && feeds_fe) || (fe_want && !fe_pending && !fe_pending_q);

  // CLEAR bits travel with the update, and the first update after presetn clears every flag.
  always_comb begin
    clear_next = '0;
    if (write_strobe && sel_clear) begin
      clear_next = {pwdata[24], pwdata[16 +: N_CH]};
    end
    if (fe_preset) begin
      clear_next = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_update <= 1'b0;
      fe_update <= 1'b0;
      core_pending_q <= 1'b1;
      fe_pending_q <= 1'b1;
      core_preset <= 1'b1;
      fe_preset <= 1'b1;
      clear <= '1;
    end else begin
      core_pending_q <= core_pending;
      fe_pending_q <= fe_pending;
      if (core_send) begin
        core_update <= !core_update;
        core_preset <= 1'b0;
      end
      if (fe_send) begin
        fe_update <= !fe_update;
        fe_preset <= 1'b0;
        clear <= clear_next;
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(overflow_sync & {N_CH{irq_enable[0]}}) || (bad_tag_seen && irq_enable[1]);
    end
  end

endmodule
