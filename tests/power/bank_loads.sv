// Load counts of the wide register banks, bound into the units for a
// workload run of the bench. Each counter reports the share of clock cycles
// in which its bank's load condition holds.
module bank_load #(
  parameter string NAME = "",
  parameter int BITS = 0
) (
  input logic clk,
  input logic load
);

  longint cycles = 0;
  longint loads = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    loads <= loads + (load ? 1 : 0);
  end

  final begin
    $display("bank %-24s %5d bits  %8d of %8d cycles  %6.3f", NAME, BITS, loads, cycles, real'(loads) / real'(cycles));
  end

endmodule

// Shadow context
bind ctx_shadow bank_load #(.NAME("shadow taps"), .BITS(832)) u_load_taps (.clk(clk), .load(shift || back_swap));
bind ctx_shadow bank_load #(.NAME("shadow state, front"), .BITS(193)) u_load_front (.clk(clk), .load(shift_state || front_swap));
bind ctx_shadow bank_load #(.NAME("shadow state, derotator"), .BITS(40)) u_load_derot (.clk(clk), .load(shift_state || derot_swap));
bind ctx_shadow bank_load #(.NAME("shadow state, back"), .BITS(320)) u_load_back (.clk(clk), .load(shift_state || back_swap));
bind ctx_shadow bank_load #(.NAME("shadow state, unread"), .BITS(23)) u_load_unread (.clk(clk), .load(shift_state));

// Working context and pipeline banks
// Stage numbers follow N_MULT as in ffe.sv and dfe.sv: the FFE's products
// end in stage 12 from stage 9 (four-cycle slot) or 10 (three), and the DFE's
// odd multiples and history load in stage 12 or 13.
bind ffe bank_load #(.NAME("FFE taps"), .BITS(480)) u_load_taps (.clk(clk), .load(back_swap || update_write));
bind ffe bank_load #(.NAME("FFE taps, group 0"), .BITS(10 * N_MULT)) u_load_group (.clk(clk), .load(back_swap || (update_write && update_group == 2'd0)));
bind ffe bank_load #(.NAME("FFE delay line"), .BITS(336)) u_load_line (.clk(clk), .load(back_swap || stage[9] || stage[11]));
bind ffe bank_load #(.NAME("FFE products"), .BITS(336)) u_load_products (.clk(clk), .load(1'b1));
bind ffe bank_load #(.NAME("FFE products in use"), .BITS(336)) u_load_used (.clk(clk), .load(|stage[12:13 - 48 / N_MULT]));
bind ffe bank_load #(.NAME("FFE update samples"), .BITS(72)) u_load_samples (.clk(clk), .load(1'b1));
bind dfe bank_load #(.NAME("DFE taps"), .BITS(320)) u_load_taps (.clk(clk), .load(back_swap || update_write));
bind dfe bank_load #(.NAME("DFE taps, group 0"), .BITS(10 * N_MULT - 40)) u_load_pair (.clk(clk), .load(back_swap || (update_write && update_cycle == 2'd0)));
bind dfe bank_load #(.NAME("DFE odd multiples"), .BITS(320)) u_load_multiples (.clk(clk), .load(stage[N_MULT == 16 ? 13 : 12]));
bind dfe bank_load #(.NAME("DFE decision history"), .BITS(90)) u_load_history (.clk(clk), .load(back_swap || stage[N_MULT == 16 ? 13 : 12]));
bind dfe bank_load #(.NAME("DFE products"), .BITS(168)) u_load_products (.clk(clk), .load(1'b1));
bind interp bank_load #(.NAME("interpolator window"), .BITS(96)) u_load_window (.clk(clk), .load(front_swap || stage[4] || stage[6]));
bind out_fifo bank_load #(.NAME("output FIFO entries"), .BITS(184)) u_load_entries (.clk(clk), .load(accept));
bind fe_cond bank_load #(.NAME("DC accumulators"), .BITS(48 * N_CH)) u_load_acc (.clk(clk), .load(s1_valid));
bind fe_cond bank_load #(.NAME("DC accumulators, channel 0"), .BITS(48)) u_load_channel (.clk(clk), .load(s1_valid && s1_ch == 3'd0));
