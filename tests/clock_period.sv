// Period of a bench clock as it ran, against its +PORT_period_ns
`timescale 1ns/1fs
module clock_period #(
  parameter string PORT = ""
) (
  input logic clk
);

  // Half a tick of the bench's 1 fs precision
  localparam real TOLERANCE_NS = 0.5e-6;

  real given = 0.0;
  realtime last_rise = 0.0;
  realtime shortest = 0.0;
  realtime longest = 0.0;
  int rises = 0;

  initial
    void'($value$plusargs({PORT, "_period_ns=%f"}, given));

  always @(posedge clk) begin
    if (rises == 1) begin
      shortest = $realtime - last_rise;
      longest = shortest;
    end else if (rises > 1) begin
      if ($realtime - last_rise < shortest)
        shortest = $realtime - last_rise;
      if ($realtime - last_rise > longest)
        longest = $realtime - last_rise;
    end
    last_rise = $realtime;
    rises++;
  end

  // Every rise to rise spacing must equal the given period
  function automatic bit exact();
    return rises >= 2 && given > 0.0 && shortest > given - TOLERANCE_NS && longest < given + TOLERANCE_NS;
  endfunction

  function automatic string report();
    string spacing;
    if (rises < 2)
      spacing = "no two rises";
    else if (longest - shortest < TOLERANCE_NS)
      spacing = $sformatf("%.6f ns", shortest);
    else
      spacing = $sformatf("%.6f to %.6f ns", shortest, longest);
    return exact() ? $sformatf("%s %s", PORT, spacing) : $sformatf("%s %s (%.6f given)", PORT, spacing, given);
  endfunction

endmodule
