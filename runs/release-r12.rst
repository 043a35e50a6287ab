Release run r12
===============

Run r12 signed off release 1.2: ``make signoff RELEASE=1.2 SIGNOFF_ARGS=--record``
on a clean checkout of commit 66f0f11 with an empty build folder, 87 minutes.
It rebuilt release 1.0 (final DEF checksum 7ce06af2, as r1) and the 1.1 ECO
(GDS checksum 8ad37b65, as r11), whose final DEF the 1.2 floorplan takes its
pins from and the frozen check compares with, then the 1.2 layout, the hand-off
views, the whole sign-off run of ``signoff/demod_power.toml`` and the project's
own scripts. A rebuild of the same commit in the working tree gave the same 1.2
final DEF (checksum 3a4b05ca).

.. code-block:: text

   SIGNOFF PASS demod-power: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   own scripts: 10 passed, 0 failed

The lock check had nothing to compare in the clean checkout, which sat outside
the project's parent folder; run in the working tree at the same files it
passed (2 of 2 items). ``record`` wrote the run's figures to
``runs/signoff.csv`` under ``demod-power``. The verdict lines are in
``runs/signoff-r12.txt``.

Against release 1.1
-------------------

=====================================  =====================  =====================
Figure                                 r11 (1.1)              r12 (1.2)
=====================================  =====================  =====================
Workload power, sign-off               79.774 mW              64.628 mW (-19.0%)
Full load, own script                  83.311 mW              68.526 mW
Idle, own script                       9.060 mW (10.9%)       9.140 mW (13.3%)
Setup slack, slow, all modes           +0.242 ns              +0.384 ns
Hold slack, fast, all modes            +0.060 ns (shift)      +0.083 ns (shift)
Insertion / skew, clk_core slow        2.12 / 0.46 ns         2.54 / 0.58 ns
Insertion / skew, scan_clk shift       2.25 / 0.42 ns         2.54 / 0.58 ns
Insertion / skew, clk_fe slow          1.88 / 0.42 ns         1.88 / 0.48 ns
Synthesized cells                      63,895                 60,012
Standard-cell area                     1,098,430 um2          1,060,673 um2
Utilization                            52.9%                  51.9%
Static IR drop, VDD / VSS              0.093% / 0.081%        0.090% / 0.071%
Mutants caught, all / control          93% / 90%              93% / 80%
Line / branch coverage                 98.8% / 96.0%          98.8% / 95.9%
=====================================  =====================  =====================

Power by group, sign-off's workload at the typical corner (mW; the clock-pin
share is estimated as in *Where the power of release 1.1 goes*):

=====================  =======  =======  =======
Group                  r11      r12      Change
=====================  =======  =======  =======
Root and OCC gates       0.036    0.037   +0.001
Bank clock gates            \-    0.083   +0.083
Clock tree buffers      16.571   12.728   -3.843
Flop clock pins         34.840   21.832  -13.008
Other sequential         4.312    7.780   +3.468
Combinational           21.841   19.997   -1.844
SRAM macros              2.103    2.103    0
Port buffers             0.071    0.068   -0.003
Total                   79.774   64.628  -15.146
=====================  =======  =======  =======

By unit (mW, with the combinational logic that each unit's registers take):

=================================  =======  =======
Unit                               r11      r12
=================================  =======  =======
FFE                                 12.174   11.831
Working context                     10.981    7.245
Ring write path                      8.618    8.114
Interpolator                         7.832    7.782
Shadow context                       7.416    1.927
DFE and LMS                          7.136    5.822
Scheduler, context SRAM ports        2.348    2.346
Derotator                            2.195    2.177
Output FIFO                          1.113    1.106
APB                                  0.511    0.510
Clocking and resets                  0.109    0.110
=================================  =======  =======

The plan estimated 19.7 mW and the run saved 15.1 mW. The clock pins and the
trees below the gates gave 16.9 mW, close to the estimate. Against that, the
gated flops' D pins now follow their sources in every cycle, since the hold mux
is gone, and the flops' own internal power rose by 3.5 mW. The combinational
logic lost 1.8 mW with the muxes.

Bank gates
----------

``make RELEASE=1.2 gate_paths`` times every bank gate's enable on the routed
layout. The worst setup path is the back swap strobe into the FFE tap group 2's
gate, +1.008 ns at the slow corner, and the worst hold +0.488 ns at the fast
corner, on a DC accumulator gate:

.. code-block:: text

   Startpoint: u_core.u_sched.swap_age[8]$_DFF_PP0_
   Endpoint: u_core.u_ffe.g_group[2].u_group_gate.u_cell
              7.462   data arrival time
     -0.168    8.469   library setup time
              1.008   slack (MET)
   gate_paths: u_core.u_shadow.u_taps_gate.u_cell               setup   1.358 hold   1.441
   gate_paths: u_core.u_dfe.u_history_gate.u_cell               setup   2.221 hold   0.529
   gate_paths: u_fe_cond.g_acc[4].u_acc_gate.u_cell             setup   7.512 hold   0.488

The enables start at full insertion delay and end at a gate that sits a few
buffer levels below its root gate, so each path has the whole clock tree against
it; the swap strobe fans out to 12 gates and still has a nanosecond in hand.

The own checks of the gates passed on the final netlist: 22 new gates, 16 on
clk_core and 6 on clk_fe, each with ``scan_en`` as test enable and its clock
from its root gate, and a capture behind ``u_core.u_dfe.u_multiple_gate`` and
``u_fe_cond.g_acc[0].u_acc_gate`` with no pulse at a low enable and two at a
high one. Both fail on a copy with the test enable on ``test_mode``, and the
release equivalence fails on a copy with one gate's enable narrowed (CI runs
all three bad inputs).

What is open
------------

* Skew in clk_core and scan_clk is 0.578 ns against the limit of 0.6, set by a
  ring SRAM's read clock against a context SRAM; the flops spread 0.35 ns.
* Six mutants survive sign-off's draw for 1.2, four in control logic: the gate
  enable's wake input stuck open (21, also in 1.1), the scheduler's visit cut
  (26, also in 1.1), the next-channel choice (92, also in 1.1), and three
  registers of the scheduler without their reset (``ctx_en``,
  ``writeback_pending``, ``phase``; 105, 108, 109). The draw changed with the
  RTL, and the bench is locked for this release, so no test was added; the
  control figure is 80% against 90% in r11 and the limit of 70%.
* Utilization is 51.9%, within the floorplan check's range, so the outline of
  1.1 stays; the target of 53% is not met on the dot.
* The power figures leave glitches out, and idle power is unchanged, so the
  idle ratio rose from 10.9% to 13.3%.
