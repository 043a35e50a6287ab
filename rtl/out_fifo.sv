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
  logic [3:0] count_next;
  logic [3:0] remaining;
  logic [2:0] head_index;
  logic load;

  assign accept = push && tick;
  assign take = sym_valid && sym_ready;
  assign remaining = count - 4'(take);
  assign count_next = remaining + 4'(accept);
  assign head_index = read_index + 3'(take);
  assign load = take || !sym_valid;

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
      read_index <= head_index;
      count <= count_next;
      sym_valid <= count_next != 4'd0;
    end
  end

  // Storage and head
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_index] <= {push_tag, push_q, push_i};
    end
    if (load) begin
      if (remaining != 4'd0) begin
        {sym_tag, sym_q, sym_i} <= entry[head_index];
      end else if (accept) begin
        {sym_tag, sym_q, sym_i} <= {push_tag, push_q, push_i};
      end
    end
  end

  assign not_empty = count != 4'd0;
  assign stall = count >= 4'd6;

endmodule
