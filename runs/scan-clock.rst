Scan clock in shift mode, tester timing and sign-off's parasitics in the flow
=============================================================================

The clock tree report of run f3 missed for scan_clk in shift mode: 2.94 ns of
insertion and 1.01 ns of spread over all 7,041 sinks at the slow corner,
against 2.7 and 0.6. Read per domain, the core's sinks arrived at 2.49 to 2.94
ns, the front end's at 2.12 to 2.64 and the pclk domain's at 1.93. The clock
path showed the cause:

.. code-block:: text

   0.036    0.036 ^ scan_clk (in)
   0.115    0.150 ^ scan_clk_port25110/X (sg13g2_buf_8)
   0.678    0.828 ^ input25031/X (sg13g2_buf_2)
   0.513    1.341 ^ u_occ_core.u_scan_mux.u_cell/X (sg13g2_mux2_2)

The port buffering had put one buf_2 on the scan_clk net, which is a plain
input in func mode, and it drove all three test clock muxes over about 1,400 um
of wire. Its slow edge also doubled the muxes' delay. Nothing balanced the
three trees behind the muxes, which differ by about 0.8 ns in depth.

Fix
---

The test clock distribution is now built at the clock tree stage
(``flow/test_clock.tcl``, in shift mode): one port buffer, and a branch from it
to each mux, with delay added in front of the last stage of each branch until
the middle of its sinks' arrivals meets the latest middle of the three. Each
idea was judged on the stage's own figures and on ``make cts_report`` before
routing. Figures are at the slow corner on estimated wires.

================================================  ===============  =============  ===============  ==============
Attempt                                           core sinks (ns)  fe sinks (ns)  pclk sinks (ns)  all sinks (ns)
================================================  ===============  =============  ===============  ==============
A. scan_clk pin beside clk_core's, buffer chains  1.92-2.32        2.55-2.82      1.81             2.47-2.87
   (buf_16 every 450 um)
B. as A, inverter chains (inv_16 every 700 um)    1.85-2.24        2.28-2.56      1.57             2.23-2.62
C. as B, clock trunks on Metal4 and Metal5        1.69-2.03        1.83-2.14      1.30             1.81-2.15
================================================  ===============  =============  ===============  ==============

The first three columns are before the balancing delay, the last after it. In
A each buf_16 stage cost about 0.18 ns, so the 2,000 um branch to the clk_fe
mux came out later than the core's deepest sinks, and delaying the core to
match it left 2.87 ns of insertion. An inverter stage costs about half that
(B). The remaining delay was the wire: the estimate priced the trunks at Metal2's
resistance, four times that of Metal4 and Metal5. With the clock trunks (the
nets that reach no register, the scan clock branches among them) kept to
Metal4 and Metal5 (C), the branch to the clk_fe mux arrives 0.27 ns after the
core's, the core branch is delayed by one buf_2 and the pclk branch by one
delay cell, and every sink arrives within 0.34 ns. The functional trees got the
same trunks and came out shallower (clk_core 2.03 ns insertion at this stage).

Tester timing
-------------

In shift mode scan_in and scan_out had only a maximum delay and no hold check.
They now have input and output delays against scan_clk: the tester changes
scan_in 20 ns after each rising edge, within 2 ns, and strobes scan_out 5 ns
before the next one, both counted from the mean clock arrival as every port
budget is. In capture mode the APB ports get the same timing against scan_clk,
on which the pclk domain captures. The functional inputs stay bounded without a
hold check in the test modes, each with its written reason: they reach only D
pins that scan_en deselects, or the tester holds them still while the OCC
pulses. Sign-off needs a budget for each delayed port, so the configuration
lists these as ``[[timing.port]]`` entries of the test modes.

Sign-off's parasitics in the flow
---------------------------------

The first full layout with the new clock stage read +0.392 ns of setup in the
flow, but +0.256 in sign-off's timing (run t1), and hold at the fast corner
+0.082 against +0.033. The platform's RC settings, which every layout session loads
for its wire estimates, also overwrite the layer resistances in the database:
a via gets 2 ohm where the kit's LEF gives 20. The flow's extraction therefore
underestimated the resistance, and it read the same nominal file at both
corners, where sign-off scales the capacitance by 1.12 and 0.88. The ECO and
final stages now restore the kit's resistances before extracting and read the
scaled copies at each corner (``flow/extraction.tcl``), and the ECO repairs hold
with 0.05 ns in hand as well as slew and load. It added 117 cells and rerouted
304 nets.

Results
-------

Before is run f3; after is the layout that ``make final`` builds from this
change, measured by ``scripts/clock_tree_report.sh`` and by the sign-off
command's timing checks alone (run t3: parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and crossings, all passed).

=====================================  ================  ================
Figure (slow corner unless named)      f3                after (t3)
=====================================  ================  ================
scan_clk in shift, insertion / spread  2.94 / 1.01 ns    2.25 / 0.42 ns
scan_clk in shift, fast corner         1.18 / 0.48 ns    1.04 / 0.20 ns
clk_core insertion / skew              2.12 / 0.46 ns    2.12 / 0.40 ns
clk_fe insertion / skew                1.88 / 0.52 ns    1.97 / 0.42 ns
pclk insertion / skew                  0.99 / 0.01 ns    0.99 / 0.04 ns
Setup slack, all modes                 +0.328 ns         +0.256 ns
Hold slack, fast, func and capture     +0.056 ns         +0.106 ns
Hold slack, fast, shift                +0.115 ns         +0.060 ns
=====================================  ================  ================

The worst setup path is the same FFE operand select as in f3
(``u_core.u_ffe.cycle[0]`` to a product register), launched 0.25 ns later than
it is captured. The flow's own timing now reads it at +0.185 ns, on the
pessimistic side of sign-off. The worst shift hold path is a ring pointer into
its synchronizer, repaired on estimated wires at the clock tree stage; the ECO
stage repairs hold in func mode only. The whole sign-off run on this layout is
the release run r1.
