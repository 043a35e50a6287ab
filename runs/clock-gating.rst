Clock gates on the wide register banks
======================================

Release 1.2 puts 22 clock gates in front of the banks that the power analysis
ranked first (run record *Where the power of release 1.1 goes*): the shadow
context in five sections, the FFE tap groups and delay line, the DFE tap pairs,
odd multiples and decision history, and each channel's DC accumulators. Each
gate is an instance of the project's ``clock_gate`` wrapper, its enable is the
bank's load condition, and its test enable is ``scan_en``. Behind a gate the
condition that opened it picks the register's input, so the bank loses the mux
that held its value. The RTL change is ``power/clock_gating.patch``, over the
1.1 copy.

Synthesis
---------

The first version kept the original ``if`` chains behind each gate. Synthesis
could not know that the hold branch is unreachable when the gate is open, so
it kept the muxes: 63,469 cells and 1,640,964 um2, against 63,903 and 1,640,069
for 1.1. Written as a choice between the load sources alone, the banks took
60,020 cells and 1,606,044 um2 (-2.1%). That netlist went to layout.

Clock trees, judged before routing
----------------------------------

The tree builder builds a tree below each gate and balances the gated
branches against the free ones. A second tree with gate cloning allowed came
out the same, cell for cell, so no gate was copied. At the tree stage, on
wires estimated from the placement (``make cts_report``):

===================  ================  ================  ========================
Clock, slow corner   1.0 routed (r1)   1.2, attempt 1    1.2, attempt 2 (release)
===================  ================  ================  ========================
clk_core             2.12 / 0.46       2.37 / 0.48       2.50 / 0.58
scan_clk, shift      2.25 / 0.42       2.37 / 0.48       2.52 / 0.58
clk_fe               1.88 / 0.52       1.81 / 0.30       1.80 / 0.38
===================  ================  ================  ========================

Insertion delay and skew in ns, limits 2.7 and 0.6. The latest sink is the
read clock of a ring SRAM and the earliest a context SRAM; the flops alone
spread over 0.28 to 0.35 ns. The gated branches raise the latest arrival by
about 0.4 ns, less than the 0.5 to 0.65 ns of a gate in series with a bank's
buffer levels, because the builder shortens the gated branches below their
gates. Hold repair at the tree stage inserted 158 buffers in func mode and 85
in shift, against 97 and 67 in 1.0: the shadow and working copies exchange in
one cycle across separately gated branches.

Attempt 1: new floorplan
------------------------

The floorplan script sized the west band from the netlist's cell area, which
had fallen, so the band came out 181.9 um wide instead of 189.6, the ring
column and the clock pins moved by up to 8 um, and the pin placer put the other
pins elsewhere. The layout routed clean with +0.444 ns of setup, and sign-off's
power check gave 65.226 mW. Its whole sign-off run (a1) failed in two checks,
besides ``record``, which had no row of this configuration yet:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed
           fail pins: 162 changes: clk_core (was Metal2 1917.02 0.0 1917.22 0.72, is Metal2 1909.34 ...
           fail pin_order: 130 changes: core_rst_n (was bottom edge after scan_out[7], ...
   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: occ_core_en, occ_fe_en

Routing, DRC of the first layout, LVS, IR, slack, equivalence, the RTL check,
the gate-level bench, coverage and mutants passed.

Attempt 2: 1.1's floorplan and pins
-----------------------------------

The floorplan now takes the cell area that 1.0 was sized for (982,612 um2 with
scan) for the outline, bands and macro places, and every signal pin from the
1.1 final DEF, so the die, the eight SRAMs and all 162 pins stand where they
stood in 1.1; the floorplan log checks that every pin was found. Timing repair
at the tree had taken out the port buffers of ``occ_core_en``, ``occ_fe_en`` and
``fe_rst_n``, whose synthesized logic now feeds a few gates directly, so the
routed ECO stage puts back a buffer at any input that reaches more than one
cell or a cell other than a buffer. In 1.0 that step finds nothing, and the
rebuilt 1.0 DEF keeps r1's checksum.

This layout is the release: run r12 rebuilt it with the same DEF checksum and
signed it off (run record *Release run r12*). A partial sign-off run on it
first (size, placement, power, frozen, electrical, slack, clocks) passed, with 64.628 mW, setup +0.384 ns and hold
+0.083 ns. The own scripts gave insertion and skew of 2.54 / 0.58 ns at the slow
corner for clk_core and scan_clk (limits 2.7 / 0.6), an idle ratio of 13.3%,
and passed the gate checks, scan shift and capture.

What remains
------------

Skew in clk_core and scan_clk is 0.578 ns against 0.6, set by the ring SRAMs'
read clocks against the context SRAMs; the flops spread 0.35 ns. The gated
flops' D pins now follow their sources in every cycle, since the hold mux is
gone, which costs about 3.4 mW of flop internal power that the saving at the
clock pins more than pays for.
