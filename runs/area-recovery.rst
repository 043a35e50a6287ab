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
Shared ties for registers without a reset (m2)           37,100      none in timing or power; one tie drives up
                                                                     to 8 reset pins within 80 um
Shared ties of neighbouring SRAM pins (m5)               11,900      none in timing; a tie net reaches up to 5
                                                                     pins within 12 um along the pin edge
RTL: derotator sine and cosine from one octant table     8,221       table path 0.12 ns slower by the estimate
RTL: FFE tap update rounding as the carry (six ch.)      4,336       none; the same form as the speed grade's
RTL: carrier loop rounding as carries                    2,768       none; the loop's paths got faster
RTL: DFE feedback start as one row of its sum            1,737       none seen
RTL: FFE sum start as one row of its sum                 26          none; the accumulator path got faster
Synthesis at more effort (m4)                            2,100       0.4 ns worse by the estimate, 3 min more
Power recovery on paths with slack at placement (m3)     3,500       slack handed to the tree and routing
Tie cells left without a load after repair               1,000       none
Mapping for area or a free period in synthesis           none        free period: 47,000 um2 more
=======================================================  ==========  =============================================

The sharing of ties gives most of it (m1, with tiles of 40 um, took
35,600 um2 and m2 with 80 um tiles 37,100). m2 went on to the final layout at
1,020,482 um2 and +0.424 ns, and m5 at 1,004,343 um2 and +0.025 ns (clk_core
at the slow corner; m5's placement differs from m2's in the merged SRAM ties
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
