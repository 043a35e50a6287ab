Floorplan of the eight-channel derivative
=========================================

The derivative keeps the floorplan of the six-channel engine and stretches its
ring column. The samples enter at mid-height on the west edge, where the input
conditioner fills a band 208 um wide. East of that band the eight ring SRAMs
stand in one column of four mirrored pairs, each pair's pins facing a shared
channel of 80 um. The core logic lies east of the column, with the taps SRAM on
the north edge and the state SRAM on the south edge, and the symbols leave at
mid-height on the east edge. APB, clock, reset and test pins are on the south
edge between the column and the state SRAM. The same scripts lay out both
engines: they find the rings by their SRAM cell, take the count from the
netlist, and size the outline and the column from it.

The figures below are from the derivative's netlist at ``N_MULT = 16``
(69,247 cells, 7,687 registers), laid out in run L8. ``make`` builds the same
layout from commit 7e2e3df in ``build/demod8``, with a final DEF equal to
L8's byte for byte.

Outline
-------

The outline comes from the netlist's cell area with every flop counted as its
scan twin, 12% on top for the clock tree and repairs, and the SRAMs, at 53%
utilization and 1.6:1.

=========================================  ==============================
Figure                                     L8
=========================================  ==============================
Cells with scan twins                      1,065,672 um2
Cells with 12% for tree and repairs        1,193,553 um2
SRAMs (8 x 96,267 + 2 x 93,180)            956,494 um2
Core at 53%                                4,056,692 um2
Core, whole sites and rows                 2,556.00 x 1,587.60 um
Die (margins 10.08 and 11.34 um)           2,576.16 x 1,610.28 um, 1.600:1
Die area                                   4.148 mm2 (goal at most 4.80)
Utilization, placed / final                52.3% / 53.1%
=========================================  ==============================

The cells grew 12.4% from the scan netlist to the final layout, so the 12%
allowance holds and the final utilization is within 0.1 point of 53%.

One column
----------

We keep one column. Two columns of two pairs would leave 2,556 - 208 - 2 x 703
= 942 um of core width, against about 1,240 um that the core logic and the
context SRAMs need at the west band's density of 0.6. The west column's read
data would also have to cross the east column, over the rings on Metal5 alone,
to reach the interpolator. In one column the farthest channel lies about
550 um from the column's mid-height, and its read data leave from capture flops
at the SRAM pins with a whole clk_core cycle to travel.

The column is 8 x 136.97 um of rings, 4 x 80 um of channels and three gaps. Where
the core has the height, gaps are 30 um and margins to the core's edges 60 um,
as in the six-channel engine. Where it has not, the gaps shrink first, down to
the two 5 um halos, then the margins, down to the 45 um that the pclk entry
region and the south pins need, then the channels, down to 60 um. Only then
would the die grow taller than 53% gives. In L8 the gaps came out at 17.2 um
and the margins stayed at 60 um. A netlist 11% smaller (950,000 um2 with scan)
takes 10 um gaps and 46 um margins, and one 20% smaller takes 70 um channels,
both still at about 53% (floorplan runs L7).

Channels of 60 um were tried on the L8 netlist through placement (run L6).
Global routing there had one gcell edge over the adjusted capacity, by one
track and away from the column, and none at the channel mouths, so 60 um is a
safe floor. The first 10 um gaps failed the grid: the grid generator dropped
every Metal4 to Metal5 via of the middle pairs (PDN-0195) and then their Metal5
straps as floating (PDN-0200). The cause was not the gap but the shrunk gap
and channel sizes, which were off the 5 nm manufacturing grid and put the
SRAMs below them off it too. They are now rounded to the grid, and 10 um gaps
with 80 um or 70 um channels then built a connected grid (L7).

Cells at the SRAM pins
----------------------

The six-channel floorplan kept each ring's capture flops in a region over its
channel. Rebuilt with the current flow, release 1.2's netlist missed setup by
0.144 ns on ``g_ring[1].u_ring_ram.rd_data[14]`` (run L2a), where r12 had met it.
The placer had pulled that flop 160 um along the channel towards its loads,
and the read data reached it through six buffers that repair had added
against the SRAM output's load limit:

.. code-block:: text

     1    0.09    0.28    5.73    7.90 ^ g_ring[1].u_ring_ram.u_sram/B_DOUT[14]
     1    0.00    0.05    0.21    8.11 ^ wire28235/X (sg13g2_buf_1)
     ...
     1    0.12    0.39    0.31    9.12 ^ rebuffer23991/Y (sg13g2_inv_2)
                          -0.43    9.01   library setup time
                                  -0.14   slack (VIOLATED)

Each flop that captures an SRAM output is now set down in the rows right in
front of its pin and fixed there, as the tie cells of the SRAM inputs already
were (320 flops in L8, all fixed). The same run then met setup by +0.272 ns
(L2b, with the regions still in place).

The channel regions also kept the clock tree's buffers out of the channels.
In release 1.2 the leaf of ring 0's read clock stood in the margin north of
the column and reached the pin round the ring, so that this read clock was the
latest sink of clk_core at the tree stage (2.49 ns). A ring's read clock
against a context SRAM set that release's skew of 0.578 ns. With the flops fixed,
the regions hold nothing else, so they gave way to soft blockages: global
placement keeps logic out of the channels, and clock and repair buffers may
still go in. The channels are 17 to 18% full after the tree in L8, with 14 to
25 clock buffers each, and every ring's read clock arrives with the flops.

=====================================  ============  ============  ============
Stand-in netlist, clock tree stage     A             B             C
=====================================  ============  ============  ============
Capture flops                          in regions    fixed         fixed
Channels                               regions       regions       soft blocks
clk_core insertion / skew (ns)         2.36 / 0.56   2.48 / 0.52   2.17 / 0.33
Latest sink                            ring 1 flop   ring 6 flop   OCC flop
=====================================  ============  ============  ============

A to C ran on a stand-in for demod8 (the RTL of that hour at N_MULT = 16 with
the FFE tap writes wrapped so that it elaborated, 64,648 cells, run L1), before
the working tree's RTL elaborated. Figures are from the clock tree report on
wires estimated from the placement, at the slow corner.

Port buffers
------------

In release 1.2 timing repair at the clock tree stage took out the port buffers
of ``occ_core_en`` and ``occ_fe_en``, which sign-off's electrical check then
found meeting logic directly (run a1). The flow buffers these inputs by hand,
since ``buffer_ports`` leaves out inputs under case analysis. Run on release 1.2's
placement with the ports probed after each step, the stage kept the buffers
through ``repair_design`` and lost them in ``repair_timing -setup``, whose log
reads ``Removed 976 buffers``: in the functional mode these inputs are
constants, and setup repair takes buffers out of constant nets. The hand-made buffers of the four test
inputs are now marked dont-touch when they are made, and the routed ECO stage
no longer puts buffers back. In L2a, L4 and L8 every input reaches buffers alone
at the final stage (``occ_core_en_port``, ``occ_fe_en_port``, ``scan_en_port``
and ``test_mode_port`` as made). ``fe_rst_n`` meets two load buffers from
placement, which release 1.2's put-back had counted as missing and sign-off
does not.

Clock plan
----------

Each clock pin is on the south edge, with its OCC, root gate and gate enable
register in an 80 x 40 um region right above it. clk_core's pin stands east of
the state SRAM, nearer the core's centre than the space west of it. The
functional trees are the tree builder's, with trunks on Metal4 and Metal5; the
scan clock keeps its own branches to the three test clock muxes, balanced at
the middle of each domain's arrivals. No hand-built functional trunk was
needed. At the clock tree stage of L8, before routing:

=====================  ==================  =========  =====================================
Clock, mode            Insertion / skew    Flops      Earliest, latest sink
=====================  ==================  =========  =====================================
clk_core, func         2.30 / 0.27         0.10       state SRAM, OCC synchronizer
clk_fe, func           1.79 / 0.31         0.06       ring 4 write clock, DC accumulator
pclk, func             1.11 / 0.01         0.01       register file
scan_clk, shift        2.35 / 0.32         0.19       state SRAM, DC accumulator
clk_core, capture      2.30 / 0.27         0.10       as in func
clk_fe, capture        1.79 / 0.31         0.06       as in func
scan_clk, capture      2.17 / 0.01         0.01       register file
=====================  ==================  =========  =====================================

Limits are 2.7 and 0.6 ns, slow corner, on wires estimated from the
placement. On the routed layout of L8 the same report reads 2.34 / 0.29 ns for
clk_core and 2.41 / 0.37 ns for scan_clk in shift at the slow corner, and 1.04 /
0.15 and 1.09 / 0.20 at the fast corner. The top pair's read clocks, about
280 um further from the south edge than in release 1.2, arrive at 2.22 and
2.26 ns in L8, within the flops' window of 2.20 to 2.30 ns; the other rings'
arrive at 2.10 to 2.20 ns.

The skew that is left comes from the SRAMs' clock pins, which the tree serves
0.2 to 0.3 ns before the flops (state SRAM at 2.03 ns against flops from
2.20 ns, ring write clocks at 1.48 ns against 1.73 ns). We leave them early:
the SRAMs' read paths gain by it, their inputs have over 1.5 ns of setup in
hand, and the early pins hold skew at about half its limit. A delay in front of
each SRAM clock pin would take it under 0.2 ns, but hold at the SRAM inputs
would lose as much. The same netlist in L4, with 20 um gaps, came out at 0.10
ns, so the builder's treatment of the SRAM pins varies by 0.2 ns between runs.

The 22 bank gates of the working-tree RTL sit 1.53 to 1.88 ns down the clk_core
tree (1.24 ns on clk_fe), each adding 0.17 to 0.25 ns, and their flops arrive
within the ungated flops' window (L8). The gated branches therefore cost no
insertion delay. Their enables, launched at full insertion, keep at least
+1.858 ns of setup and +0.457 ns of hold at the final stage of L8 (``scripts/gate_paths.tcl``).

Scan, grid and drop
-------------------

The chains are given to the clock domains by flop count: one each, and each
further chain to the domain whose chains are longest. At eight channels the
front end gets a second chain: five chains of 1,234 flops on clk_core, two of
636 on clk_fe and one of 235 on pclk (L8). At six channels the same rule gives
the six, one and one of release 1.2.

The grid is that of the six-channel engine: Metal1 rails, TopMetal1 straps at
a 60 um pitch as the block's supply pins, and Metal5 straps at a 20 um pitch
across each SRAM's Metal4 supply pins. The flow's own static analysis on the
final layout of L8, at 65.5 mW (slow corner, input activity 0.2), read a worst
drop of 0.33% on VDD and 0.21% on VSS. Sign-off's ir check at the workload's
power was not run.

Six channels
------------

The same scripts on release 1.2's netlist, with its outline derived from its
own cells (run L5), give six rings in three pairs with 80 um channels, 30 um
gaps and 60 um margins, a die of 2,373.12 x 1,481.76 um, and chains of 959,
958, 1,073 and 203 flops as in release 1.2. Its figures are in the table
below.

Results
-------

=====================================  =================  =================  =================
Figure                                 r12 (release 1.2)  L5 (six rings)     L8 (demod8)
=====================================  =================  =================  =================
Netlist                                60,012 cells       60,012 cells       69,247 cells
Die (um)                               2,400.5 x 1,500.7  2,373.1 x 1,481.8  2,576.2 x 1,610.3
clk_core at the tree stage (ns)        2.50 / 0.58        2.14 / 0.35        2.30 / 0.27
Setup, final stage, slow (ns)          +0.292             +0.405             +0.228
Hold, final stage, fast (ns)           +0.081 (shift)     +0.110 (shift)     +0.106 (func)
Overflow at placement / global route   1 edge / 8 edges   none / 3 edges     none / 1 edge
Router violations, antennas            0, 0               0, 0               0, 0
Utilization, placed / final            51.0% / 51.9%      52.1% / 53.1%      52.3% / 53.1%
=====================================  =================  =================  =================

The overflowing edges are over the adjusted capacity by one track each, with
free tracks left, and none of L8's lies at a channel mouth. r12 was sized for
release 1.0's cells, hence its lower utilization. Setup and hold are the
flow's own timing on extracted wires in all three modes; the worst L8 path is
an FFE product (``u_core.u_ffe.product_qq[3][26]``). r12's figures are from the
flow's final stage of release 1.2 and the record *Clock gates on the wide
register banks*.

Runs
----

Every stage ran as make runs it, the router's shell on ``flow/STAGE.tcl`` at
four threads with the Makefile's kit variables, in ``build/layout-tryN`` (run
LN), and L8's commands below are given on ``build/demod8``, which holds the
same layout; the floorplan of L2 took release 1.2's ``FLOORPLAN_CELL_AREA``
and ``PIN_DEF``. Figures come from these commands::

  make cts_report
  scripts/clock_tree_report.sh --def build/demod8/final/demod.def --spef build/demod8/final/demod.spef --out build/demod8/clock_routed
  python3 scripts/check_floorplan.py build/demod8/place/demod.def --stage place --chains --congestion build/demod8/place/congestion.rpt
  python3 scripts/check_floorplan.py build/demod8/final/demod.def --stage final --chains

The clock tree report now covers capture mode too, and failed on L4 with
``--insertion 2.2`` (``clk_core capture slow insertion``). The floorplan check
failed on release 1.2's placed layout with ``--rings 8`` and with a congestion
report holding one gcell at a channel mouth, and fails when the report is
missing.

What is open
------------

* No sign-off run was made on these layouts: drc, lvs, ir at the workload's
  power and the timing checks are still to come.
* Skew in L8 is 0.27 to 0.37 ns where L4 had 0.10 ns, from the SRAM clock pins.
  It is within the limit in both, but the spread between runs is 0.2 ns.
* ``scripts/gate_paths.tcl`` found the 22 bank gates of the derivative's RTL
  (14 on clk_core); the count follows that RTL.
