// Soft-symbol FIFO between the core and the decoder.
// The core pushes at most one symbol every three cycles, counted only in
// cycles in which its gated clock ticks. The head entry is kept in the output
// registers, which have no reset, and leaves on sym_valid and sym_ready. The
// control state is cleared by a reset that is both asserted and released on
// the clock, so sym_valid falls on a clock edge and a symbol is never cut.
module out_fifo (
  input  logic        clk,
  input  logic        rst_level_n,
  input  logic        tick,

  input  logic        push,
  input  logic [2:0]  push_tag,
  input  logic [9:0]  push_i,
  input  logic [9:0]  push_q,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [2:0]  sym_tag,
  output logic [9:0]  sym_i,
  output logic [9:0]  sym_q,

  output logic        not_empty,
  output logic        stall
);

  logic [22:0] entry [8];
  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [3:0] count;
  logic accept;
  logic take;
  logic [22:0] push_word;
  logic [22:0] head_word;
  logic [22:0] next_word;
  logic [22:0] hold_word;
  logic [22:0] take_word;
  logic [3:0] count_hold;
  logic [3:0] count_take;

  assign accept = push && tick;
  assign take = sym_valid && sym_ready;
  assign push_word = {push_tag, push_q, push_i};
  assign head_word = {sym_tag, sym_q, sym_i};

  // Both outcomes of the handshake are prepared, so that sym_ready, which
  // arrives late in the cycle, only selects between them.
  assign next_word = entry[read_index + 3'd1];
  assign hold_word = sym_valid ? head_word : push_word;
  assign take_word = count >= 4'd2 ? next_word : push_word;
  assign count_hold = count + 4'(accept);
  assign count_take = count_hold - 4'd1;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_level_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      sym_valid <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= write_index + 3'd1;
      end
      if (take) begin
        read_index <= read_index + 3'd1;
        count <= count_take;
        sym_valid <= count_take != 4'd0;
      end else begin
        count <= count_hold;
        sym_valid <= count_hold != 4'd0;
      end
    end
  end

  // Storage and head
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_index] <= push_word;
    end
    {sym_tag, sym_q, sym_i} <= take ? take_word : hold_word;
  end

  assign not_empty = count != 4'd0;
  assign stall = count >= 4'd6;

endmodule
