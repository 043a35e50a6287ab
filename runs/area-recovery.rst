Area recovery of the six-channel engine (release 1.3)
=====================================================

Release 1.2 of ``demod`` holds 1,060,673 um2 of standard cells (run r12), and
release 1.3 must come in at 1,007,600 um2 or less with the same function,
every register kept, and the workload power at most 65.90 mW. This record says
where the area is before any change, what the current flow gives on the
unchanged RTL, and which recoveries we chose. The figures come from
``make area_report`` (``scripts/area_report.py`` for area by unit and class,
``scripts/unit_slack.tcl`` for setup slack by unit at the slow corner, func
mode, 7.272 ns). Sign-off's ``cell_area_um2`` counts every cell but fill and
macros, and the report's total for r12 equals it (1,060,672.8 um2).

Where the area is in release 1.2
--------------------------------

Read on r12's final layout, rebuilt from its commit by ``make release
RELEASE=1.2``, and on its synthesized netlist.

=======================  ======  ============  ======
Class (r12 final)        Cells   Area (um2)    Share
=======================  ======  ============  ======
Scan flops                7,027       446,602   42.1%
OCC control flops            10           490    0.0%
Clock gates and muxes        30           893    0.1%
Combinational logic      47,956       451,087   42.5%
Logic rebuilt by repair   1,633        15,315    1.4%
Clock tree                1,407        25,873    2.4%
Port buffers                119           894    0.1%
Repair buffers            7,398        52,164    4.9%
Hold cells                  742         8,119    0.8%
Tie cells                 8,161        59,229    5.6%
Antenna cells                 1             5    0.0%
Total                    74,484     1,060,673
=======================  ======  ============  ======

The synthesized netlist holds 842,408 um2 (60,012 cells, plain flops). Scan
replacement adds 101,998 um2, and sizing, buffers, the tree, hold and ties add
161,601 um2 while repair takes out 42,377 um2 of synthesized logic.

The tie cells are the surprise. The floorplan gives every tied input its own
tie cell, so the 6,142 registers without a reset (their ``RESET_B`` is tied
high) and the 1,989 tied SRAM pins (BIST, byte masks, delay pins, the read
port's data) carry 8,159 tie cells of 7.26 um2 each.

============================  =========  =========  =========  =======  ======  =========================
Unit (r12 final, um2)         Total      Scan flop  Logic      Repair   Tie     Setup slack ns (< 0.5 ns)
============================  =========  =========  =========  =======  ======  =========================
FFE                           167,266    30,591     118,870    9,252    3,491   +0.334 (27)
Interpolator                  133,778    44,509     73,329     4,888    5,015   +0.398 (17)
Shadow context                132,310    89,430     23,311     5,309    10,219  +1.358 (0)
DFE                           120,139    43,789     62,829     5,391    4,993   +0.331 (11)
FFE working context           114,104    51,854     46,750     5,033    5,922   +0.371 (77)
Ring pointers and read ports  91,103     47,526     10,776     8,392    16,823  +0.439 (1)
Ring write path               89,412     47,133     26,234     4,355    2,431   +2.769 (0)
Derotator                     54,866     10,168     40,276     2,292    1,161   +0.292 (8)
DFE working context           51,139     26,077     17,843     2,179    2,976   +0.511 (0)
Scheduler                     30,197     15,894     11,953     1,493    0       +0.782 (0)
APB                           23,961     15,624     4,852      1,094    399     +3.478 (0)
Output FIFO                   23,491     13,844     5,697      1,152    1,582   +0.495 (1)
Context SRAM ports            15,911     8,132      9          929      3,948   +1.156 (0)
LMS                           9,892      1,397      7,931      145      160     +0.467 (1)
============================  =========  =========  =========  =======  ======  =========================

Repair is buffers and the logic that it rebuilt. The small units (OCCs, reset
synchronizers) hold 3,106 um2. The datapath units that hold most of the logic
(FFE, interpolator, DFE, derotator, working context) all have paths within
0.4 ns of the clock, so mapping them for area would cost the timing that the
flow has to keep. The units with a lot of slack (ring write path on clk_fe,
APB on pclk, shadow and SRAM ports) are mostly flops and ties.

Baseline: the current flow on the unchanged RTL
-----------------------------------------------

Run m0 lays out today's RTL at ``N_MULT = 12`` with the current flow and
demod8's clock plan, its outline sized by the floorplan's rule (12% growth,
53%): die 2368.32 x 1481.76 um, final utilization 53.2%, func setup +0.183 ns,
hold +0.116 ns, no router violations.

=====================  =========  =========
Class (um2)            r12        m0
=====================  =========  =========
Scan flops             446,602    446,736
Combinational logic    451,087    443,314
Logic rebuilt          15,315     20,657
Clock tree             25,873     26,929
Repair and port bufs   53,058     48,916
Hold cells             8,119      9,426
Tie cells              59,229     60,202
Other                  1,389      1,392
Total                  1,060,673  1,057,572
=====================  =========  =========

The flow alone gives 3,101 um2: the clock plan and repair move area between
classes but not out of the block. m0's placed layout holds 1,021,700 um2, so
the flow adds 3.5% from placement to the final layout. 136 of its tie cells
(987 um2) drive nothing after repair.

Candidates
----------

Each was judged at placement against m0's placed layout (1,021,700 um2,
clk_core +0.45 ns with ideal clocks), and the RTL changes by synthesis at six
channels (59,447 cells, 835,245 um2 for m0).

=======================================================  ==========  =============================================
Recovery                                                 Saving um2  Cost
=======================================================  ==========  =============================================
Shared ties for registers without a reset (m12)          37,100      none in timing or power; one tie drives up
                                                                     to 8 reset pins within 80 um
Shared ties of neighbouring SRAM pins (m15)              11,900      none in timing; a tie net reaches up to 5
                                                                     pins within 12 um along the pin edge
RTL: derotator sine and cosine from one octant table     8,221       table path 0.12 ns slower by the estimate
RTL: FFE tap update rounding as the carry (six ch.)      4,336       none; the same form as the speed grade's
RTL: carrier loop rounding as carries                    2,768       none; the loop's paths got faster
RTL: DFE feedback start as one row of its sum            1,737       none seen
RTL: FFE sum start as one row of its sum                 26          none; the accumulator path got faster
Synthesis at more effort (m14)                           2,100       0.4 ns worse by the estimate, 3 min more
Power recovery on paths with slack at placement (m13)    3,500       slack handed to the tree and routing
Tie cells left without a load after repair               1,000       none
Mapping for area or a free period in synthesis           none        free period: 47,000 um2 more
=======================================================  ==========  =============================================

The sharing of ties gives most of it (m11, with tiles of 40 um, took
35,600 um2 and m12 with 80 um tiles 37,100). m12 went on to the final layout at
1,020,482 um2 and +0.424 ns, and m15 at 1,004,343 um2 and +0.025 ns (clk_core
at the slow corner; m15's placement differs from m12's in the merged SRAM ties
alone, so the difference in slack is the router's spread, not a cost of the
ties). Synthesis' area goal gave the same netlist as its default, and a free
period with a trade-off of 0.3 or 1 gave a larger one. A repair that recovers
power on paths with slack at placement took 3,500 um2 but left only +0.41 ns
before the tree, where the others had +0.6 ns.

Plan
----

Shared ties (both kinds, as the flow's setting for ``demod`` only), the five
RTL changes in the ``N_MULT = 12`` configuration (the tap update's carry form
in both), and removal of tie cells that repair leaves without a load. By the
figures above that is about 64,000 um2 under m0, for a final area near
995,000 um2 and a margin of some 12,000 um2 against the target. Synthesis
effort and power recovery stay out unless the final layout misses, since each
costs timing for little area. ``demod8_150`` keeps its own flow, and its
netlist and layout stay q1's.

Layouts of release 1.3
----------------------

Run m6 is the provisional layout of 1.3's netlist (the five RTL changes, 57,690
cells and 1,581,791 um2 at synthesis) with its final settings, shared ties
included, in the outline of the floorplan's old rule: 920,153 um2 of cells
with scan at the floorplan grew to 992,800 um2 on the final layout, 7.9%.
The outline was then sized for that growth at 53% (``FLOORPLAN_GROWTH`` of
``demod``) and frozen with the RTL: 2331.36 x 1455.30 um, 3,392,868 um2,
1.602:1, core 2311.20 x 1432.62 um. Run m7 laid the netlist out there at
989,588 um2, 53.0%.

Two sign-off runs then found a fault each. m8, on m7's layout, failed the
frozen check on pin order alone: the flow's pin placer had ordered 123 pins by
their loads. 1.3 now takes its pins' edges and order from a table written from
1.2's final DEF (``flow/pins-1.2.txt``), each pin at its share of the edge in
the smaller outline and the south pins on their side of the state SRAM, which
gave run m9 (989,575 um2). m8 was stopped in its drc check. m10, on m9's
layout, passed every group but drc and the record check (which only compares
with ``runs/signoff.csv`` outside a recorded run), with setup +0.490 ns, hold
+0.062 ns, 62.944 mW and 9.8958e+05 um2 of cells. Its drc found 12 M2.b notches of 0.01 um
at ring pins:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3989 s
           fail rule/M2.b: 12 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
           at (754.18, 384.50) in demod, (753.46, 384.49) in demod, (753.46, 1071.65)
           in demod and 9 more

Each marker sits on a pair of tied ring pins 0.51 um apart (``B_BIST_DIN`` and
``A_BIST_DIN`` of one bit) that the shared ties had put on one net. The router
joined the two pins by a short Metal2 jog whose edge stopped 0.01 um from the
pin shapes. The fix keeps every pin closer than 1 um to the previous member of
its group on a tie of its own (246 ties more, 1,786 um2). Run m11 is that
layout, the one that 1.3 releases.

==================  =========  =========  =========  ==============
Class (um2)         r12        m0         m11        m11 against r12
==================  =========  =========  =========  ==============
Scan flops          446,602    446,736    446,729    +127
Combinational       451,087    443,314    437,343    -13,744
Logic rebuilt       15,315     20,657     11,565     -3,750
Clock tree          25,873     26,929     25,614     -259
Repair and ports    53,058     48,916     49,881     -3,177
Hold cells          8,119      9,426      8,032      -87
Tie cells           59,229     60,202     12,998     -46,231
Other               1,389      1,392      1,394      +5
Total               1,060,673  1,057,572  993,556    -67,117 (-6.3%)
==================  =========  =========  =========  ==============

==============================  =========  =========  ============  =================
Unit (um2)                      r12        m11        Difference    Worst setup (m11)
==============================  =========  =========  ============  =================
FFE                             167,266    162,068    -5,198        +0.316 ns
Interpolator                    133,778    129,552    -4,226        +0.526 ns
Shadow context                  132,310    124,081    -8,229        +1.204 ns
DFE                             120,139    115,615    -4,524        +0.261 ns
FFE working context             114,104    103,287    -10,817       +0.539 ns
Ring pointers and read ports    91,103     75,047     -16,056       +1.053 ns
Ring write path                 89,412     86,436     -2,976        +3.408 ns
Derotator                       54,866     45,654     -9,212        +0.474 ns
DFE working context             51,139     49,292     -1,847        +0.561 ns
Scheduler                       30,197     30,007     -190          +0.767 ns
APB                             23,961     23,950     -11           +3.006 ns
Output FIFO                     23,491     21,956     -1,535        +0.745 ns
Context SRAM ports              15,911     14,056     -1,855        +1.405 ns
LMS                             9,892      9,633      -259          +0.601 ns
OCCs and reset synchronizers    3,106      2,923      -183          +1.664 ns
==============================  =========  =========  ============  =================

The worst slack by unit is the flow's own timing of m11 at the slow corner in
func mode (``make area_report``). Ties came down from 8,161 cells to 1,791, of
which 351 still drive one pin (the close SRAM pins, isolated tied pins and
registers alone in their tile). The derotator's octant table and the carrier
carries took 9,212 um2 out of the derotator, and the ring ports lost most of
their tie cells. The synthesis report gives 57,690 cells, and sign-off's
``synth_cells`` reads 57,682 for the same netlist.

Sign-off
--------

Run m12 is the sign-off command on m11's layout, drc alone and every other
group in two runs side by side. Every check passed, but the record check,
which outside a recorded run compares with release 1.2's rows of
``runs/signoff.csv``. Its worst setup path is a DFE product at the slow
corner (``u_core.u_dfe.cycle[0]`` to ``u_core.u_dfe.product_iq[1][19]``,
+0.330 ns), and its worst hold a scan-shift path into the read pointer's
synchronizer at the fast corner (``u_ring_ptr.read_gray[38]`` to
``u_read_sync.stage1[38]``, +0.040 ns).

=====================================  ==================  ==================
Figure                                 r12 (release 1.2)   m12 (release 1.3)
=====================================  ==================  ==================
Standard-cell area                     1,060,673 um2       993,560 um2
Die                                    3,602,304 um2       3,392,868 um2
Utilization                            51.9%               53.1%
Workload power                         64.628 mW           63.860 mW
Synthesized cells (sign-off's count)   60,012              57,682
Setup / hold                           +0.384 / +0.083 ns  +0.330 / +0.040 ns
Insertion / skew, worst clock          2.54 / 0.58 ns      2.24 / 0.47 ns
Idle against full load                 13.3%               12.8%
IR drop, VDD / VSS                     0.090% / 0.071%     0.050% / 0.056%
Coverage, lines / branches             98.8% / 95.9%       98.8% / 95.7%
Mutants, all / control                 93% / 80%           93% / 80%
=====================================  ==================  ==================

Not checked here: the run was not recorded, so 1.3 has no release commit
yet, and the speed grade was not signed off again beside it (its netlist and
layout rebuilt from this checkout equal q1's). Sign-off's rtl check rests 910
of 23,586 compare points, the derotator's octant table among them, on 20,000
random cycles, and the register-by-register proof against 1.2's RTL covers
them. Hold at the fast corner came down from +0.083 to +0.040 ns. The own
scripts' figures are from the checkout's rebuild of m11's layout.
