Aedicule-DEMOD integration notes
================================

The gateway chip places four ``demod`` engines between the channelizer and the
trellis decoders. Each engine is one hard macro with its own clocks, resets and
test controls, and nothing is shared between engines inside the macro.

Views
-----

=============================  ======================================================
View                           Contents
=============================  ======================================================
GDS                            the routed block, merged with the kit's cells and SRAMs
LEF                            outline, pins, obstructions on Metal1 to Metal5 and the
                               TopMetal1 supply pins
Liberty                        timing model at the slow, typical and fast corners
Verilog netlist                the final netlist with scan chains
SPEF                           extracted parasitics at each corner
SDC                            one file per mode (func, shift, capture)
=============================  ======================================================

``make handoff`` builds every view from the checkout into ``build/demod/handoff``.
The Liberty views are written one corner per session, from constraints without
a driving cell on the clock ports, so that the fast view carries fast
clock-to-output times (``sym_valid`` 3.52, 2.15 and 1.38 ns at slow, typical and
fast). They model func mode only, leave out the maximum-delay bounds on the scan
outputs, and carry no power. The SPEF of each corner is the nominal extraction
with its capacitance scaled by 1.12 (slow) and 0.88 (fast), because the kit's
extraction rules hold one model. The LEF blocks Metal1 to Metal5 over the whole
block, so the chip routes over it on TopMetal2 only, and reaches VDD and VSS on
the TopMetal1 stripes.

Clocks and resets
-----------------

Every clock enters on the south edge. clk_core, clk_fe and pclk may come from
sources asynchronous to each other. Each engine's insertion delay is at most 2.7
ns from its clock pin to any register, OCC and root gate included (2.12 ns for
clk_core at the slow corner), so the four engines can be balanced with each
other at the chip level. In shift mode scan_clk reaches the pclk domain about
1 ns before the other two, up to 2.94 ns in all, which the tester's 40 ns period
absorbs. Resets are asserted
asynchronously and must stay low for at least 200 ns with every clock running.

Test
----

``test_mode``, ``scan_en``, ``occ_core_en`` and ``occ_fe_en`` are static within a
pattern. In shift mode every scan flop runs on ``scan_clk`` at 25 MHz. Each of
the eight chains runs from ``scan_in[k]`` to ``scan_out[k]`` within one clock
domain. In capture mode the tester enables one OCC per pattern, and that OCC
gives two pulses at its functional period after ``scan_en`` falls. The OCCs' own
control flops are not on a chain.

Power
-----

The block's grid uses Metal5 and TopMetal1. VDD and VSS pins are TopMetal1
stripes, which the chip connects from TopMetal2. The block's static drop is at
most 3% of the supply on each rail, its share of the chip's budget.
