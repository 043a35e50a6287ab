// Write and read pointers of the sample rings, and their crossings.
// Each ring's 9-bit pointers pass to the other clock in Gray code through
// two-flop synchronizers, and the front end keeps a second write pointer that
// advances on acceptance, so that a full ring is seen before a sample enters
// the pipeline. A reset of either domain clears every pointer, each side
// synchronously on its own clock. Each side then holds the rings (empty for the
// core, full for the front end) until both are out of reset and every pointer
// reads zero.
module ring_ptr #(
  parameter int N_CH = 6
) (
  // front end, ungated clk_fe
  input  logic                 clk_fe,
  input  logic                 fe_rst_n,
  input  logic                 fe_rst_pin_n,
  input  logic                 fe_tick,
  input  logic [N_CH-1:0]      wr_alloc,
  input  logic [N_CH-1:0]      wr_commit,
  output logic [N_CH-1:0][7:0] wr_addr,
  output logic [N_CH-1:0]      wr_full,
  output logic                 wr_hold,

  // core, ungated clk_core
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 core_rst_level_n,
  input  logic                 core_tick,
  input  logic                 rd_en,
  input  logic [2:0]           rd_ch,
  input  logic [N_CH-1:0]      rd_flush,
  output logic [N_CH-1:0]      rd_ren,
  output logic [N_CH-1:0][7:0] rd_addr,
  output logic [N_CH-1:0][8:0] rd_fill,
  output logic                 rd_hold
);

  logic [N_CH-1:0][8:0] alloc_ptr;
  logic [N_CH-1:0][8:0] write_ptr;
  logic [N_CH-1:0][8:0] write_gray;
  logic [N_CH-1:0][8:0] read_gray_fe;
  logic [N_CH-1:0][8:0] read_ptr_fe;
  logic [N_CH-1:0][8:0] read_ptr;
  logic [N_CH-1:0][8:0] read_gray;
  logic [N_CH-1:0][8:0] write_gray_core;
  logic [N_CH-1:0][8:0] write_ptr_core;
  logic fe_rst_sync_n;
  logic core_hold_fe;
  logic fe_clear;
  logic fe_hold;
  logic fe_zero;
  logic fe_rst_core_n;
  logic core_reset_seen;
  logic [1:0] core_clear_delay;
  logic core_clear;
  logic core_hold;
  logic hold_seen;
  logic core_zero;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Front end: clear and hold
  // The pin is synchronized again here, not taken from the reset
  // synchronizer, so that the pointers are cleared on a clock edge. With the
  // Gray register after the counter, a cleared write pointer leaves no earlier
  // than the fourth clk_fe edge after the pin falls, by which time the core
  // already holds every ring empty.
  sync_2ff u_fe_rst_sync (
    .clk (clk_fe),
    .d   (fe_rst_pin_n),
    .q   (fe_rst_sync_n)
  );

  sync_2ff u_core_hold_sync (
    .clk (clk_fe),
    .d   (core_hold),
    .q   (core_hold_fe)
  );

  assign fe_clear = !fe_rst_sync_n || core_hold_fe;

  // Front end: pointers
  always_ff @(posedge clk_fe) begin
    for (int ch = 0; ch < N_CH; ch++) begin
      if (fe_clear) begin
        alloc_ptr[ch] <= 9'd0;
        write_ptr[ch] <= 9'd0;
      end else begin
        if (wr_alloc[ch] && fe_tick) begin
          alloc_ptr[ch] <= alloc_ptr[ch] + 9'd1;
        end
        if (wr_commit[ch] && fe_tick) begin
          write_ptr[ch] <= write_ptr[ch] + 9'd1;
        end
      end
      write_gray[ch] <= to_gray(write_ptr[ch]);
      read_ptr_fe[ch] <= from_gray(read_gray_fe[ch]);
    end
  end

  sync_2ff #(.WIDTH(9 * N_CH)) u_read_sync (
    .clk (clk_fe),
    .d   (read_gray),
    .q   (read_gray_fe)
  );

  // Front end: full rings and the hold
  always_comb begin
    fe_zero = 1'b1;
    for (int ch = 0; ch < N_CH; ch++) begin
      wr_addr[ch] = write_ptr[ch][7:0];
      wr_full[ch] = alloc_ptr[ch][8] != read_ptr_fe[ch][8] && alloc_ptr[ch][7:0] == read_ptr_fe[ch][7:0];
      if (alloc_ptr[ch] != 9'd0 || write_ptr[ch] != 9'd0 || read_ptr_fe[ch] != 9'd0) begin
        fe_zero = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fe or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fe_hold <= 1'b1;
    end else begin
      fe_hold <= fe_clear || (fe_hold && !fe_zero);
    end
  end

  assign wr_hold = fe_hold || fe_clear;

  // Core: clear and hold
  // The hold starts on the third clk_core edge after either reset pin falls,
  // and the read pointers are cleared two edges later. A read that the core
  // issued before it saw the hold therefore still finds its old address, and a
  // cleared read pointer leaves no earlier than the sixth edge after the pin
  // falls, after the front end has seen the reset through its synchronizer.
  sync_2ff u_fe_rst_core_sync (
    .clk (clk_core),
    .d   (fe_rst_pin_n),
    .q   (fe_rst_core_n)
  );

  assign core_reset_seen = !core_rst_level_n || !fe_rst_core_n;

  always_ff @(posedge clk_core) begin
    core_clear_delay <= {core_clear_delay[0], core_reset_seen};
  end

  assign core_clear = core_clear_delay[1];

  // Core: pointers
  always_ff @(posedge clk_core) begin
    for (int ch = 0; ch < N_CH; ch++) begin
      if (core_clear) begin
        read_ptr[ch] <= 9'd0;
      end else if (rd_flush[ch]) begin
        read_ptr[ch] <= write_ptr_core[ch];
      end else if (rd_en && rd_ch == 3'(ch) && core_tick) begin
        read_ptr[ch] <= read_ptr[ch] + 9'd1;
      end
      read_gray[ch] <= to_gray(read_ptr[ch]);
      write_ptr_core[ch] <= from_gray(write_gray_core[ch]);
    end
  end

  sync_2ff #(.WIDTH(9 * N_CH)) u_write_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // Core: fill, read port and the hold
  always_comb begin
    core_zero = 1'b1;
    for (int ch = 0; ch < N_CH; ch++) begin
      rd_ren[ch] = rd_en && rd_ch == 3'(ch);
      rd_addr[ch] = read_ptr[ch][7:0];
      rd_fill[ch] = core_hold ? 9'd0 : write_ptr_core[ch] - read_ptr[ch];
      if (write_ptr_core[ch] != 9'd0 || read_ptr[ch] != 9'd0) begin
        core_zero = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
    end else begin
      core_hold <= core_reset_seen || core_clear || (core_hold && !core_zero);
    end
  end

  // A hold that begins and ends while the core's gate is closed still reaches
  // the scheduler: it stays flagged until the core has ticked once after it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_seen <= 1'b1;
    end else begin
      hold_seen <= core_hold || (hold_seen && !core_tick);
    end
  end

  assign rd_hold = core_hold || hold_seen;

endmodule
