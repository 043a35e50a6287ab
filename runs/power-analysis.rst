Where the power of release 1.1 goes
===================================

Release 1.1 draws 79.774 mW in sign-off's power figure (run r11). The chip
carries four engines, so we looked for a 10% cut at the same function before
changing anything. Every figure below is from the routed 1.1 layout that
``make`` rebuilt from commit 3e5e53d (its GDS has r11's checksum, 8ad37b65),
unless a line says otherwise.

How it was measured
-------------------

Sign-off's power check was run alone on that layout (``signoff run
signoff/demod_eco.toml --only power``, 6 minutes). It gave 79.774 mW, the same
as r11: the typical corner (1.20 V, 25 C), func mode, sign-off's extracted
parasitics and the activity of the bench's workload run on the final netlist,
simulated without cell delays, so glitches are not counted.

``scripts/power_breakdown.py`` sorts sign-off's instance table
(``power/instances.tsv``) into groups by cell and into units by register name.
A combinational cell goes to the unit of the nearest register, SRAM or port
that it feeds. The clock-pin share of a flop's internal power is not in the
table, so we took it from the flops whose output never moved in the workload:
their median is 21.6 fJ per clock transition for ``sg13g2_sdfrbpq_1`` (204
flops), which is 5.90 uW at 137.5 MHz and 4.40 uW at 102.4 MHz. Each flop's
clock-pin power is that energy times its clock's transition rate.

``scripts/bank_loads.sh`` binds a counter to each wide register bank
(``tests/power/bank_loads.sv``) and runs the bench's workload on the RTL, which
leaves the bench itself untouched. It counts the cycles in which each bank's
load condition holds: 7,967 core cycles and 5,932 front-end cycles.

By group
--------

=======================  ========  =========  =======  ========  =====
Group                    Internal  Switching  Leakage  Total mW  Share
=======================  ========  =========  =======  ========  =====
Root and OCC gates          0.022      0.013    0.000     0.036   0.0%
Clock tree buffers          7.551      9.020    0.001    16.571  20.8%
Flop clock pins            34.840         \-       \-    34.840  43.7%
Other sequential            2.248      2.059    0.005     4.312   5.4%
Combinational               6.821     15.013    0.008    21.841  27.4%
SRAM macros                 2.092      0.010    0.001     2.103   2.6%
Port buffers                0.037      0.034    0.000     0.071   0.1%
Total                      53.611     26.148    0.015    79.774
=======================  ========  =========  =======  ========  =====

The clock reaching the flops is two thirds of the block's power: 7,037 flops
at 5.9 uW each, and the tree that feeds them. Leakage is negligible at this
corner.

By unit
-------

The working context is the FFE taps and delay line and the DFE taps and
history, which the shadow swaps in at a visit start. Combinational power of the
tap updates (LMS) is counted with the taps that it feeds.

=================================  =====  ==========  =========  =============  ========
Unit                               Flops  Clock pins  Other seq  Combinational  Total mW
=================================  =====  ==========  =========  =============  ========
FFE (multipliers, accumulator)       481       2.851      1.394          7.929    12.174
Working context                    1,226       6.295      0.302          4.384    10.981
Ring write path                    1,489       6.489      0.779          1.350     8.618
Interpolator                         700       3.933      0.689          3.210     7.832
Shadow context                     1,408       6.977      0.172          0.268     7.416
DFE and LMS                          711       3.734      0.604          2.798     7.136
Scheduler, context SRAM ports        378       2.038      0.165          0.145     2.348
Derotator                            160       0.891      0.185          1.119     2.195
Output FIFO                          218       1.035      0.016          0.062     1.113
APB                                  248       0.491      0.004          0.016     0.511
Clocking and resets                   18       0.107      0.000          0.003     0.109
Not assigned (to ports)                0          \-         \-          0.558     0.558
=================================  =====  ==========  =========  =============  ========

Tree buffers, SRAMs and port buffers (18.7 mW) are left out of this table.

What stays on when idle
-----------------------

The project's idle script on the same layout gives 9.060 mW idle against
83.311 mW at full load, 10.9%, in standard cells alone (sequential 5.665,
clock 3.388, combinational 0.008 mW idle). Its full-load figure is higher than
sign-off's because its own workload feeds all six channels at the nominal rate
for the whole window, and it leaves out the SRAMs (1.927 mW). Idle power is the
flops and trees on the free-running clocks ahead of the root gates: the output
FIFO, the front end's input register and restart flags, the ring pointers'
synchronizers, the APB registers, the OCCs and gate enables. Gates behind the
root gates change nothing in idle, since the root gates are shut then. Full
load falls with them, so the ratio rises.

Wide register banks
-------------------

Every bank below holds its value by a recirculating mux that synthesis builds
from the enable, or loads every cycle. None has a clock gate in 1.1.

==========================  =====  ==========  ==============  ====================================
Bank                        Bits   Clock       Holds by        Loads in (workload cycles)
==========================  =====  ==========  ==============  ====================================
Shadow taps                   832  core        mux             8.1% (write-back, prefetch, swap)
Shadow state                  576  core        mux             6.6 to 6.9% by section
FFE taps                      480  core        mux             77.4% for the bank, 19.6% per group
FFE delay line                336  core        mux             38.9%
FFE products                  336  core        none            every cycle, used in 77.1%
DFE taps                      320  core        mux             77.4% for the bank, 19.6% per pair
DFE odd multiples             320  core        mux             19.3%
DC accumulators               288  front end   mux             62.7% for the bank, 10.5% a channel
Output FIFO entries           184  core, free  mux             19.2% for the bank, 2.4% an entry
DFE products                  168  core        none            every cycle
Interpolator window            96  core        mux             38.9%
DFE decision history           90  core        mux             19.6%
FFE update samples             72  core        none            every cycle
==========================  =====  ==========  ==============  ====================================

The shadow copies load at visit edges only, and the working taps about once a
symbol, one group of three (FFE) or pair (DFE) at a time.

Candidate recoveries
--------------------

A gated flop saves its clock-pin power and the tree below its gate in the
cycles when it does not load, about 7.4 uW at 137.5 MHz (5.9 at the pin, the
rest from the tree) and 5.5 uW at 102.4 MHz. Ranked by that estimate:

===========================================  ===========  ===========================================
Recovery                                     Saving (mW)  Cost
===========================================  ===========  ===========================================
Gates on the shadow taps and state sections       9.6     5 gates; the largest bank behind one gate
FFE tap groups, one gate each                      2.9     4 gates
DFE odd multiples                                  1.9     1 gate on stage 12
DFE tap pairs, one gate each                       1.9     4 gates
FFE delay line                                     1.5     1 gate
DC accumulators, one gate a channel                1.4     6 gates on the front-end clock
Output FIFO entries                                1.3     8 gates on the free clock, ahead of the root
                                                           gate; also cuts idle power
FFE products in unused cycles                      0.6     the products' next state changes in cycles
                                                           where they are unused, which needs a proof
DFE decision history                               0.5     1 gate
Interpolator window                                0.4     1 gate
Downsizing on positive slack after routing     under 0.5   most logic is already the smallest size
Operand isolation of the multipliers                 0     their operands are static in idle slots
===========================================  ===========  ===========================================

Every gate adds a cell of about 7 uW that ticks in every cycle, and its
enable launches at full insertion delay against a gate that sits early in the
tree. A gate in series with a bank's buffer levels costs insertion delay,
so each attempt is judged on the clock tree report before routing. Removing the
hold muxes takes away area, which lowers utilization in a fixed outline. The
paths between separately gated banks (shadow and working copies exchange in one
cycle) need hold repair. In test, each new gate's test enable is ``scan_en``,
so the gates are open in shift and work in capture.

Sign-off's figure sees clock gating and downsizing, since both change the
activity or the pin loads that it counts. It cannot see glitches, so operand
isolation would only show where the zero-delay activity falls.

The plan
--------

Gate the shadow context, the FFE tap groups, the FFE delay line, the DFE tap
pairs, odd multiples and history, and the DC accumulators: 22 gates over 3,242
flops, all behind their domain's root gate, with the bank's load condition as
the gate's enable and the hold paths removed behind each gate. The estimated
saving is 19.7 mW (9.6, 2.9, 1.5, 1.9, 1.9, 0.5 and 1.4), about 25% of
79.774 mW, against the 8.0 mW that the goal of 71.80 mW needs. We keep the
margin because the estimate leaves out the new gates' own power and the hold
buffers, and because an estimate from one workload can be off by a quarter.
The output FIFO, the products and the interpolator window are left for later:
the first two change the test structure or the registers' next state, the last
saves little.

The idle ratio then rises to about 9.1 of 63.6 mW, 14.3%, against the limit of
15%, since idle power does not move. That margin is small, so the output FIFO's
gates, which would also cut idle power, are the first fallback.
