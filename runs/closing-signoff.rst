Outline, ECO and the recorded sign-off run
==========================================

Three changes followed the first whole run (f1), each judged by a run of the
sign-off command on a copy of the layout.

Outline. The first routed layout grew 12.1% from the scan netlist through the
clock trees, hold buffers and repair, where the outline had allowed 18%, so the
final layout read 51.4% against the 53% target. The floorplan now allows 12%.
The die shrank from 2437.92 x 1523.34 um to 2400.48 x 1500.66 um, and the final
layout reads 53.1%. Timing stayed met in every mode (clk_core +0.407 ns at the
router's own extraction, before +0.30). Run f2 judged this layout.

Crossings. The entries written after f1 passed in f2, except one for presetn at
the register file's clock gate, which the reset entry had already taken. That
entry was removed.

ECO. In f2, three address pins of one ring SRAM (``g_ring[1]`` B_ADDR[2], [4],
[6]) still saw up to 1.065 ns of slew at the slow corner against the macro's
0.595 ns. Each was driven by a hold buffer or delay cell placed about 230 um
away near the north edge, with long Metal1 runs to the pin:

.. code-block:: text

   g_ring[1].u_ring_ram.u_sram/B_ADDR[2]    0.595200    1.065202   -0.470002 (VIOLATED)
   g_ring[1].u_ring_ram.u_sram/B_ADDR[4]    0.595200    1.012123   -0.416923 (VIOLATED)
   g_ring[1].u_ring_ram.u_sram/B_ADDR[6]    0.595200    0.910094   -0.314894 (VIOLATED)

The router's repair had used its own nominal extraction, while sign-off reads
the slow corner's wires 12% heavier. A scripted ECO stage now runs on the routed
database: it extracts the routed wires, repairs slew and load with 30% margin,
legalizes, destroys the wires of every net whose cells changed, and reroutes
them. It found 11 slew violations, added 12 buffers, resized 14 cells and
rerouted 35 nets, with no router or antenna violation. A quick run of the
crossings and electrical checks on the result passed both, and the whole run
f3 on it ended in SIGNOFF PASS, 29 checks passed and none open.

=========================  ==============  ==============
Figure                     f2              f3 (after ECO)
=========================  ==============  ==============
Setup slack, slow          +0.328 ns       +0.328 ns
Hold slack, fast           +0.057 ns       +0.056 ns
Electrical items passed    22 of 28        28 of 28
Crossings items passed     8 of 9          8 of 8
Utilization                53.1%           53.1%
Power, workload            81.6 mW         81.6 mW
=========================  ==============  ==============

``make final`` in the project's checkout rebuilds the layout of f3 byte for
byte (same DEF and netlist hashes), so the recorded run stands for the
committed scripts.

Own scripts on the f3 layout: scan shift through all eight chains passes
(lengths 959, 958, 959, 958, 959, 958, 1,073 and 203), the capture simulation
passes, the floorplan and scan check passes at 53.1%, and the idle power ratio is
10.4% (8.90 mW idle, 85.24 mW at full load, standard cells at the typical
corner). The clock tree report passes for clk_core (2.12 ns insertion, 0.46 ns
skew at slow), clk_fe (1.88, 0.52) and pclk (0.99, 0.01), but misses for
scan_clk in shift mode (2.94 ns, 1.01 ns at slow): scan_clk reaches the pclk
domain through the test clock mux about 1 ns ahead of the core and front-end
trees, which are built for their own clocks' root gates. A shift-mode balance
of the three trees stays open.
